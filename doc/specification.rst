Event reconstructor specification
=================================

The event reconstructor turns market-by-price depth images into order events for
one venue of the trading chip. It is an ASAP7 block with one core clock of
1.125 GHz (888.9 ps). The top level ``event_reconstructor`` steers images and
trade prints to eight hardened copies of ``book_partition``, merges their events
four to a beat with sequence stamps, and holds the register ring. Partition
``p`` serves instruments ``64p`` to ``64p+63``, so instrument bits ``[8:6]``
select it. What the ports and registers show is specified in the Event
reconstructor interface. This document gives the structure that produces it,
with the sizes and margins derived.

Partition
---------

Ports
~~~~~

Every partition port is registered on both sides of the pin, and the
handshakes across the spine use credits. A credit is one pulse, worth one slot.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - 1, 1
     - in
     - core clock, synchronous reset from the top's reset register
   * - ``img_valid``
     - 1
     - in
     - an image for this partition is on the bus
   * - ``img_levels``
     - 512
     - in
     - the eight levels, as in the image format
   * - ``img_instrument``, ``img_side``
     - 6, 1
     - in
     - key, instrument bits ``[5:0]`` and side
   * - ``img_trade_count``
     - 8
     - in
     - prints for this partition accepted at ``trd_`` up to and including the
       image's cycle, modulo 256
   * - ``img_credit``
     - 1
     - out
     - one image slot freed
   * - ``trd_valid``
     - 1
     - in
     - a print for this partition is on the bus
   * - ``trd_instrument``, ``trd_side``
     - 6, 1
     - in
     - key of the print
   * - ``trd_price``, ``trd_quantity``
     - 32, 32
     - in
     - price and quantity
   * - ``trd_image_count``
     - 8
     - in
     - images for this partition accepted at ``img_`` before the print's cycle,
       modulo 256
   * - ``trd_credit``
     - 1
     - out
     - one print slot freed
   * - ``evt_valid``, ``evt_data``
     - 1, 45
     - out
     - one event: type ``[44:42]``, instrument ``[41:36]``, side ``[35]``, rank
       ``[34:32]``, quantity ``[31:0]``
   * - ``evt_credit``
     - 1
     - in
     - one slot freed in the top's event queue for this partition
   * - ``cfg_enable``
     - 1
     - in
     - send events (register ``ENABLE``)
   * - ``stat_image_done``, ``stat_print_dropped``
     - 1, 1
     - out
     - one pulse per image processed and per print dropped
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains, stitched after synthesis

After reset the partition returns three image credits and eight print credits,
one per cycle, and the top returns six event credits to it.

Pipeline
~~~~~~~~

The pipeline has twelve stages. An image enters stage 1 when it leaves the
image slots, and stages advance together every cycle unless the hold is raised.
Images enter only in cycles of one phase (a bit that toggles in every cycle that
is not held), so at most every second stage holds an image.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``image_stage``
     - image leaves the slots, key formed, image bank read issued
   * - 2
     - ``image_stage``
     - bank data, same-key bypass select, prior image registered, new image
       written to the banks
   * - 3, 4
     - ``rank_align``
     - price comparators over the window, first match per new rank
   * - 5
     - ``rank_align``, ``trade_attribution``
     - match registered, prior quantity aligned, earlier prints applied,
       record search and first record read
   * - 6
     - ``delta_classifier``
     - class of every new and prior rank, decreases
   * - 7, 8
     - ``trade_attribution``, ``queue_update``
     - records attributed to prior ranks, queue store read issued in stage 7
   * - 9, 10
     - ``queue_update``
     - estimate row aligned with bypass in stage 9, arithmetic and write-back in
       stage 10
   * - 11
     - ``event_packer``
     - event list formed, first event straight to the output register
   * - 12
     - ``event_packer``
     - output register, later events through the FIFO

