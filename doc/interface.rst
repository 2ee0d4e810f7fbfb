Event reconstructor interface
=============================

The event reconstructor turns market-by-price depth images into order events for
one venue. This document states everything that you can see at its ports and
registers, fully enough to verify the design from. The top level is
``event_reconstructor``. It holds eight copies of the partition
``book_partition``, and partition ``p`` serves instruments ``64p`` to ``64p+63``.
All times are in cycles of the core clock ``clk`` (888.9 ps) unless a ring clock
cycle is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``img_valid``, ``img_ready``
     - 1, 1
     - in, out
     - image handshake
   * - ``img_data``
     - 576
     - in
     - depth image
   * - ``trd_valid``, ``trd_ready``
     - 1, 1
     - in, out
     - trade print handshake
   * - ``trd_data``
     - 128
     - in
     - trade print
   * - ``evt_valid``, ``evt_ready``
     - 1, 1
     - out, in
     - event beat handshake
   * - ``evt_data``
     - 256
     - out
     - four event lanes
   * - ``ring_clk``
     - 1
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``ring_node_id``
     - 6
     - in
     - this node's address on the ring, a static strap
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 8
     - in
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 8
     - out
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 136, 136
     - in, out
     - scan chains, bits ``[16p+15:16p]`` through partition ``p`` and bits
       ``[135:128]`` through the top's own flip-flops

Every handshake is the usual valid/ready pair. A transfer happens on a rising
edge of ``clk`` at which both are high. A source keeps valid and data stable
until the transfer. ``img_ready`` and ``trd_ready`` never depend on the same
cycle's valid or data.

Data formats
------------

Depth image
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``img_data``
     - Field
   * - ``[64r+63:64r+32]``
     - price of level ``r`` (``r`` = 0 to 7, rank 0 is the best price)
   * - ``[64r+31:64r]``
     - quantity of level ``r``, zero for an empty level
   * - ``[520:512]``
     - instrument, 0 to 511
   * - ``[521]``
     - side, 0 bid and 1 ask
   * - ``[575:522]``
     - reserved, ignored

The pair of instrument and side is the image's key. Prices and quantities are
unsigned. The prices of the non-empty levels of one image must differ from each
other. An image that breaks this rule gives undefined events for itself and for
the next image of its key, and later images of the key are correct again. Empty
levels may stand at any rank, and their prices are ignored.

Trade print
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``trd_data``
     - Field
   * - ``[8:0]``
     - instrument
   * - ``[9]``
     - side of the book that was hit, 0 bid and 1 ask
   * - ``[63:32]``
     - price
   * - ``[95:64]``
     - quantity
   * - ``[10]``
     - ``off_book`` from release 1.3 (see Discarded prints); reserved and
       ignored up to release 1.2
   * - ``[31:11]``, ``[127:96]``
     - reserved, ignored

Discarded prints
~~~~~~~~~~~~~~~~

From release 1.3, bit 10 of a trade print is ``off_book``: 1 for an auction,
block or negotiated trade, which hits no displayed level. A print is discarded
when ``off_book`` is 1 or its quantity ``[95:64]`` is 0, whatever its other
fields hold. Every other print is kept.

* A discarded print is accepted at ``trd_`` by the usual handshake. Whether a
  print is discarded never changes ``trd_ready`` in its own cycle, and
  ``trd_ready`` still never depends on the same cycle's valid or data.
* After the transfer the top discards it. It takes no record in any partition,
  is never attributed, takes no partition credit, and counts in no register:
  ``IMAGES`` and ``DROPS`` of every partition are unchanged by it.
* For the order of prints and images, a discarded print does not exist. An
  image of its key accepted in the same cycle or later neither sees it nor
  waits for it, and the kept prints before and after it keep their order with
  every image.
* It holds no record, so it never fills a side. A side that release 1.2 would
  have filled with such prints (for example 64 prints of one key with quantity
  0 and no image of the key between them) stays empty, and a kept print that
  follows is stored and attributed, where release 1.2 would have dropped it
  and counted it in ``DROPS``.
* A discarded print never enters the top's print pipeline, so it never holds
  ``trd_ready`` low. While ``trd_ready`` is low a print waits at the port,
  kept or not, as any print does, and the print accepted in the first cycle
  that ``trd_ready`` is high again is kept or discarded by the same rule.
* Resets: a print accepted before a core reset takes effect is lost like any
  transfer in flight, kept or not. After the reset, ``trd_ready`` rises as
  before, and the first print accepted is kept or discarded by the same rule.
  A ring reset does not touch prints.
* Throughput, latency and the order of kept prints and of images are those of
  release 1.2. Exactly, a run in which some accepted prints are discarded
  behaves at every port and register, cycle for cycle, as the same run with
  each of those transfers replaced by a cycle with ``trd_valid`` low. In
  particular ``trd_ready`` is high in the cycle after a discarded transfer
  whenever it would be after an idle cycle, so discarded prints alone are
  taken at one per cycle.
