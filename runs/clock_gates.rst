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

Tests for the top's survivors
-----------------------------

Sign-off draws each mutant in one instance of the top's netlist, and the
survivors of the top's record run sat in partitions and sides that the tests
of one partition and side never reach. Four tests joined the bench after the
record and clean runs (b40d13c). Each was run on the RTL, where it passes,
and on a scratch copy of the RTL with the mutant applied in its one instance
only, by a guard on the instance's path, and in sign-off's own mutated
netlist of the record run.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Survivor
     - Test (run)
     - With the mutant
   * - 91: a side's search condition for the mark bits stuck at 0,
       partition 7 side 1
     - ``every_full_side`` (latency): every side of every partition full,
       then a print after an image of the side
     - 6 failures, a ``CANCEL`` for an ``EXECUTION`` and ``DROPS[7]`` at 1
   * - 17: the reset input of side 0's directory clock gate stuck at 0,
       partition 7
     - ``reset_held_records`` (core_reset): a core reset while every side
       holds records of one key
     - 48 failures (45 in the mutated netlist), an ``EXECUTION`` where a
       ``CANCEL`` was due
   * - 27: bit 48 of side 1's aged set, partition 4
     - ``kept_record_age`` (latency): a kept record in entry 48 of every side
     - an ``EXECUTION`` where a ``CANCEL`` was due
   * - 14: an older-record encoder's request bit 35 stuck at 1, partition 4
     - ``older_entries`` (trades), a third case with the older block in
       entries 36 to 43
     - a ``CANCEL`` where an ``EXECUTION`` was due
   * - 99: the record queue's load condition stuck at 1, partition 7
     - none; ``held_record_reads`` (same_key) catches the fault at queue
       entries 0 and 1 (69 and 68 failures)
     - in the mutated netlist it changes entry 2's price only while that
       entry is invalid, which no read sees

Sign-off's mutant group of the top on this bench (07d5484, on top layout 20,
``--only mutants -j 4``) catches 30 of 30 and 19 of 20 (2 more proved
equivalent), in 707 s beside the top's release run, with survivor 99 alone::

  PASS  mutants      2 of 2 items passed, 707 s

The four tests add about 0.6 s to the bench's twelve runs (25.8 s in all,
one thread), and ``make clock-gates`` passes with them (3 min 20 s).

Five more tests that drove one partition or side now drive every partition
and side in the same phases (f91416c). Each passed on the RTL, and each failed
on a scratch copy with a mutant of its logic applied in one instance that it
did not use before, which the test of one side had passed.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Test
     - Mutant (instance)
     - Widened test, first failure
   * - ``discard_full_side``
     - no dropped print counted on side 0 (partition 0)
     - ``DROPS[0]`` reads 1, expected 2
   * - ``full_side_records``
     - a full side's flush frees nothing on side 0 (partition 5)
     - an ``EXECUTION`` where a ``CANCEL`` was due (11 failures)
   * - ``record_life``
     - ``keep`` ignores the age bit (partition 4)
     - an ``EXECUTION`` where a ``CANCEL`` was due (16 failures)
   * - ``other_side_image``
     - a search marks both sides (partition 1)
     - ``DROPS[1]`` reads 0, expected 1 (264 failures)
   * - ``record_order``
     - the lowest entry read first, not the older records (partition 3)
     - rank 0 executed 0, expected 40 (19 failures)

The three runs that hold them grow from 98,537 to 106,051, 25,389 to 32,014
and 43,981 to 69,280 cycles, and the twelve runs take 21 to 28 s on one
thread. ``print_behind_image`` stays on partition 2: each of its 20 cases
refills a side through the one print port, and on all sixteen sides it took
75,039 cycles against 10,978. It now images two of the keys without images
after each print (402d0ce), so that records given up by a flush while the
side is not full show as a ``CANCEL`` where an ``EXECUTION`` is due. Two
mutants in partition 2, the print's wait for the engine forced off and a
print due one image early, had passed it. They now fail it with 252 and 168
failures, and the run grows from 10,978 to 11,406 cycles.

Clean sign-off
--------------

``make signoff`` ran in a clean clone of 1eb6626 (both records committed)
with ``THREADS=4`` and ``SIGNOFF_JOBS=10``, from 07:51 to 09:41, beside CI.
It rebuilt both layouts byte for byte (the final DEFs of partition layout 9
and top layout 20), the partition in 1,374 s and the top in 463 s, and passed
13 of 14 steps::

  signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: top-signoff: SIGNOFF FAIL event_reconstructor (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
  signoff: failed steps: top-signoff
  13 passed, 1 failed

The partition's release run passed record 21 of 21. The top's passed 29
checks, drc (2,923 s) and record (22 of 22) among them, and failed on the
latency goal alone, which ``signoff/pending`` lists::

  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_latency_cycles: 78 (at most 16)

Every own check passed: flat timing, both scan shifts, xcheck, ``targets``
(31.04 mW and 272.54 mW against release 1.0's 31.35 mW and 277.8 mW), the
top grid's IR, clock levels and ``make handoff``. ``make ir-peak`` summed
1.947% (VDD) and 1.997% (VSS) against 3%::

  ir_peak: VDD sum 13.63 mV, 1.947% of 0.70 V at 1.25 times the workload's power, limit 3% (21.0 mV)
  ir_peak: VSS sum 13.98 mV, 1.997% of 0.70 V at 1.25 times the workload's power, limit 3% (21.0 mV)

CI: ``.ci/run`` on a clean clone of 1eb6626 with an empty HOME passed 18 of
18 steps in 22 min 36 s beside the clean run, and on c81b434, with every
bench test above, in 25 min 39 s. There the mutant groups catch 29 of 30 and
18 of 20 at the partition (survivors 19, 95 and 97, as in the record run) and
30 of 30 and 19 of 20 at the top (survivor 99, 2 more proved equivalent).
