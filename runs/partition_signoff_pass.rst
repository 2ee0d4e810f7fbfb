Partition sign-off pass
=======================

A whole sign-off run of ``book_partition``, made with ``signoff run
signoff/book_partition.toml -j 8 --record``, judged the routed layout of commit
c8561c9 (the repair stage after routing, RTL frozen at 9213282). It took about
22 minutes and passed. The run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS book_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +3.3 ps (func, SS)
   * - hold slack
     - +4.6 ps (FF)
   * - static IR drop
     - 0.47% (3.31 mV, limit 0.5%)
   * - power at the workload
     - 31.35 mW, of which 22.58 mW in the SRAMs
   * - clock latency, skew, slew
     - 243 ps, 40.7 ps, 25.3 ps
   * - placed cells, utilization
     - 54,215, 62.7% of the core
   * - router markers, DRC markers
     - 0, 0
   * - coverage, mutants
     - 100% of lines and branches, 90% of mutants

The kit has no antenna rules and no LVS deck. Sign-off's lvs traced the GDS's
metal and vias to the cells' pins and extracted no device, and took the SRAMs,
which have no layout, as their LEF pins. The SRAM timing views are typical only,
so paths through the SRAMs are estimates with the doubled derate.