With one cycle of ingress at the top and two at the merge, the first event of an
uncontended image reaches ``evt_`` 16 cycles after ``img_`` accepted it, when
the image finds the phase right. It waits at most one cycle for the phase, and
the bound is then met by the one spare cycle of the partition's thirteen. An
image with ``k`` records, ``k`` above two, holds every stage while stage 8
attributes them one per cycle, so its first event comes at most ``14 + k``
cycles after acceptance (78 at 64 records). The budget of 16 cycles therefore
holds for images with at most two records.

Hold
~~~~

Two units can hold the pipeline. ``event_packer`` holds when the image in stage
11 has more events than it can write before the next image arrives, or when the
FIFO has fewer than 24 free entries. ``trade_attribution`` holds when an image in
stage 5 needs the record read port while the previous image still reads, when it
waits for an earlier print to be applied (see Order), or when the image in stage
8 still has records to attribute. The hold
is formed from registered state only, because it reaches the clock gate of every
pipeline register. In a held cycle no stage advances, no SRAM read or write of
the pipeline is issued, and registered SRAM data stays. The record engine of
``trade_attribution`` and the packer's output side keep working through a hold.

Loops
~~~~~

Three loops must close at the initiation interval of two cycles.

Prior image. The banks are read in stage 1 and written in stage 2. A same-key
image in the next slot enters stage 1 in the cycle after that write, and a held
stage issues no write, so the bank always holds the new image when it is read.
This loop therefore needs no bypass.

Queue position. The store of the image's side is read in stage 7 and written
back in stage 10, three cycles later, so reads and writes of one store never meet
in a cycle while images enter on one phase. A same-key image in the next slot
reads before the write-back, so stage 9 compares its key with the image in stage
11 and selects that image's result. An image two slots later reads after the
write.

Trade records. The records of an image are read, attributed and written back
one per cycle. A same-key image in the next slot searches while the image ahead
still attributes its records. It does not read the records that the image ahead
holds at its search. The image ahead carries each of them that it keeps into
the record queue for the next image and frees the others (see Record engine),
so the records it frees cost the next image no read.

Trade records
-------------

Each side has a 64-entry trade buffer, one record of price and quantity in each
entry. A directory in flip-flops holds, for each entry, a valid bit, an age bit,
a bit that marks the entry as stored before the side's latest search, and the
instrument. An image's records are the valid entries with its instrument, in the
directory of its side. Each search of a side sets the mark of every valid entry
of that side, and a stored print clears it.

A print's data is written to the lowest free entry that no image in the engine
is using, in the first cycle that the buffer's write port of its side is idle,
and the entry is reserved for it. The print becomes a record, with its
directory bits set, only when it is applied (see Order). The engine writes back
only the records that it keeps, so the write port is idle in most cycles.

Order
~~~~~

The partition counts prints applied (stored, or dropped) and images searched.
An image passes stages 1 to 4 without regard to prints, and starts its search
in stage 5 only when prints applied has reached its ``img_trade_count``, so every
earlier print is in the directory at its search. A print is applied only once
the last image before it (the one that brings images searched to its
``trd_image_count``) has started its search in stage 5. A search reads the
directory as it stood before its cycle, so no later print is in the directory
at the search. Counts compare modulo 256, which holds because fewer than 128
of either can be in flight. Neither wait can block the other, because a print
waits only for earlier images and an image only for earlier prints.

A print that has a free entry is applied in the cycle in which the image ahead
of it starts its search, or later, one print a cycle. So two prints between two
images are both applied by the time the image behind them reaches stage 5 two
cycles later. A print that finds no free entry waits until the image ahead of it
has left stage 5, whose search then counts among the entries that the engine
holds. It waits further while the engine holds entries of its side for earlier
images, since writing them back may free some. If none is free once they are
written back, it frees every valid entry of its side that is marked as stored
before the side's latest search, takes the lowest of them, and is applied. With
no such entry it is dropped. This wait blocks nothing either, because every
image in the engine is earlier than the print and the images after it wait for
it.

