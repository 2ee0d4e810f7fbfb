Clock gates on the trade directory
==================================

The mends of *Prints, records and views* brought the partition's power at the
workload to 31.82 mW and the top's to 280.12 mW, over release 1.0's 31.35 mW
and 277.8 mW. The trade directory's 384 valid, age and mark bits and its
64-bit read set were clocked in every cycle. eb1699a puts them behind clock
gates, one a side for each group of bits and one for the read set.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - Result
   * - partition layout 9
     - eb1699a
     - from synthesis: four repair rounds, no marker, flow's extracted SS
       setup +10.0 ps, FF hold +8.4 ps, 52,148 cells, 62.3%
   * - top layout 18
     - eb1699a with 007a99e
     - SS setup -4.3 ps after route repair, at nine clock gate enables of the
       event merge's entries, reached from ``evt_ready``
   * - top layout 19a
     - da82282 with the swap below, uncommitted
     - the top's 69 clock gates swapped to SLVT before the tree was built:
       160 leaf nets of port registers instead of 234, their mean about 30 ps
       earlier, and the band delay chased the partition rows through all 20
       rounds to an insertion of 1,018 ps at SS; stopped
   * - top layout 19
     - 0f8cff3
     - the gates swapped once the tree is balanced: SS setup +7.2 ps, FF hold
       +8.7 ps, 35,966 cells, SLVT 23.5%, no marker
   * - top layout 20
     - 6cc2569
     - outputs 50 ps more for hold in the flow's constraints: SS setup
       +8.2 ps, FF hold +9.5 ps, 37,347 cells, SLVT 25.0%, no marker

Top layout 18's worst path ran from ``evt_ready``, with its 440 ps input
budget, through six cells to the enable of an RVT ``ICGx1``, whose clock
arrives 210 ps before the registers' mean and whose setup is 62.9 ps at SS.
Layout 17 had met the same paths by 7.4 ps. The partition already swaps its
gates to SLVT for the same reason. At the top the swap waits until the tree is
balanced, since the trees below the gates were rebuilt differently with the
SLVT cell (layout 19a).

On layout 19 flat timing failed FF hold by 4.1 ps, from
``u_event_merge.evt_data[96]`` to its port, which the flow had met by at
least 8.7 ps. Flat timing counts the output's hold budget from the late
arrival of the whole block's register mean, 419.5 ps at FF against the top's
register mean of 369.9 ps, and the flow's 30 ps allowance did not cover it.
With 50 ps, layout 20 passes.

Own checks on layout 20
-----------------------

``make flat-timing`` passes: SS setup +9.5 ps, FF hold +8.4 ps, and the
views within 0.32 ps of flat timing at every pin of every copy. ``make
handoff`` on partition layout 9 passes, the SS model at most +0.20 ps
optimistic. ``make scan-shift-top`` shifts all 136 chains and ``make
top-grid-ir`` reads VSS at 1.478% of the top's 1.9%. ``make clock-levels``
finished at both corners.

Record runs
-----------

The partition's run with ``--record`` on layout 9 (6cc2569) passed 28 checks::

  PASS  mutants      2 of 2 items passed, 1311 s
  PASS  sdc          20 of 20 items passed, 2087 s
  SIGNOFF PASS book_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 4dba84d
     - eb1699a
   * - partition setup and hold (SS, FF)
     - +17.6 ps, +9.9 ps
     - +13.8 ps, +3.4 ps
   * - partition synthesized cells, placed cells
     - 40,223, 52,173
     - 39,785, 52,148
   * - partition power at the workload
     - 31.82 mW
     - 31.04 mW
   * - partition clock and register power
     - 2.32 mW, 3.80 mW
     - 2.18 mW, 3.22 mW
   * - partition IR, VDD and VSS
     - 0.30%, 0.35%
     - 0.33%, 0.38%
   * - partition mutants (all, control)
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20

The top's run with ``--record`` on layout 20 (6cc2569), every check but drc::

  PASS  mutants      2 of 2 items passed, 1170 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF PARTIAL event_reconstructor (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - 4dba84d
     - 6cc2569
   * - top setup and hold
     - +8.4 ps, +8.8 ps
     - +34.1 ps, +9.5 ps
   * - top port registers about the mean (SS)
     - +36.2 ps
     - +42.5 ps
   * - top power at the workload
     - 280.12 mW
     - 272.54 mW
   * - top IR from the bumps
     - 1.02%, 1.01%
     - 1.03%, 1.02%
   * - top mutants (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20 (2 more proved equivalent)

``make targets`` then passes: 3,600 hold buffers at the top (143 on scan
links), 4,091 in the partition, and the power of both levels under release
1.0's.

The partition's survivors are ``print_lag`` bit 6 (proved equal by ``make
equiv-mutant-print-lag``) and the two control mutants that reasoning finds
without effect at the ports (README, *Open items*).
