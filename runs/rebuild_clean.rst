Rebuild from a clean checkout
=============================

Both levels were built again from an empty ``build/`` on a new build machine,
from commit a048f13, whose RTL and flow are those of the signed-off layouts
(partition c8561c9, top 01ea492). The partition was built with ``make
partition-layout``, the top with ``make top-final`` on the new partition
views, and each level was then judged by a whole sign-off run, the partition
first. The project's own checks ran on the same layouts.

Every figure came back unchanged, so the committed files rebuild the
signed-off layouts exactly. The new machine is faster: the partition took
15 minutes to its GDS and views, and the top 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Rebuild
   * - partition cells, cell area, utilization
     - 54,215, 8,131.6 um2, 62.7%
     - 54,215, 8,131.6 um2, 62.7%
   * - partition flow, extracted SS setup and FF hold
     - +2.3 ps, +5.8 ps
     - +2.3 ps, +5.8 ps
   * - partition views, mean clock to output at SS, TT, FF
     - 489.2, 346.3, 264.8 ps
     - 489.2, 346.3, 264.8 ps
   * - top cells, cell area, SLVT
     - 40,749, 5,114.0 um2, 25.0%
     - 40,749, 5,114.0 um2, 25.0%
   * - top flow, extracted SS setup and FF hold
     - -4.0 ps, +9.3 ps
     - -4.0 ps, +9.3 ps

The partition's whole run (``signoff run signoff/book_partition.toml -j 4
--record``) passed in 52 minutes and wrote the same 19 figures to
``runs/signoff.csv`` as the run of c8561c9:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 702 s
   PASS  routing      6 of 6 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 2730 s
   PASS  drc          3 of 3 items passed, 3052 s
   PASS  mutants      2 of 2 items passed, 3131 s
   SIGNOFF PASS book_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run (``signoff run signoff/event_reconstructor.toml -j 4
--record``, after the partition's) passed in 3 hours 16 minutes, 11,761 s of
it in drc on the flat GDS, and wrote the same 20 figures as the run of
01ea492: setup +2.9 ps, hold +8.4 ps, IR 1.27% (8.89 mV), 273.66 mW.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1034 s
   PASS  lvs          7 of 7 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1902 s
   PASS  clocks       16 of 16 items passed, 1922 s
   PASS  routing      6 of 6 items passed, 2171 s
   PASS  gatesim      24 of 24 items passed, 2545 s
   PASS  mutants      2 of 2 items passed, 5348 s
   PASS  drc          3 of 3 items passed, 11761 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS event_reconstructor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both whole runs used the bench of a048f13. Their mutants checks left the same
survivors as before, three at the partition and five at the top.

The project's own checks on the rebuilt layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - every session finished in 167 s; func SS between registers +5.9 ps,
       into and out of the partitions +13.8 ps and +16.9 ps; FF hold between
       registers +5.8 ps; the top's port paths -29.0 ps (func SS, from
       ``trd_data[6]``) and -0.6 ps (shift FF, ``scan_out[128]``), as before
   * - ``make scan-shift-partition``
     - PASS, 16 chains
   * - ``make scan-shift-top``
     - PASS, 136 chains in 29 s
   * - ``make xcheck``
     - PASS, no unknown control output in 3,994 core and 350 ring samples
   * - ``make targets``
     - PASS, channels 9.924 um, spine 30.204 um
   * - ``make top-grid-ir``
     - PASS, VDD 1.276%, VSS 1.478% on the grid alone

The flat run's port paths read worse than the top's sign-off because the
flat run takes the top's port budgets from the mean clock of every register.
The partitions hold most registers, and the southern rows are clocked 30 ps
and 90 ps late on purpose (useful skew for the buses that cross the die from
the north band), so that mean stands at 637.8 ps at SS, about 30 ps later than
the mean of the top's own registers that the top's sign-off uses. The clock
gate ``u_trade_steer.u_launch_gate``, whose enable ``trd_data[6]`` reaches in
139 ps, is clocked at 389 ps. This stays open in ``signoff/pending``.
