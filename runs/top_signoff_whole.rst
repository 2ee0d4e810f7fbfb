Top sign-off pass
=================

A whole sign-off run of ``event_reconstructor``, made with ``signoff run
signoff/event_reconstructor.toml -j 4 --record`` after the partition's own
whole run (layout c8561c9), judged the routed top of commit 01ea492: the
frozen RTL (9213282), the partition copies on the top's tracks, two route
repair rounds and the SLVT give-back. It passed:

.. code-block:: text

   SIGNOFF PASS event_reconstructor: 29 passed

Its drc check (3 of 3 items) took about 91 minutes of the run. The lvs, rtl,
gatesim (24 of 24), mutants and levels checks passed with it. The run wrote its
figures to ``runs/signoff.csv``. The report itself was on the build machine,
which was replaced after the run; the lines and figures here were taken from
it before then.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +2.9 ps (func, SS)
   * - hold slack, both modes
     - +8.4 ps (FF)
   * - static IR drop from the bumps
     - VDD 1.27%, VSS 1.19% (limit 1.9%)
   * - power at the workload
     - 273.66 mW, of which 250.8 mW in the eight partition copies
   * - synthesized top cells, placed top cells
     - 15,522, 40,749
   * - top cell area
     - 5,114.1 um2
   * - router markers
     - 0
   * - SLVT share (``make targets``)
     - 25.0%
   * - channels between partitions, spine
     - 9.924 um, 30.204 um

The flat timing across the hierarchy on the same layouts stays open in
``signoff/pending``: the top's port paths read under the flat run's mean clock
of every register, while every path between registers meets.
