Prints, records and views
=========================

The repaired design after release 1.3 (design 36b23e8, partition layout
395ee03) still cost a partition cycles in two ordinary cases, held records
of keys that get no further image for good, and its partition views read
about 3 ps optimistic. Three partition RTL changes and one change to the
partition's clock tree stage mend them, and both levels were laid out again.

Faults and mends
----------------

Same-key image in the next slot. The search in stage 5 waited while an image
of its key in stage 7 or 8 still had records in flight or queued, so that
the age bits were settled before the reads were ordered by them. A pair of
same-key images that found two records took six cycles. The wait is gone.
Entries that the engine still holds belong to the image ahead, which is of
the same key wherever they match, and they count as aged in the read order;
the age now travels with the quantity through the in-flight and queue
bypasses. The write-back bypasses act again, which the wait had made
unreachable.

Prints between images. An image left its slot only once every earlier
print was applied, and a print was applied only once every earlier image had
left stage 5, so an image behind a print entered stage 1 after the image in
front of it had been searched. An image now passes stages 1 to 4 and waits,
if at all, at its search. A print's data is written into a reserved free
entry in the first idle cycle of its side's write port, and the print is
applied in the cycle after the image ahead leaves stage 5, so the image
behind it finds it applied two cycles later. The engine writes back only the
records that it keeps, which leaves the port idle in most cycles, and an
entry freed before the image behind reads it leaves that image's read set.

Record life. A record was freed only by an image of its own key. Each
directory entry now has a mark, set for every valid entry of a side by each
search of that side and cleared when a print is stored. A print that finds
its side full once the engine has written back frees every marked entry and
takes the lowest of them. It is dropped, and counted in ``DROPS``, only when
every record of the side was stored after the side's latest image.

Views. The clock pin stands at the partition's lower right corner and the
tree's root stood 86 um away, behind 9.2 fF of wire, which the views hold as
a lumped load of 11.45 fF at the pin and time from the pin's edge with the
wire's own slew added. They read the root's output 4.1 ps later at SS than
the routed wire behind the budgeted driver (57.9 against 53.8 ps), and every
port check moved by as much. Stage 9 now puts a BUFx12f beside the pin, ahead
of the root, locks it there and checks it again in the final stage. The
stage's move of clock buffers over the supply straps now takes only buffers
that drive clock nets: on the new netlist it stopped at a BUFx12f repair
buffer at ``scan_in[10]``'s pin, in a row segment that no strap crosses.

Tests
-----

The tests were written from the interface's text. Each ran on d875143 before
the mends and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - d875143
     - Mended
   * - ``same_key_pairs``: 27 keys, two records each, images in same-key pairs
     - fails: 54 images accepted in 153 cycles, 2.98 cycles an image
     - passes: 105 cycles, 2.00 (the keys in turn: 104, 2.00)
   * - ``prints_between_images``: 949 images of eight keys, a print every 16,
       8 and 4 cycles at a price that no image shows
     - fails: 2,527, 3,779 and 6,283 cycles against 1,895 without prints
     - passes: 1,895 cycles in all four streams
   * - ``full_side_records``: 64 records of eight keys that get no further
       image, then 100 rounds of image, print and image
     - fails: all 100 prints dropped, ``CANCEL`` 10 for ``EXECUTION`` 10
     - passes: every print stored and attributed, ``DROPS`` 0; 65 prints of
       a side with no image between them still drop the 65th
   * - burst figure, now over same-key pairs with a print between the two
       images of every pair
     - 4.014 cycles an image
     - 2.000

Probe runs on a scratch copy of the bench, not committed, measured the same
at the ports: a print before every image took 6.0 cycles an image before and
2.0 after, and two prints before every fourth image 2.25 after (a second
print between the same two images costs a cycle, as the interface says).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - partition 5
     - 1cd0105
     - mends, with the print behind the head also written ahead and both
       applied in one cycle
     - global route failed: wire demand 1.16 million tracks against 1.00 for
       36b23e8, 26,664 tracks over, up to 142% near (86.6, 141.4) um
   * - partition 6
     - ec6fbb0
     - one print applied a cycle
     - routed with 1,650 markers left by detailed route; the repair rounds
       went from -53.2 ps (no marker) to -286.3 ps with 151 markers and
       -122.6 ps; stopped
   * - partition 7
     - 555d248 with the pin buffer
     - freed entries leave the read set (in place of a 128-to-1 select of
       the valid bits at the read data), clock pin buffer
     - stage 9 stopped at the strap move (a repair buffer at a scan pin)
   * - partition 8
     - 4dba84d
     - the strap move takes clock buffers only
     - global route 19,351 tracks of congestion summed over the report
       (15,020 for 36b23e8); no marker after detailed route; four repair
       rounds, -39.6, -20.9, and +10.0 ps; flow's extracted SS setup
       +10.0 ps, hold +18.4 ps, FF hold +10.0 ps; 52,173 cells, 62.3%
   * - top 17
     - 4dba84d with partition 8
     - none
     - flow's extracted SS setup +1.9 ps, FF hold +7.9 ps, no marker,
       35,782 cells, SLVT 25.0%