* Bits ``[31:11]`` and ``[127:96]`` stay reserved and ignored. The ``ID``
  register keeps its value, so release 1.2 and release 1.3 cannot be told
  apart over the ring.

What differs from release 1.2, where bit 10 is reserved and every print is
kept:

.. list-table::
   :header-rows: 1

   * - Print or case
     - Release 1.2
     - Release 1.3
   * - ``off_book`` 1, quantity above 0
     - stored as a record of its key, attributed as an execution at its price
       like any print
     - discarded
   * - quantity 0, either value of ``off_book``
     - stored as a record that attributes nothing, holding an entry of its
       side until the next image of its key frees it, and counted in
       ``DROPS`` when its side is full
     - discarded
   * - a kept print after 64 discarded ones of its key with no image between
     - dropped, counted in ``DROPS``
     - stored and attributed
   * - an image of the key in the same cycle as a discarded print
     - sees the print as a record
     - neither sees nor waits for it
   * - ``trd_ready`` after a discarded print
     - may fall for a cycle while the print waits for its partition's credit
     - unaffected by it

Event
~~~~~

``evt_data`` carries four lanes, lane ``i`` in bits ``[64i+63:64i]``. Each lane
is one event.

.. list-table::
   :header-rows: 1

   * - Bits of a lane
     - Field
   * - ``[63:61]``
     - type
   * - ``[60:52]``
     - instrument
   * - ``[51]``
     - side
   * - ``[50:48]``
     - rank
   * - ``[47:16]``
     - quantity
   * - ``[15:0]``
     - sequence stamp

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Rank
     - Quantity
   * - 0
     - ``EMPTY``
     - 0
     - 0 (the whole lane is zero)
   * - 1
     - ``NEW_LEVEL``
     - new rank
     - quantity of the new level
   * - 2
     - ``ADD``
     - new rank
     - increase at a matched level
   * - 3
     - ``CANCEL``
     - new rank
     - cancelled part of a decrease at a matched level
   * - 4
     - ``EXECUTION``
     - new rank
     - executed part of a decrease at a matched level
   * - 5
     - ``QUEUE``
     - new rank
     - queue-position estimate after a decrease
   * - 6
     - ``REMOVED_CANCEL``
     - prior rank
     - cancelled part of a removed level
   * - 7
     - ``REMOVED_EXECUTION``
     - prior rank
     - executed part of a removed level

The valid lanes of a beat are lanes 0 upwards without a gap, and the lanes above
them are ``EMPTY``. A beat with ``evt_valid`` high holds at least one event.

Image processing
----------------

Rank matching
~~~~~~~~~~~~~

Each image is compared with the prior image of its key, which is the last image
of that key that a partition processed. Before the first image of a key after a
core reset, the prior image is empty, so that image gives only ``NEW_LEVEL``
events.

A new rank ``r`` is compared with a window of ``W`` consecutive prior ranks,
where ``W`` is the match window of the design (``MATCH_WINDOW``, 4 as built). The
window starts at prior rank ``lo = min(max(r - (W-1)/2, 0), 8 - W)``, with the
division rounded down, and ends at ``lo + W - 1``. With ``W`` = 4 a new rank is compared
with the prior ranks from one above it to two below it, shifted inward at the
edges, so rank 0 sees prior ranks 0 to 3 and rank 7 sees 4 to 7. With ``W`` = 8
the window is always ranks 0 to 7. A non-empty new level at rank ``r`` matches the lowest prior
rank ``j`` in its window whose level is non-empty and has the same price. A
non-empty prior level that no new level matches is removed.

Classification
~~~~~~~~~~~~~~

For a non-empty new level at rank ``r``, with new quantity ``q``:

* with no match, the level is new, and gives ``NEW_LEVEL`` with quantity ``q``.
* matched to prior rank ``j`` with quantity ``p`` and ``q > p``, it gives ``ADD``
  with quantity ``q - p``.
* matched with ``q = p``, it gives no event.
* matched with ``q < p``, the decrease ``d = p - q`` is split into an executed
  part ``e`` and a cancelled part ``d - e`` (see Trade attribution). It gives
  ``EXECUTION`` with ``e`` if ``e > 0``, then ``CANCEL`` with ``d - e`` if that is
  above zero, then ``QUEUE`` with the new estimate.

A removed prior level at rank ``j`` with quantity ``p`` is a decrease of ``p``,
split into ``e`` and ``p - e`` in the same way. It gives ``REMOVED_EXECUTION``
with ``e`` if ``e > 0``, then ``REMOVED_CANCEL`` with ``p - e`` if that is above
zero.

