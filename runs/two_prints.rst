Two prints between images
=========================

The design of 1eb6626 (partition layout 9, top layout 20) applied a print
only in the cycle after the image ahead of it had left stage 5, one print a
cycle. Of two prints between two images, the second was applied a cycle
after the first, and the image behind them waited for it at its search. A
partition held four prints, each until the image before it had been searched
and its credit had come back through the top, which at the full image rate
let about one print an image through.

Mends
-----

Second print (7654480). A search reads the directory as it stood before its
cycle, so a print stored in the cycle in which the image ahead starts its
search is still unseen by that image. A print that has a free entry is now
applied from that cycle on. A print that must free older records or be
dropped still waits for the image ahead to leave stage 5, since that search's
read set only then counts among the entries that the engine holds.

Print credits (9a1aee8). A print's credit is held for about eight cycles,
from the top's port register to the partition's slot, through the wait for
the image ahead and back to the top's counter. The partition's print slots
and start-up credits and the top's credit counters go from four to eight.

Read-busy flag (3a4dd9c). The record attribution's keep decision reached
``read_busy`` through the clear of the freed entry and an OR of the 64-bit
read set, the partition's worst path in every trial below. The read set and
busy flag are now formed with and without the head entry cleared, and the
keep decision selects between them. The logic is the same cycle for cycle.

Tests
-----

The tests were written from the interface's text and count cycles between
acceptances at ``img_``. Each ran on 5fb25c4 before the mends, on the RTL
with the second print mended and four credits, and on the RTL with eight.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Test and stream
     - 5fb25c4
     - mend, four credits
     - eight credits
   * - ``two_prints_between_images``, 379 images, two prints before every
       image (at most 760)
     - 1,387, fail
     - 1,261, fail (a print waiting at ``trd_`` in 504 cycles)
     - 757
   * - the same, two prints before every second image
     - 944, fail
     - 757
     - 756
   * - the same, one print before every image
     - 756
     - 756
     - 756
   * - ``print_bursts``, images 51 to 1,000, four prints every 16 cycles
     - 2,171 (bound 1,929), fail
     - 1,905 (bound 1,905)
     - 1,905 (bound 1,905)
   * - the same, four prints every 32 cycles
     - 2,025 (bound 1,901), fail
     - 1,901 (bound 1,901)
     - 1,901 (bound 1,901)
   * - the same, one print every 4, 8, 16 or 32 cycles
     - 1,898 to 1,904
     - 1,898 to 1,904
     - 1,898 to 1,904
   * - ``burst``, ``burst_cycles_per_image`` (goal at most 2.0)
     - 2.825
     - 2.762
     - 2.490

``print_bursts`` bounds each stream by two cycles an image, one more for
each record beyond two that the model finds for an image, and one more for
each print beyond two between two images. A third print falls between two
images only where an image is held by its records, and on the RTL with four
credits it cost the one cycle that the last term allows.

The burst's stream has 160 images in same-key pairs with one or two prints
before every image, 240 prints in all, and no image finds more than two
records or gives more than two events in the model. It stays at 2.49 cycles
an image. In a pair whose first image frees its two records, the second
image, in the next slot, finds those two still held by the engine beside its
own two new prints. The first image decides whether it frees a record only as
it attributes it in stage 7, so the second image reads all four, one a cycle,
and the image after it waits two cycles at its search. The interface's
Throughput and latency counts such records among an image's records, and
``signoff/pending`` lists the goal.

The discard stall in ``discard_mix`` now sends 14 kept prints, beyond the
eight credits, and fails if the port stalls before eight are taken. On the
RTL with four credits it failed with 5 of 14 taken (c0566fc).

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Run
     - Commit
     - Result
   * - partition 10a
     - 7654480, 60% placement density
     - global route 2,757 tracks over 115% (143% near 79.8, 49.0 um, the
       queue update's arithmetic), repaired SS setup -93.4 ps; detailed
       routing stopped with 1,379 markers, since the count fell too slowly;
       stopped
   * - partition 10b
     - 7654480, 57%
     - 1,736 tracks over 115%, routed with no marker; the routed repair
       stalled at SS setup -18.3 ps (``read_busy``, from the record queue's
       price through the keep decision) and -15.6 ps (the queue update's
       bypass into ``stage10_updated``)
   * - partition 10c
     - 3a4dd9c, 60%
     - 2,875 tracks over 115%, SS setup -54.5 ps at global route; stopped
       for the slot change
   * - partition 10d
     - 3a4dd9c, 57%
     - SS setup -144.5 ps at global route (the event queue's write data
       behind its hold buffers); stopped
   * - partition 10e
     - 9a1aee8, 60%
     - 2,647 tracks over 115%, one gcell edge short (151% near 87.8, 167.6
       um, beside the trade directory), SS setup -12.6 ps at global route;
       stopped once 10 closed
   * - partition 10
     - fc4373d, 58%
     - 2,131 tracks over 115%, no marker, three routed repair rounds: SS
       setup +10.4 ps, FF hold +9.3 ps, 52,428 cells, 63.0%
   * - top 21
     - fc4373d
     - no marker, SS setup +13.2 ps, FF hold +4.1 ps, 36,392 cells, SLVT
       25.0%; sign-off's run with ``--record`` read FF hold at -1.5 ps from
       ``trd_data[40]`` into ``u_trade_steer.port_price[8]``
   * - top 22
     - 84d6aef, the core inputs' hold 10 ps earlier in the flow's
       constraints
     - every stage ran again: SS setup +3.8 ps, FF hold +5.9 ps, 38,192
       cells; sign-off read the port registers 50.8 ps from their mean at SS
       against 44.4 ps, 203 of 3,480 over
   * - top 23
     - fff38cc, the same margin in the route repair stage alone, on layout
       21's detailed route
     - SS setup +2.3 ps, FF hold +9.3 ps, 36,430 cells, SLVT 25.0%, no
       marker; sign-off's slack and clocks groups pass (SS setup +2.6 ps,
       FF hold +9.6 ps, port registers 36.9 ps from their mean)