Record engine
~~~~~~~~~~~~~

In stage 5 the engine takes the image's match set (the directory search),
leaves out the entries that it still holds for the image ahead, and issues one
read per cycle, clearing each entry from the set as it reads it. It reads the
entries with the age bit set first and the others after them, lowest entry
first in each group. Data registered one cycle after the read enters the record
queue (three entries, records of at most two images) and is attributed from its
head, starting in stage 7. For a record at price ``x``
the engine finds the first non-empty prior rank ``j`` with price ``x``. It
attributes ``u = min(quantity, decrease_j - e_j)`` and adds ``u`` to ``e_j``.
The rest, ``quantity - u``, is written back to the entry in the same cycle. It
stays valid when the rest is above zero, ``x`` is the price of a non-empty new
level and the age bit is clear, and its age bit is then set. Otherwise the
entry is freed in the directory and not written. A stored print clears the age
bit, so a record is attributed by at most two images of its key, and an image
takes quantity at a price from the records that it frees before the others.

A same-key image in the next slot searches while the image ahead still
attributes. The entries that the engine holds at the search (in flight from the
buffer or in the queue) belong to the image searched before it, and the search
registers whether its key is that image's. When the image ahead keeps its head
record after a search of the same key, or in the cycle of that search, the
queue takes the record back with the rest as its quantity, the age bit set and
the next image's tag. It goes behind the remaining records of the image ahead
and ahead of every record that the next image reads, so an image still takes
quantity from its aged records first. The record is also written back, and the
next image frees it, since it is aged. A freed record of the image ahead leaves
the queue and is never read again. No read therefore meets a write-back of the
same entry, and print stores are not compared, because a print never takes an
entry that is in an image's match set.

The engine attributes one record a cycle and the slot has two, so an image with
``k`` visible records, ``k`` above two, holds the pipeline for ``k - 2``
cycles. Its visible records are those it reads and those carried to it.

Memories
--------

All SRAMs are kit macros behind wrappers. Each wrapper's directory has a
behavioural model of its macro with the macro's Liberty ports. The Liberty views
are typical only, so every SRAM timing figure is an estimate. SRAM outputs are
registered before any logic except a bypass select.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Wrapper
   * - prior-image bank, one per rank, address = key
     - 8
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - ``image_bank``
   * - queue-position store, one per side, eight 32-bit estimates a row
     - 2
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - ``queue_store``
   * - trade buffer, one per side, one record an entry
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - ``trade_buffer``
   * - event FIFO
     - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - ``event_fifo``

Memories are reset by nothing. The partition keeps 128 valid bits for the keys
of the banks and stores, and 128 directory valid bits, in flip-flops.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``image_steer``
     - registered valid/ready with a skid buffer, target partition from
       instrument ``[8:6]``, three image credits per partition, print-count stamp
   * - ``trade_steer``
     - a port register that takes every accepted print before any decode (from
       release 1.3 every kept print, see Discarded prints), then
       the same skid entry and launch register as for images, eight credits per
       partition, image-count stamp, ``trd_ready`` from registers alone
   * - ``event_merge``
     - six-entry event queue per partition, round-robin choice of up to four
       heads a cycle, 16-bit sequence stamp, 256-bit beat
   * - ``register_ring``
     - ring node in the ``ring_clk`` domain, four-phase handshake to the core
       registers
   * - ``reset_control``
     - reset synchronizers and the registered partition resets

Both steer units hold ready low and their credits at zero until each partition
has returned its first credits after reset.

While more than four heads wait, ``event_merge`` starts the order of the next
beat at the first head left waiting, so each waiting partition gets a lane at
least every second beat.

The register file raises its acknowledge when it has performed the ring's
request, and holds it high while the request is high, whatever the core reset
does. ``read_data`` stays stable from the acknowledge until the request falls.
An access acknowledged before a core reset is not performed again. An access
that the core had not performed when the reset took effect is performed after
the reset ends, so a read then returns the value after the reset. A write
performed before the reset takes effect leaves the register at its reset value
if the reset clears that register. The assertion ``acknowledge_held`` checks at
every ``clk`` edge that an acknowledge high with the request high stays high at
the next edge.

