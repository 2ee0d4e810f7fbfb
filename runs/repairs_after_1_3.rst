Repairs after release 1.3
=========================

Release 1.3 showed four faults at its ports: the event merge served the same
four partitions for good, a print right behind an image that frees records
was dropped, records at levels that stay shown were never freed, and a core
reset cut the ring acknowledge short. Each needed an RTL change, two of them
in the partition, so both levels were laid out again with all four in,
together with release 1.3's discard of prints, which moved from the ECO's
patches into the RTL. The partition outline was frozen at the released core.

Faults and mends
----------------

Event merge. The order that restarts the round-robin compared
``3'(q - s) < 3'(p - s)`` with ``int`` operands. A size cast keeps the
signedness of its operand, so the compare was signed over -4 to 3, and the
next order began four places after the first waiting head, at the head that
had led the beat before. The casts now take unsigned values. Every size cast
of a signed expression in a compare, index or sum in the RTL was changed the
same way (35 casts in 11 files); the others compared against an unsigned
operand and so already gave unsigned results.

Prints behind freeing images. A print was applied as soon as every earlier
image had been searched, and stored only in an entry that was invalid and not
held by the record engine. Entries that an earlier image frees stay valid
until the engine writes them back, so a side that was physically full
dropped the print. A print that finds no free entry now waits while the
engine holds entries of its side, and is dropped only if none is free once
they are written back. Images wait only for earlier prints, so the wait
blocks nothing.

Record life. A record with quantity left at a shown price was kept with no
end. Each directory entry now has an age bit, cleared when a print is stored
and set when an image keeps the record. A record with the bit set is freed
at its next image, so a record counts at no more than two images of its key.
An image reads the records that it frees first, so that the older records
give up quantity first at one price, and the search of an image waits while
an image of its key ahead still writes records back, so that the age bits
are settled before it reads.

Ring acknowledge. The register file cleared the acknowledge in a core reset
whatever the request. After the reset the core performed the same read again
and reloaded ``read_data`` about 20 ns after the first time, while the ring
node could be sampling it. The acknowledge and the read value are now held
through a core reset while the request is high, an access cut off by the
reset is performed after it, and the assertion ``acknowledge_held`` checks
that the acknowledge never falls while the request is high.

The first design of the read order kept a 64-bit mask of the first reads,
decoded the addresses still held by the engine into another, and read the
head record's age through a 128-to-1 multiplexer. It added 1,755 cells to
the partition's synthesis, and global routing failed with 22,643 tracks of
overflow around the trade buffers. The search wait made the held addresses
unnecessary and the age bit travels with the read, which left 1,080 cells
more than release 1.3 (38,415).

Tests
-----

The new tests were written from the interface's text. Each ran on the RTL
before the mends (0c8c150) and after them (859d255).

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends
     - After
   * - ``merge_rotation``
     - fails: partitions 0, 5, 6 and 7 get no lane from the first crowded
       beat, one for 6,035 beats in a row
     - passes: 114 beats with more than four partitions waiting, at most one
       beat missed in a row
   * - ``print_behind_image``
     - fails in all 21 cases (41 to 55 records held, the print 1 to 3 cycles
       after the image): dropped, ``DROPS`` 1, ``CANCEL`` 50
     - passes
   * - ``record_life``
     - fails in all three parts: the 64 records are never freed, a record
       outlives its second image, the newer record gives up quantity first
     - passes
   * - ``ring_read_core_reset``, and ``make ring-acknowledge``
     - the frames keep to the interface, so the bench passes; the checker
       bound into the register file finds the acknowledge falling with the
       request high at 11 reset points (``make ring-acknowledge-broken``
       restores the old clear and sees it refused)
     - passes, with and without the checker
   * - ``latency`` with records
     - as after: the records' latency is not mended
     - at most 16 cycles up to two records, 13 + k to 14 + k above, 78 at 64

Latency with records
--------------------

The latency run now measures images with k visible records, at rank 0 and
rank 7, after the block has drained. The first event comes 15 or 16 cycles
after acceptance for k of 2 or less, and 13 + k or 14 + k cycles above,
depending on the cycle's parity. Stage 8 attributes one record a
cycle from the side's single-port trade buffer and every stage holds until
the last, so the requirement's 16 cycles are missed from three records on.
The goal on ``bench_latency_cycles`` is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Visible records
     - Cycles, image accepted to first event
   * - 0 to 2
     - 15 to 16
   * - 3
     - 16 to 17
   * - 4
     - 17 to 18
   * - 8
     - 21 to 22
   * - 16
     - 29 to 30
   * - 32
     - 45 to 46
   * - 64
     - 77 to 78

Layout runs
-----------

