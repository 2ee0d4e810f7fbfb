Carried records
===============

On the design of 6711506 (partition layout 10, top layout 23), the bench's
burst took 2.49 cycles an image against the goal of 2.0. Its stream has 160
images in same-key pairs with one or two prints before every image. In a pair
whose first image frees its two records, the second image, in the next slot,
searched while the engine still held those two records and read them beside
its own two new prints, one a cycle, since the first image decides whether it
frees a record only as it attributes it in stage 7. The image behind the pair
then waited two cycles at its search.

Mend
----

A search now leaves out the entries that the engine holds (e9cbe7c). They
always belong to the image searched before it. When that image keeps such a
record and the two searches had the same key, the record queue takes the
record back, aged, with its new quantity and the next image's tag, behind the
remaining records of the image ahead and ahead of the next image's reads. A
record that the image ahead frees costs the next image nothing. Since no read
can meet a write-back of the same entry any more, the queue's write-back
bypass and the flight's take-over of the last write are gone.

The first form registered the matched held entries as a 64-entry set. Its
layout left global-route overflow, and b4847f2 decides the carry from the
two searches' keys and the head record's tag instead.

Four trial mutants of the mend, each run on the bench's same-key, trade and
record tests and not committed, were caught: a carried record placed at the
queue's tail (``same_key``), a carried record not aged (``same_key``,
``same_key_pairs``), no carry (``same_key``, ``record_order``,
``same_key_pairs``) and no carry outside the search's cycle (``same_key``,
``record_order``, ``same_key_pairs``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 6711506
     - b4847f2
   * - ``burst``, ``burst_cycles_per_image`` (goal at most 2.0)
     - 2.490
     - 2.000
   * - ``two_prints_between_images``, two prints before every image
     - 757
     - 757
   * - ``print_bursts``, four prints every 16 and every 32 cycles
     - 1,905 and 1,901 (at the bounds)
     - 1,905 and 1,901 (at the bounds)