Each partition's ``stat_image_done`` and ``stat_print_dropped`` reach their
counters through two registers: a first without reset, then a second that the
core reset clears. The partitions hold both outputs low in reset. A pulse
therefore counts in ``IMAGES`` or ``DROPS`` at the third ``clk`` edge after it
leaves the partition. The first registers of partitions 0 to 3 stand in the
north band, which cuts the path from the two northern rows to the register file
in the south band in two.

Discarded prints (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 discards a print whose ``off_book`` bit (``trd_data[10]``) is 1 or
whose quantity (``trd_data[95:64]``) is 0, as the interface's section
Discarded prints states. The change lies wholly in ``trade_steer``.

``trade_steer`` decodes the two fields at the port, in the cycle of the
transfer: a print is kept when bit 10 is 0 and any quantity bit is 1. Only a
kept print sets the port register's valid bit, and only a kept print counts in
``print_accept``, the same-cycle print that ``image_steer`` adds to an image's
print-count stamp. A discarded print therefore never reaches the port
register, the skid entry, the launch register, the credit counters or the
print counts, and the stamps of later images do not count it. ``trd_ready``
keeps its registers-only form, and no clock gate's enable is reached from
``trd_``: the decode reaches the data of the port register's valid bit and of
the image stamp registers, as the trade inputs already did.

The decode sits before the port register, not after it, for two reasons. An
image accepted in the same cycle as a print takes that print into its stamp in
that cycle, so the image side must know then whether the print is kept; decoded
after the port register, the stamp would count a discarded print and the
partition would wait for a print that never comes. And the ``trd_`` input
paths keep setup slack for it: on release 1.2's routed top the worst path from
``trd_`` had +64.2 ps at SS (``trd_data[8]`` to ``u_image_steer.skid_stamp[1]``),
within the 445 ps budget, where the decode adds a zero test of 32 bits beside
the target compare that is already there.

The change is made as an ECO on release 1.2's routed top, as *ECO of release
1.3* in the run records describes. The registers whose next state changes are
found by comparing the patched synthesis with the routed netlist: the port
register's valid bit and the 16 print-count stamp bits of ``image_steer``.
Each selects between its routed input, for a kept print, and the value it
takes with the print discarded, so the kept test (an OR of the 32 quantity
bits and the ``off_book`` bit) reaches each register through one cell. The
select takes the place of the first hold buffer before its register. The
added cells are placed with every other cell locked and routed
incrementally. No register is added, so the scan chains, their count and
balance, and the clock tree stay those of release 1.2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Source
   * - ``clk``
     - ``func``
     - 888.9 ps
     - port ``clk``, middle of the east edge
   * - ``ring_clk``
     - ``func``
     - 10 ns, asynchronous to ``clk``
     - port ``ring_clk``, east edge beside the south band
   * - ``clk`` and ``ring_clk``
     - ``shift``
     - 10 ns each
     - the same ports

Each reset passes two plain flip-flops of its own domain at assertion and at
release, so every flip-flop of a domain enters and leaves reset on the same edge.
The core reset then goes through the partition reset register in
``reset_control``. A clock gate opens while reset is asserted, so registers behind
it see the reset.

Registers that load only on an event sit behind a clock gate, one kit ICG cell
for each group. The gate passes a clock pulse only in a cycle whose enable is
high, while reset is asserted, or while ``scan_en`` is high. In every other cycle
the gated clock stays low, and the group holds its value without a pulse. A group
is idle in the cycles that the table gives, and its gated clock must not pulse
then while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Idle while
   * - image slots, one gate a slot
     - ``image_stage``
     - no image is written into the slot
   * - stage 2, stage 3
     - ``image_stage``
     - no image leaves the slots, no image in stage 2 advances
   * - stages 4 to 7, 9 and 10
     - ``rank_align``, ``delta_classifier``, ``queue_update``
     - the stage before is empty or the pipeline is held
   * - stage 11
     - ``event_packer``
     - stage 10 is empty or the pipeline is held
   * - event output register
     - ``event_packer``
     - no event leaves, straight from stage 11 or from the FIFO
   * - print arrival register and print slots, one gate a slot
     - ``print_slots``
     - no print arrives at ``trd_``, no print is written into the slot
   * - directory instruments, one gate a side
     - ``trade_attribution``
     - no print is stored on the side
   * - directory valid, age and mark bits, one gate a side
     - ``trade_attribution``
     - no print is stored and no record attributed on the side, no full side
       is cleared, and no search of the side starts
   * - record read set
     - ``trade_attribution``
     - no search starts and the previous image has issued its last read
   * - rank accumulators, one gate a rank
     - ``trade_attribution``
     - no record is attributed to the rank, and the image's first record is not
       being attributed (which loads every rank)
   * - executed quantities
     - ``trade_attribution``
     - stage 8 is empty or the pipeline is held
   * - record fields of the record queue
     - ``trade_attribution``
     - no record is loaded or attributed
   * - skid and launch registers
     - ``image_steer``, ``trade_steer``
     - no beat enters the skid entry, no beat is launched to a partition
   * - event queue entries, one gate an entry
     - ``event_merge``
     - no event is written into the entry and its queue does not pop
   * - output beat
     - ``event_merge``
     - a beat is waiting at ``evt_`` and ``evt_ready`` is low
   * - image and drop counters, one gate a counter
     - register file of ``register_ring``
     - the partition reports no image or drop and no ring write clears the
       counter

The print port register of ``trade_steer`` is the one group without a gate.
It loads in every cycle, so that ``trd_`` reaches no clock gate's enable in the
cycle it arrives. Beyond that register the trade inputs reach only the data of
the image stamp registers in ``image_steer``.

With no image, print or event in the block and no ring write, every group is
idle but the event merge's output beat, which loads in every cycle that no beat
waits at ``evt_``.

Clock tree
~~~~~~~~~~

The core clock's trunk is laid by script before the tree is built. A root
buffer beside the ``clk`` pin, in the middle of the east edge, drives one stage
to the spine at half the die's height. There the trunk splits into two chains
of five BUFx12 buffers, no stage longer than 100 um, one up the spine to a tap
12 um inside the north edge and one down to a tap 12 um inside the south edge.
The two branches have the same cells and stages of about the same length, but
not the same loads, because the partition rows hang on different stages of each
(rows 0 and 1 on the third and first north stages, rows 2 and 3 on the second
and fourth south stages in layout 33a50de). With their routed wires, the south
tap arrives 5.6 ps to 7.8 ps after the north tap in that layout. The trunk's
nets are routed on M6 and M7, which have about two thirds of M5's resistance.
The timer gives an input path no credit for the clock path that its reference
register shares with the capturing one, so a long trunk costs the port paths
its derate. Moving the root from the north edge to the middle cut the mean
insertion at SS from 821 ps to 561 ps (Top closure run).

Below each tap the tree builder builds the band's tree, and it builds one tree
below each clock gate and one for ``ring_clk``, of BUFx4 to BUFx12 buffers with
the skew bounded at 80 ps. Each leaf net of port registers that arrives more
than 30 ps before the latest such leaf then gets a BUFx8 ahead of its
registers, in up to eight rounds, until none does. Leaves that reach no port
stay early, because their registers feed the enables of clock gates that sit
high in the tree and need the time. Synchronizer stages are never padded.

Each row of two partition clock pins hangs on the branch stage nearest to it.
A row is padded with BUFx4 buffers until its registers, counted as the pin's
arrival plus the insertion that the partition's view gives, meet the mean of the
port registers at SS within 10 ps, later by the row's useful skew.

.. list-table::
   :header-rows: 1

   * - Row
     - Copies
     - Useful skew at SS
   * - 0
     - ``u_partition_0``, ``u_partition_1``
     - 0 ps
   * - 1
     - ``u_partition_2``, ``u_partition_3``
     - 0 ps
   * - 2
     - ``u_partition_4``, ``u_partition_5``
     - 30 ps
   * - 3
     - ``u_partition_6``, ``u_partition_7``
     - 90 ps

The image and trade buses leave their launch registers in the north band and
cross up to 850 um of spine to the southern rows in the same cycle. A later
capture clock there gives those paths time, and the southern rows' event links
to the south band are short enough to give it back.

In the partition, the 30 clock gates are SLVT cells, because the reset reaches
their enables straight from the port and they are clocked about 180 ps before
the registers. The tree is built of BUFx12f buffers on M5, routed on M4 to M6,
with the skew bounded at 30 ps and leaf clusters of at most 24 sinks within
25 um, which keeps the clock slew under 60 ps at TT. The 16 SRAM clock pins
leave the clock net while the tree is built. Each SRAM then gets a leaf buffer
of its own beside its clock pins, fed from the net that feeds the nearest
register leaf, so that it is clocked with the registers around it. A macro
tree of its own would clock the SRAMs well ahead of the registers and cost hold
buffers at every SRAM input.

The top's 69 clock gates are SLVT cells too. The event merge's entry gates
take their enables from ``evt_ready``, whose input budget leaves about 150 ps
to the gate, and they are clocked about 210 ps before the registers' mean.
They are swapped once the tree is balanced, so that the trees below them are
built and balanced with the RTL's RVT cell. The Vt swap of the routed top keeps
them SLVT, and they count in its SLVT share.

``make clock-levels`` times the routed top with the partition's final netlist
and parasitics in every copy, and reads each flip-flop's clock arrival midway
between early and late, from the edge at the ``clk`` pin. On layouts 33a50de
and c8561c9 (run ``clock_levels_33a50de``) it gives the figures below, in ps. A
spread is the latest arrival of a group less the earliest.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - trunk, north and south tap (late)
     - 354.6, 362.4
     - 276.7, 283.0
     - 231.0, 236.6
   * - top, 3,472 port registers, mean
     - 565.1
     - 430.1
     - 352.2
   * - top, port registers, spread
     - 37.8
     - 28.7
     - 25.4
   * - top, all 4,689 core flip-flops, mean and spread
     - 556.8, 160.1
     - 423.8, 116.9
     - 347.0, 92.5
   * - partition clock pins, earliest to latest
     - 313.0 to 401.2
     - 232.8 to 309.2
     - 186.5 to 255.4
   * - partition, insertion from its pin, mean
     - 243.8
     - 182.1
     - 148.3
   * - partition, spread within a copy
     - 39.5
     - 37.8
     - 37.1
   * - rows 0 to 3, registers' mean from the port registers' mean
     - -6.8, -8.6, +30.4, +79.7
     - -7.4, -15.2, +17.7, +61.2
     - -6.0, -17.5, +11.9, +51.4
   * - all 92,169 core flip-flops, spread
     - 249.3
     - 188.6
     - 155.6
   * - ``ring_clk``, 139 flip-flops, mean and spread
     - 70.5, 1.9
     - 52.4, 1.5
     - 42.1, 1.4

The port registers lie within 22 ps of their mean at SS. The top's port
budgets count from the register nearest the mean of all its own flip-flops,
8.3 ps earlier at SS. The rows were balanced on estimated wires. On the routed
layout row 2 keeps its 30 ps of useful skew at SS (30.4 ps) and row 3 keeps
79.7 ps of its 90 ps, while rows 0 and 1 stand 6.8 ps and 8.6 ps early. The
useful skew is made of buffer and wire delay and shrinks with the delay at the
faster corners. The partition's own figures agree with its sign-off (243 ps of
latency and 40.7 ps of skew in the Partition sign-off pass), and the top's mean
of 556.8 ps with the top flow's final report. The spread of the whole core clock
comes from the early registers that feed the top's clock gates and from the
late southern rows, both on purpose.