The events of one image leave in this order: the events of new ranks 0 to 7 in
turn, then those of removed prior ranks 0 to 7 in turn. The most that one image
gives is 24 events. A matched rank gives at most three, a new rank one and a
removed rank two. With ``k`` matched ranks, at most ``8 - k`` new ranks and
``8 - k`` removed ranks remain, so the sum is at most ``3k + (8-k) + 2(8-k) = 24``.

Queue-position estimate
~~~~~~~~~~~~~~~~~~~~~~~

The estimate at a level is the quantity ahead of an order that joined the back
of the level when it was first seen. It is kept for every rank of every key.
After an image, the estimate at new rank ``r`` is:

* 0 for an empty level.
* ``q`` for a new level.
* the estimate of prior rank ``j`` for a matched level with ``q >= p``.
* ``min(max(s - e, 0), q)`` for a matched level with ``q < p``, where ``s`` is
  the estimate of prior rank ``j``. This is the value that ``QUEUE`` carries.

Executions take quantity from the front of the queue. Cancels are taken from the
back, so they lower the estimate only where it would exceed the level.

Trade attribution
~~~~~~~~~~~~~~~~~

Each kept print is stored as a record of its key, price and quantity, one
record per print (up to release 1.2 every print is kept; see Discarded prints). An image uses the records of its key that are visible to it (see Order of
prints and images). For each decrease at a prior level with price ``x``, ``e``
is the smaller of the decrease and the total quantity of the visible records at
price ``x``, and that total is lowered by ``e``. The quantity is taken first from
the records that an earlier image has kept, then from the others. Which records
of one price and age give it up is free. It changes only how many records stay
held, never an event.

After the image, a record with quantity left whose price is the price of one of
the image's non-empty levels stays for the next image of the key, unless an
earlier image has kept it already. Every other record of the key is freed. A
record is therefore attributed by at most two images, and the second image of
its key after its print frees it at the latest. A print at a price that no
level shows never counts, and one that the next image does not show yet is
attributed by the image after it.

Each side of a partition has 64 records. For a print, the held records of its
side are those stored and not freed by an image accepted before the print. A
print is always stored while fewer than 64 records of its side are held.

A print that finds all 64 records of its side held frees every record of the
side that was stored before the side's latest image accepted before the print,
of any instrument, and is then stored. A record freed in this way is never
attributed. So a record whose key gets no further image is held at most until
its side is full after a later image of the side. Only when every held record
of the side was stored after that image (for example 65 prints of one side with
no image of the side between them) is the print dropped. It then counts in the
``DROPS`` register of its partition and is never attributed.

An image takes one extra cycle for each of its visible records beyond two, and
holds its partition for that time.

Order of prints and images
~~~~~~~~~~~~~~~~~~~~~~~~~~

Order is defined at the top's ports, among kept prints and images. A print
accepted at ``trd_`` before an
image is accepted at ``img_``, or in the same cycle, is visible to that image if
they have the same key. A print accepted after it is not. A print and an image
of different partitions have no order.

Images of one partition are processed in the order they were accepted, and the
events of one partition leave in that order. The top takes the heads of the
partitions with events waiting round-robin, up to four a beat, so while more
than four partitions have events waiting each gets a lane at least every second
beat. A same-key image may follow in the next accepted slot, and it
sees the result of the image before it, with the same events as with any gap.

Register ring
-------------

Frames
~~~~~~

The ring carries frames of six bytes, one byte per ``ring_clk`` cycle with
``ring_in_valid`` high. The first valid byte after a cycle with ``ring_in_valid``
low starts a frame. A run of valid bytes shorter than six is forwarded unchanged
and changes no register, and the bytes of a run after its sixth are forwarded and
not acted on.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - operation in ``[7:6]``, node address in ``[5:0]``
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

.. list-table::
   :header-rows: 1

   * - Operation
     - Meaning
   * - 0
     - write request, and a write that was started
   * - 1
     - read request
   * - 2
     - read response, with the register value in bytes 2 to 5
   * - 3
     - refused or late access

Every byte leaves on ``ring_out_data`` exactly 8 ``ring_clk`` cycles after it
arrived, with its valid bit, so the node never changes the ring's timing. A frame
for another node, and a frame with operation 2 or 3, passes unchanged. A write or
read frame for this node starts an access when the core is out of reset and no
earlier access of this node is still in its handshake. Otherwise the frame leaves
with operation 3 and its other bytes unchanged, and nothing is accessed.

A read starts when the frame's fifth byte arrives, early enough for the value to
reach the ring side before byte 0 leaves. A write starts when the sixth byte
arrives. A five-byte read run for this node therefore starts a read whose value
is never sent.