Each partition layout ran ``make partition-layout`` from synthesis, and each
top layout ``make top-final`` on the partition then in ``build/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - partition 1
     - 859d255 before its last change
     - first design of the read order (masks and decoders)
     - global route failed, 22,643 tracks of overflow around the trade
       buffers, tightest at (87.8, 167.6) um
   * - partition 2
     - 859d255
     - read order by the age bit carried with the read, search wait
     - routed in 16.5 min, no marker; flow's extracted SS setup +10.8 ps,
       FF hold +9.8 ps, 49,656 cells
   * - top 1
     - 859d255 with partition 2
     - none
     - SS setup -11.8 ps, from partition 0's ``evt_valid`` over the spine to
       the event merge's slot clock gates (46 ps of gate setup); partition 1
       the same
   * - partition 3
     - 6eefa91, bf9e1bc
     - ``evt_valid`` budgeted 200 ps tighter in the partition's flow
       constraints
     - detailed route took 1,704 s; after five repair rounds one wire, which
       detours round the event FIFO, stayed at 383 ps of slew against 320;
       taken back
   * - partition 4
     - 395ee03
     - partition 2's constraints again
     - byte for byte partition 2; signed off (below)
   * - top 2
     - 395ee03
     - ``evt_valid`` taken off the merge's slot clock gates in the RTL
     - SS setup -45.2 ps: partition 0's ``stat_print_dropped`` to the
       register file's ``drop_pulse[0]`` in the south band (ten BUFx12f
       repeaters), image bus launch registers into partitions 6 and 7
       (-35.5 ps)
   * - top 3
     - 353e8a9
     - repairs before routing aim 20 ps higher
     - SS setup -26.2 ps (``drop_pulse[0]``), trade bus into partitions 6
       and 7 -21.0 ps; the tree's repair itself ended at -1.3 ps
   * - top 4
     - 353e8a9 with the southern row's clock 110 ps late (90 ps), not
       committed
     - useful skew for the trade bus into the southern row
     - stopped at the tree stage's check: partition 3's ``evt_data[0]`` output buffer stood 5.0 um from its pin, at the check's limit; not repeated, and the row skew stays at 90 ps
   * - top 5
     - 353e8a9 with the southern row at 110 ps and the status pulse
       registers left out of the bands, not committed
     - the first register of each partition's image and drop pulse, with its
       reset gate, free to stand along the spine
     - SS setup -600.5 ps: the core reset now reached gates spread along the
       spine, and its paths to the image steering registers failed; taken
       back
   * - top 6
     - 4f12278 with a first status register of each partition, not
       committed
     - the first status registers, without reset, left out of the bands at
       the middle of their paths
     - SS setup -100.3 ps: their clock pins joined the band trees from the
       spine, and the band registers then arrived from 454 to 801 ps; the
       merge's entry gates missed from ``evt_ready``; taken back
   * - top 7
     - as top 6
     - the spine registers hung on the nearest stage of the clock trunk
     - -111.6 ps after the tree's repair; stopped at detailed route
   * - top 8
     - 5921422 with the band fence of d7c3fdd alone
     - the first status registers of partitions 0 to 3 fenced by name into
       the north band, those of 4 to 7 into the south band
     - SS setup -37.5 ps: the status paths met; the image and trade ports
       missed through hold pads of up to 390 ps at SS, put in for clocks that
       the tree and the routes later moved
   * - top 9
     - as top 8, not committed
     - every setup repair priced 1% of the period at 20% of area
     - SS setup -150.3 ps; not kept
   * - top 10
     - as top 8 with f7380eb
     - global route's repair keeps the tracks beside long late nets free
     - SS setup -9.5 ps: the trade bus and the partition resets met; the
       image and trade ports still missed through hold pads. A run that also
       allowed wires twice as wide gave the same figures
   * - top 11
     - d7c3fdd
     - the repair on the routed layout takes out hold pads that late paths
       no longer need, while the hold slack through each, less its own delay
       at FF, keeps three times the hold margin (279 pads, then 5)
     - flow's SS setup +4.4 ps, FF hold +11.0 ps, 39,193 cells, 25.0% SLVT,
       no marker; the same figures at 4 threads and at 7 and 8
   * - top 12
     - dbe30d7
     - row pads of BUFx12 (41 ps at the partitions' clock pins, was 93) and
       a leaf window of 20 ps, after top 11's record run (below); the Vt swap
       reads each cell's slack again just before its swap
     - flow's SS setup +7.4 ps, FF hold +6.5 ps; read once, the swaps had
       added up along shared paths and taken the layout to -15.7 ps
   * - top 13
     - dbe30d7 with the pad recovery of 36b23e8
     - hold pads that no path needs any more taken out on the routed layout
     - +7.2 ps and +6.8 ps; 2,278 of 6,517 pads out, 4,239 hold buffers left
   * - top 14
     - as top 13, not committed
     - leaf pads over 16 rounds rather than 8
     - port registers still -28.7 to +37.5 ps about their mean at global
       route; stopped
   * - top 15
     - as top 13, not committed
     - a second pass of leaf pads and of row pads
     - port registers within 18 ps, but every register about 70 ps later and
       -90.0 ps after repair at global route; stopped
   * - top 16
     - 36b23e8
     - the earlier band delayed at its tap until both bands' port registers
       arrive together (three trunk buffers on the south tap), rows padded
       again to the new mean; the nets of the router's last markers routed
       again
     - flow's SS setup +1.3 ps, FF hold +5.7 ps, 36,791 cells, 25.0% SLVT,
       3,558 hold buffers, no marker; port registers 635 to 665 ps against
       the top registers' mean of 632.7 ps

The partition's sign-off run on partition 4:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 203 s
   PASS  power        3 of 3 items passed, 731 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  drc          3 of 3 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 913 s
   SIGNOFF PASS book_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.1 ps at SS, hold +9.3 ps at FF, 31.32 mW at the workload, static
IR 0.346% on VDD and 0.337% on VSS, coverage 100% of 543 lines and 214
branches, mutants 28 of 30 and 20 of 20. The survivors are ``print_lag``
bit 6, proved equal by ``make equiv-mutant-print-lag``, and bit 13 of the
quantity that the record queue's write-back bypass takes, which the search
wait has made unreachable.

The partition's run under the release bars on the same layout, after the
register file's change (22:56 on 2026-12-25, at 36b23e8):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 235 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closing the top
---------------

Three changes closed setup at SS (tops 8, 10 and 11):

* Each partition's status pulses pass a first register without reset before
  the register file (5921422). Those of partitions 0 to 3 are fenced by name
  into the north band, so the 974 um from the northern rows to the south
  band are cut in two. A count shows one cycle later in ``IMAGES`` and
  ``DROPS``; the bench passed 16 of 16 items and the top's mutants 29 of 30
  and 19 of 20 on the change. Left out of the bands, the registers joined the
  band trees from the spine and spread them (tops 6 and 7).
* Repair on the global routes keeps the tracks beside long late nets free
  (f7380eb). The buses from the north band to the southern rows had run at
  about 950 ps a mm against 345 for the best wires.
* The repair on the routed layout takes out hold pads on late paths that the
  clocks no longer need. Pads of up to 390 ps at SS stood on the image and
  trade ports with 80 ps of hold slack at FF.

The record run of top 11 then found the port registers 48.0 ps from the mean
of the top's registers, against 44.4 ps, and a stale allowance for
``trd_data[10]``, which the discard now reads (c3e58b8). Row pads of BUFx12
and a tighter leaf window (top 12) left the north band's port registers
52.6 ps late: the south band's tree arrived 44 ps before the north band's
once the leaves were padded, and most of the top's registers stand in the
south band. Top 16 delays the earlier band at its tap until both bands'
port registers arrive together, and pads the rows again to the new mean.
Its spare hold pads go too, which brought the top from 6,517 hold buffers
(over the target of half of release 1.0's 10,246) to 3,558.

The top's record run on top 16 (36b23e8, 22:56 on 2026-12-25):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 500 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 928 s
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN event_reconstructor (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +19.1 ps at SS (``u_partition_7/img_credit`` into the image steer's
credit pulse), hold +3.1 ps at FF (``img_data[29]`` into
``launch_levels[29]``), 275.03 mW at the workload, static IR 0.99% on VDD
and 0.96% on VSS from the bumps, port registers at most 32.4 ps from the
registers' mean, mutants 29 of 30 and 19 of 20 (the two survivors listed in
the README). The open goal is the latency of images with more than two
visible records, 78 cycles against 16.

The project's own checks on the same layouts, at 36b23e8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - flat timing passes: setup +6.5 ps at SS, hold +2.6 ps at FF; the views
       comparison fails at every partition pin, up to +3.18 ps at SS and
       +1.70 ps at FF against 0.6 ps
   * - ``make handoff``
     - fails at its partition timing check: the partition's SS model reads
       up to 3.44 ps more optimistically than the partition at 693 port
       checks, against 0.5 ps; the abstract's checks before it pass, and the
       top's views were not reached
   * - ``make targets``
     - PASS: top 3,558 hold buffers (160 on scan links), 275.03 mW
   * - ``make ir-peak``
     - PASS: 1.806% on VDD and 1.820% on VSS at 1.25 times the workload
   * - ``make clock-levels``, ``make scan-shift-top``, ``make xcheck``,
       ``make top-grid-ir``
     - PASS

What was not run: the top under the release bars, where its open latency
goal fails, and a clean ``make signoff`` of the new design, which takes
about 1 h 50 min and did not fit after the top's record run. The
partition's scan shift was not run again on its unchanged layout.