Sizes
-----

The first synthesis sets the sizes. The plan estimated 26,000 cells for the
partition and 14,000 for the top's own logic. With a match window of 8 the
partition came to 40,566 cells, and with the smallest allowed window of 4 to
37,590, so the window is 4. With the trade records' repairs and the trade
directory's clock gates and its eight print slots the partition is about 55%
over its estimate. About 11,500 of its cells are flip-flops, because the image
slots and the pipeline carry the 512-bit image through the stages that need it,
and every flip-flop of the kit's scan library drives only an inverted output, so
nearly every flop brings an inverter with it. The planned sizes are corrected as
follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Corrected plan
   * - ``book_partition``
     - 26,000
     - 40,279 (11,539 flip-flops)
     - 40,000
   * - ``event_reconstructor``, own logic
     - 14,000
     - 15,956 (4,852 flip-flops)
     - 16,000
   * - whole design, unique
     - 40,000
     - 56,235
     - 56,000

Placement adds port buffers, and the clock tree and hold repair add more. The
SRAMs hold their inputs 50 ps past the clock, so at the fast corner each SRAM
input needs two or three of the kit's hold buffers, and the routed partition
holds about 52,400 cells and the placed design about 456,000, against the
222,000 of the plan. These figures come from the runs with ``--record`` at
fc4373d and fff38cc (*Two prints between images*).