Own checks
----------

On layouts 10 and 21, ``make flat-timing`` passes (SS setup +10.4 ps, FF
hold +9.3 ps, the views within 0.42 ps of flat timing at every pin of every
copy), and so do ``make handoff`` (the SS model at most +0.22 ps
optimistic), both scan shifts, ``make xcheck``, ``make clock-levels`` and
``make top-grid-ir`` (VSS at 1.478% of the top's 1.9%). On layouts 10 and 22
they pass again, flat timing at SS setup +8.2 ps and FF hold +9.3 ps.

Record runs
-----------

The partition's run with ``--record`` on layout 10 (fc4373d) passed 27
checks and failed on the burst goal alone::

  PASS  mutants      2 of 2 items passed, 1799 s
  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_burst_cycles_per_image: 2.49 (at most 2)
  SIGNOFF FAIL book_partition (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eb1699a
     - fc4373d
   * - partition setup and hold (SS, FF)
     - +13.8 ps, +3.4 ps
     - +21.7 ps, +8.9 ps
   * - partition synthesized cells, placed cells
     - 39,785, 52,148
     - 40,279, 52,428
   * - partition power at the workload
     - 31.04 mW
     - 30.83 mW
   * - partition IR, VDD and VSS
     - 0.33%, 0.38%
     - 0.31%, 0.28%
   * - partition mutants (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20

The two control survivors are those of the record run at 6cc2569, a print
written ahead that is written again and the drop's wait for the engine
(README, *Open items*).

The top's run with ``--record`` on layout 23 (fff38cc), every check but drc,
failed on the levels check, which reads the partition's run, and was open on
the latency goal::

  PASS  mutants      2 of 2 items passed, 1346 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail book_partition: build/signoff/book_partition/report.json says FAIL
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL event_reconstructor (not signed off): 26 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - 6cc2569
     - fff38cc
   * - top setup and hold
     - +34.1 ps, +9.5 ps
     - +2.6 ps, +9.6 ps
   * - top port registers about the mean (SS)
     - +42.5 ps
     - +36.9 ps
   * - top power at the workload
     - 272.54 mW
     - 269.47 mW
   * - top IR from the bumps
     - 1.03%, 1.02%
     - 0.91%, 0.89%
   * - top mutants (all, control)
     - 27 of 30, 18 of 20 (2 more proved equivalent)
     - 29 of 30, 19 of 20 (2 more proved equivalent)

The runs on top layouts 21 and 22 are in the run table: on 21 the slack
group failed FF hold by 1.5 ps, and on 22 the clocks group failed on the
port registers.

Clean sign-off
--------------

A clean clone of 84b0a77 with an empty ``build/`` ran ``make signoff``. While
it built the top's layout, the clone was brought to 5dc80d9, which adds only
the top's record in ``runs/``, before the release runs read it. Both final DEFs equal
those of partition layout 10 and top layout 23. In 1 h 55 min, 12 steps passed
and 2 failed::

  signoff: partition-signoff: SIGNOFF FAIL book_partition (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: top-signoff: SIGNOFF FAIL event_reconstructor (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
  signoff: failed steps: partition-signoff top-signoff

The partition fails on the listed burst goal alone, and the top on the
listed latency goal and on levels, which reads the partition's run. Both
pass drc and their records (21 of 21 and 22 of 22). Every own check passes:

* flat timing: SS setup +2.1 ps, FF hold +9.3 ps, views within 0.43 ps
* handoff: the SS model +0.22 ps at most
* both scan shifts and xcheck
* targets: 3,590 and 3,656 hold buffers, 30.83 and 269.48 mW
* grid IR and clock levels

``make ir-peak`` sums 1.731% (VDD) and 1.737% (VSS) against 3%.

CI on a clean clone of 5dc80d9, with an empty ``HOME``, passed 17 of 17 steps
in 35 min 21 s beside this run. On 84d6aef it had failed the proof of the
``print_lag`` bit 6 mutant alone, which f14777f takes out.