At the rated clocks an access leaves its handshake five ``ring_clk`` cycles after
the edge that starts it, before the next run can bring its fifth byte. A frame
for this node is therefore refused only from a core reset taking effect until at
most seven ``ring_clk`` cycles after ``rst_n`` rises.

A started write leaves with operation 0 and is always performed, if need be
after a core reset ends. Outside a core reset it acts on the registers within
one ``ring_clk`` cycle of the edge that takes its sixth byte. If a core reset
takes effect while the write is in its handshake, the register ends with the
written value when the core had not yet performed the write, and with its reset
value when it had. A started read leaves with operation 2 and the value in
bytes 2 to 5 when the value has reached the ring side by the time byte 0
leaves, which it always does when the core is not reset. Otherwise it leaves
with operation 3 and bytes 2 to 5 unchanged.

Registers
~~~~~~~~~

Registers are 32 bits wide and live in the core clock domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x4F455201
     - design identifier
   * - 0x01
     - ``ENABLE``
     - read, write
     - 0x000000FF
     - bit ``p`` lets partition ``p`` send events, bits above 7 read 0
   * - 0x02
     - ``SEQUENCE``
     - read
     - 0
     - next sequence stamp in ``[15:0]``, bits above 15 read 0
   * - 0x10 + ``p``
     - ``IMAGES``
     - read, a write of any value clears
     - 0
     - images processed by partition ``p``, wrapping
   * - 0x18 + ``p``
     - ``DROPS``
     - read, a write of any value clears
     - 0
     - kept prints dropped by partition ``p`` for want of a free record,
       wrapping

Reads of other addresses return 0 and writes to them do nothing. When a ring
write clears a counter in the same cycle as the core counts, the clear wins and
that count is lost.

A disabled partition keeps processing its images and prints, so its book stays
current, and its events are dropped instead of sent. Its images still count in
``IMAGES``. The enable bit is read once for each image, when the image's events
are formed, so a change of ``ENABLE`` acts on the events of images that reach
that point afterwards.

Throughput and latency
----------------------

A partition processes one image every two cycles while each image gives at most
two events and has at most two visible records. This holds for a same-key image
in the next slot and with one or two prints between consecutive images. A
partition holds eight prints from acceptance until the image before each has
started its search, which at the full image rate is enough for two prints an
image. The event path of a partition passes one event per
cycle, so an image with more events holds the partition for one cycle for each
event beyond two. An image with more than two events and more than two visible
records holds it for at most the sum of this cost and that of its records (see
Trade attribution). The top accepts one image per cycle when consecutive images
go to partitions that can take them. With images spread over four or more
partitions, that holds at up to four events per image.

From the cycle an image is accepted at ``img_`` to the cycle its first event is
on ``evt_data`` with ``evt_valid`` high takes at most 16 cycles, when nothing else
is in the partition or the event path and ``evt_ready`` is high. An image with
``k`` visible records, ``k`` above two, takes at most ``14 + k`` cycles under the
same conditions (78 cycles at 64 records), because its records are attributed
one per cycle and every stage holds until the last.

The top holds ``evt_data`` stable while ``evt_valid`` is high and ``evt_ready``
low. Sequence stamps count events, not beats. Lane 0 of a beat carries the stamp
that follows the last lane of the previous beat, and the lanes of one beat count
up by one. The first event after a core reset has stamp 0. Stamps wrap at 65,536.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles with ``clk`` running
     - everything in the core clock domain: pipelines, credits, registers and
       counters, the sequence stamp and the prior-image, queue and record
       valid bits, so that every key starts empty
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles with ``ring_clk`` running
     - the ring node, including bytes in its delay line, which are lost

Each reset is taken into its own domain through two flip-flops, at assertion as
well as at release. The core reset takes effect at the fourth ``clk`` edge after
``rst_n`` falls (the fifth when the fall meets an edge), at most four cycles after
the fall. From that edge until every partition is ready again, ``img_ready``,
``trd_ready`` and ``evt_valid`` are low. A transfer accepted before that edge and
not yet complete is lost. The ports are ready again within 16 cycles after
``rst_n`` rises.

A core reset alone leaves the ring node running. Frames for this node are then
refused with operation 3, except an access already started, which completes when
the core leaves reset. A ring reset alone leaves the core running with its
registers unchanged. Whether an access that was in its handshake when
``ring_rst_n`` fell is performed depends on timing. Of a run of valid bytes under
way when the ring reset ends, the bytes after the reset are forwarded unchanged,
and the run is not acted on. The next access after the ring reset ends is
performed normally.

Scan
----

In functional use ``scan_en`` and ``test_mode`` are 0. With ``scan_en`` at 1 the
chains shift on each ``clk`` edge. ``test_mode`` at 1 makes both resets follow
their ports directly, bypassing the synchronizers, for test.