The scan chains are stitched by location after global placement, where the
equivalence check and the early sign-off see them. Each level stitches them
again along its clock tree once the tree is built, and each chain keeps its
ports, its clock and its length. Consecutive flip-flops then share a leaf of
the tree, so that a link's hold check loses no time to the derated skew of
separate branches, and a chain passes from one branch to the next from the
later clock to the earlier. The partition orders all the flip-flops of a
clock root by its tree and cuts its chains from that order. The top keeps each
chain's own flip-flops and orders them by its tree one half of the die at a
time, since the functional mode times every link at the core clock and the
top's tree spans both bands: a chain crosses between the bands at most once,
on one repeated link. A register that launches an output port takes its link
through a buffer beside it, because the level above times the outputs from
the views. Hold repair at both levels may use the kit's hold
buffers (``HB1xp67`` to ``HB4xp67``, RVT), which give more delay for their area
than a ``BUFx2``.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle sized from its first synthesis: 5,830 um2 of
cells and 6,750 um2 of SRAM at 53% utilization give a core of 109.3 by 218.7 um
and a die of 111.456 by 220.86 um. All ports are on the east edge, the long
edge that faces the spine, on M4 and M6, in stretches by interface: prints at
the north, images in the middle and events at the south. The reset pin stands
at the middle of the image stretch, on an M4 track, where its path to the
clock gates is shortest. Each input's first cell is a buffer locked within
6.5 um of its pin, since the timing views hold the wire behind an input pin as
a load at the pin. The east column of the
top uses the same abstract mirrored about the vertical axis.