The partition flow ran from synthesis in each case, stages 8 to the views in
about 40 minutes; the top flow took about 12 minutes.

Record runs
-----------

Both levels were recorded at 4dba84d on partition layout 8 and top layout
17, the top without drc, which the clean run below makes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 36b23e8
     - 4dba84d
   * - partition setup and hold (SS, FF)
     - +15.1 ps, +9.3 ps
     - +17.6 ps, +9.9 ps
   * - partition synthesized cells, placed cells
     - 38,402, 49,656
     - 40,223, 52,173
   * - partition power at the workload
     - 31.32 mW
     - 31.82 mW
   * - partition wire length
     - 582,381 um
     - 637,048 um
   * - partition mutants (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 17 of 20
   * - top setup and hold
     - +19.1 ps, +3.1 ps
     - +8.4 ps, +8.8 ps
   * - top port registers about the mean (SS)
     - +32.4 ps
     - +36.2 ps
   * - top power at the workload
     - 275.03 mW
     - 280.12 mW
   * - top IR from the bumps
     - 0.99%, 0.96%
     - 1.02%, 1.01%

The partition's record run lines::

  PASS  mutants      2 of 2 items passed, 2058 s
  PASS  ir           2 of 2 items passed, 1306 s
  SIGNOFF PASS book_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the top's::

  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF PARTIAL event_reconstructor (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Power. The partition's power rose by 0.51 mW over release 1.0's bound of
31.35 mW, and the top's, which counts the eight copies, to 280.12 mW over
277.8 mW. The run's power by instance gives 0.18 mW to each of the
directory's three 128-bit groups of valid, age and mark bits and 0.09 mW to
the 64-bit read set, all clocked in every cycle, besides the 1,800 cells of
the mends. eb1699a puts clock gates on these bits. It passes the twelve
bench runs with the clock gate check, and its partition layout, run from
synthesis, closes: flow's extracted SS setup +10.0 ps, hold +18.8 ps, FF
setup +139.6 ps, hold +8.4 ps, 52,148 cells, 62.3%. Sign-off's power group on
it (``--only power``) reads 31.04 mW, against 31.82 mW without the gates: the
clock power falls from 2.32 to 2.18 mW and the registers' from 3.80 to
3.22 mW. Neither level of eb1699a has had a whole sign-off run.

Own checks
----------

On the layouts of 4dba84d: ``make flat-timing`` passes with SS setup
+3.1 ps and FF hold +0.7 ps, the views within 0.38 ps of flat timing at
every pin of every copy (10,576 checks a mode and corner). ``make handoff``
passes: the partition's views within 0.22 ps (SS), 0.17 ps (TT) and
0.14 ps (FF) of the partition's own port timing, and the top's views read
back. ``make targets`` fails on power alone (above); ``clock-levels``,
``scan-shift-top``, ``xcheck`` and ``top-grid-ir`` (VSS 1.478% of the top's
1.9%) pass.

Clean sign-off
--------------

``make signoff`` ran in a clean clone of 96368fa (design 4dba84d, both
records committed) with ``THREADS=6`` and ``SIGNOFF_JOBS=8``, from 03:24 to
06:17. It rebuilt both layouts with the same figures as the layouts above
(the partition's repair rounds -39.6, -20.9 and +10.0 ps again) and passed 12
of 14 steps::

  signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: targets FAILED in 12 s, see build/release/targets.log
  signoff: failed steps: targets top-signoff
  12 passed, 2 failed

The top's run under the release bars passed 29 checks, drc (4,586 s) and
record (22 of 22) among them, and failed on the latency goal alone::

  FAIL  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL event_reconstructor (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

``targets`` failed on power alone (31.82 mW against 31.35 mW, 280.12 mW
against 277.8 mW). Flat timing, both scan shifts, xcheck, the top grid's IR,
clock levels and ``make handoff`` passed, and ``make ir-peak`` summed 1.913%
(VDD) and 1.920% (VSS) against 3%. The bench tests ``older_entries`` and
``other_side_image`` joined after this run.

CI: ``.ci/run`` on a clean clone of 9038367 with an empty HOME passed 18 of
18 steps in 27 min 22 s, beside the clean sign-off run.