Every bench run passes on b4847f2 under ``make clock-gates``' check. The
partition's bench, coverage and mutant groups pass in a run of their own on
b4847f2, with the same two control survivors as before (README, *Open
items*).

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Run
     - Commit
     - Result
   * - partition 11a
     - e9cbe7c, 58%
     - global route ended with one gcell edge short of tracks (2,707 tracks
       over 115%, 143% near 82.1, 50.2 um, between the queue update's
       arithmetic and the event FIFO); stopped
   * - partition 11b
     - b4847f2, 58%
     - the same, 3,610 tracks over 115%, 144% near 75.2, 47.9 um; stopped
   * - partition 11c
     - b4847f2, 56%
     - the same; stopped
   * - partition 11d
     - b4847f2, 57%
     - global route passed (141% near 69.5, 49.0 um) at SS setup -122.9 ps
       after its repair (the queue update's writes into the north store);
       stopped
   * - partition 11e
     - b4847f2, 58%, the global route accepting overflow
     - SS setup -97.6 ps after the global route's repair; the detailed route
       still had 1,444 markers at its seventh iteration; stopped
   * - partition 11f
     - b4847f2, 58%, 45% density over x 64 to 87 um, y 40 to 58 um during
       global placement
     - the region's cell area fell from 32.8% to 17.0%; global route with no
       edge short, SS setup -36.9 ps after its repair, no marker, routed
       repair at SS setup +10.8 ps and FF hold +8.1 ps; the final stage
       refused six inputs whose nets reached hold-repair cells 6.6 to 7.2 um
       from their pins
   * - partition 11g
     - b4847f2, as 11f with a second region over x 80 to 97 um, y 158 to
       176 um
     - global route ended with an edge short (156% near 87.8, 167.6 um);
       stopped
   * - partition 11
     - 1e548cb, as 11f with each input's pin net left untouched
     - every input's net within 5.9 um; no marker; routed repair in four
       rounds: SS setup +11.0 ps, FF hold +8.3 ps, 53,320 cells, 63.2%
   * - top 24
     - 45eb15c, on partition layout 11
     - every stage from global placement ran again. Hold repair left
       ``trd_ready`` at FF hold -3.4 ps in every round, and the new output
       hold step took it to +2.1 ps. SS setup +4.9 ps, 37,759 cells, SLVT
       25.0%. Sign-off's slack group passed (+10.3 ps, +2.7 ps), and its
       clocks group failed: 99 of 3,480 port registers were more than
       44.4 ps from the mean of every register, the worst the event merge's
       credit counters at +48.3 ps behind ten leaf pads
   * - top 25
     - bd20067
     - route repair moved 59 clock drivers one flavor towards the mean
       before its rounds (-28.0 to +41.6 ps). SS setup +5.1 ps, FF hold
       +8.4 ps, 37,754 cells, SLVT 25.2%, no marker. Sign-off's clocks
       group passed

Record runs
-----------

The partition's run with ``--record`` on layout 11 (1e548cb) passed 27
checks, drc among them. Its goals group failed only on the burst goal's
pending row, which the run read before a0334a8 removed it::

  PASS  mutants      2 of 2 items passed, 3898 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail pending/bench_burst_cycles_per_image: nothing fails under the pending row book_partition:goals:bench_burst_cycles_per_image: remove the row
  SIGNOFF FAIL book_partition (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - fc4373d
     - 1e548cb
   * - burst cycles an image
     - 2.49
     - 2
   * - partition setup and hold (SS, FF)
     - +21.7 ps, +8.9 ps
     - +16.8 ps, +8.0 ps
   * - partition synthesized cells, placed cells
     - 40,279, 52,428
     - 40,202, 53,320
   * - partition power at the workload
     - 30.83 mW
     - 30.98 mW
   * - partition IR, VDD and VSS
     - 0.31%, 0.28%
     - 0.28%, 0.27%
   * - partition coverage, lines and branches
     - 578, 244 at 100%
     - 589, 239 at 100%
   * - partition mutants (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The control survivors are the two of the earlier runs, a print written ahead
that is written again and the drop's wait for the engine (README, *Open
items*).

The top's run with ``--record`` on layout 25 (bd20067), every check but drc,
was open on the latency goal and failed on levels, which reads the
partition's run above::

  PASS  mutants      2 of 2 items passed, 2848 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail book_partition: build/signoff/book_partition/report.json says FAIL
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL event_reconstructor (not signed off): 26 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - fff38cc
     - bd20067
   * - top setup and hold
     - +2.6 ps, +9.6 ps
     - +10.4 ps, +3.0 ps
   * - top port registers about every register's mean (SS)
     - +36.9 ps
     - +41.5 ps, 0 of 3,480 over
   * - top power at the workload
     - 269.47 mW
     - 272.97 mW
   * - top IR from the bumps
     - 0.91%, 0.89%
     - 0.99%, 0.96%
   * - top coverage, lines and branches
     - 100%
     - 994, 391 at 100%
   * - top mutants (all, control)
     - 29 of 30, 19 of 20 (2 more proved equivalent)
     - 29 of 30, 20 of 20

The one survivor is the start-up count's bit 3 inverted, reasoned equal
(README, *Open items*).

Clean sign-off
--------------

A clean clone of 586387e with an empty ``build/`` ran ``make signoff``. Before
the top's release run read the records, the clone was brought to f3f7fe6,
which adds only the top's record in ``runs/`` and the README. Both final DEFs
equal those of partition layout 11 and top layout 25. In 2 h 24 min, 13 steps
passed and 1 failed::

  signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: top-signoff: SIGNOFF FAIL event_reconstructor (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
  signoff: failed steps: top-signoff

The top fails on the listed latency goal alone, and passes drc, levels and
its record (22 of 22). Every own check passes:

* flat timing: SS setup +1.4 ps, FF hold +8.3 ps, views within 0.36 ps
* handoff: the SS model +0.22 ps at most
* both scan shifts and xcheck
* targets: 4,606 and 4,661 hold buffers, SLVT 25.2% at the top
* grid IR and clock levels
* ir-peak: VDD 1.812%, VSS 1.831% against 3%

``make targets`` read the top's power from ``runs/signoff.csv`` before the
clone was brought to f3f7fe6, and printed layout 23's 269.48 mW; the top's
record run reads 272.97 mW.