The eight image banks stand in one column along the west edge with their pins
facing east, so the 512-bit read data runs straight into the comparators. The
queue stores stand upright beside the bank column at the north and south ends.
The trade buffers and the event FIFO stand near the east edge beside the pins
that feed them. Every SRAM keeps its pin edge vertical (R0 or MY) and facing the
logic, because its M4 pin stubs cannot be reached when it is turned. The
channels beside the pin edges are 20 um wide at the banks and 15 um at the
spine side, wide enough for about five hold buffers per SRAM input.

Routing uses M2 to M6. One band of 57 tracks in every 10.88 um of M6, a third
of the layer, is kept free over the whole partition for the top's buses, and
the abstract carries these bands as obstructions.

Top
~~~

The top is 259.2 by 969.84 um. The partitions stand in two columns of four about
a central spine of 30 um, with 10 um channels between the partitions of a
column, a north band of 25 um and a south band of 30 um. Partition ``p`` is in
row ``p/2`` from the north and column ``p%2`` from the west. Image and trade
ports are on the north edge, event ports on the south edge, the ring ports on
the east edge beside the south band, and the scan ports on the south edge in
the spine. The core clock enters at the middle of the east edge. The steer
units, the reset control and the first status registers of partitions 0 to 3
are fenced into the north band, and the event merge and the ring node into the south band, so the spine
holds only repeaters and the clock trunk. Each partition output drives one
top buffer of its own within 5 um of the pin, since the partition's views hold
the top's wire on an output as a load at the partition's driver. The top
routes signals on M2 to M7.

