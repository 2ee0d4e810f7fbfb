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

What was not run: no top sign-off run, own check of the top (flat timing,
scan shift, clock levels, hand-off views, IR at peak) or clean ``make
signoff`` of the new design, since the top has not closed setup; the
partition's run was a ``--record`` run, not one under the release bars.