Power
-----

The static IR limit is 3% per rail at 1.25 times peak power, so at the
workload's power the two levels together may drop 2.4%. The partition takes
0.5% from its M6 pins to its cells and the top 1.9% from the bumps to the
partition pins.

VDD and VSS bumps lie on a 50 um array over the whole die, starting 25 um from
the lower-left corner, with the rails alternating in a checkerboard. Each bump is
fed to sign-off as points on the M9 straps under a 20 um square pad. M8 and M9
carry no signals and form a full-die mesh of 2 um straps with both rails
interleaved. M7 straps, a VDD and VSS pair every 7.68 um, join M8 to the
partitions' M6 straps. The partition's straps are on M5 and M6 (a pair every
5.4 um and 10.88 um), with M5 straps 1.08 um apart over the SRAMs. The power
grid record gives each layer's width, pitch and tracks lost, and the drop that
each choice buys.

Each level's share is judged on sign-off's own static IR run at the workload's
power, against 0.5% for the partition and 1.9% for the top, which are 0.625%
and 2.375% at 1.25 times. ``make ir-peak`` checks the limit itself, the sum of
both levels: static IR at 1.25 times the power of the bench's workload run, the
top from the bumps with each partition copy at the partition's own power, and
the partition from its M6 pins. It uses the router's solver, which reads up to
26% more drop than sign-off's on the partition, so its sum is the more cautious
figure, and its figure of each level is not held to the level's share. The
README gives the figures of the signed-off layouts.

The SRAMs count with exactly their specified power at full access rate: 1.5 mW
for each 128x64 bank and 1R1W buffer and 3 mW for each 64x256 store, 22.5 mW per
partition. The fakeram views charge about 3 mW for each clock pin, so the power
run reads copies of them without their power groups, and sign-off adds the
specified figures.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core period, uncertainty
     - 888.9 ps, 25 ps setup and 8 ps hold
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAMs (typical views only)
   * - top input and output delays
     - ``img_`` 355 ps, ``trd_`` 445 ps, ``evt_`` 400 ps, ring 5 ns
   * - partition port budget
     - 500 ps of each cycle outside the partition, from the mean clock arrival
   * - cells
     - partition 40,000, top 16,000 (corrected above)
   * - SLVT share
     - at most 28% of cells at each level
   * - partition throughput
     - one image every two cycles
   * - top throughput
     - one image per cycle at up to four events per image
   * - latency
     - at most 16 cycles from ``img_`` to ``evt_``, which an image with more
       than two records may exceed (see Pipeline)
   * - static IR at workload power
     - partition 0.5%, top 1.9%

The partition port budget follows from the spine. A bus bit leaves a top
register, crosses about 850 um of repeated M7 wire (about 310 ps at the slow
corner) and is captured by a partition register in the same cycle. The top keeps
500 ps for this: 60 ps of clock to output, 310 ps of wire, 19 ps of late derate
and about 110 ps for its own clock spread and the pin access. The partition then
has 364 ps from an input pin to its register after the 25 ps of uncertainty, and
the same from its output register to an output pin.
