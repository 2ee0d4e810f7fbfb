Event reconstructor integration notes
=====================================

The event reconstructor is one hardened block, ``event_reconstructor``, that
turns the depth images and trade prints of one venue into order events. The
chip carries two of them, one for each venue. This document tells you what you
need to place, feed, clock, reset, test and connect each copy. What the ports
and registers do is specified in the Event reconstructor interface, and the
structure behind them in the Event reconstructor specification.

Every figure names the layout or the run that made it. The pins, clock
arrivals and scan chains are those of the top laid out at commit 33a50de, after
the trade port change, with the partition at commit c8561c9. The power and IR
figures come from the release sign-off runs of those two layouts. Positions of
pins, clock arrivals and scan chain lengths change whenever the top is laid out
again, so each of them comes with the command that reads it from the current
layout.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 259.2 um wide and 969.84 um tall, origin at the lower-left corner
   * - orientation
     - R0 only, since the supply bumps and their rails are fixed to the
       lower-left corner
   * - placement
     - lower-left corner 25 um below and left of a VDD bump of the chip's
       50 um bump array
   * - halo
     - none, pins lie on the die edge and the M7 to M9 straps run to it
   * - signal layers
     - M2 to M7 inside the outline
   * - supply layers
     - M8 and M9, a mesh over the whole die that carries no signal
   * - keep-out
     - the whole outline on every layer from M1 to M9

The block owns every layer inside its outline, M8 and M9 included. You route
no chip wire, via or strap over it. Its only connection from above is the
bumps, which land on its M9 straps. Your wires meet the signal pins at the
edges, on the layers that the pin table gives.

Inside the outline the eight partition copies stand in two columns of four
about a 30 um spine, with the north band (25 um) holding the image and trade
ingress, the reset control, the first status registers of partitions 0 to 3
and the clock trunk's north tap, and the south band
(30 um) holding the event merge and the ring node.

Pins
----

The image, trade and core reset pins are on the north edge, the event and scan
pins on the south edge, and the clocks and the ring on the east edge. The west
edge has no pin. The table lists the pins of layout 33a50de as
``python3 checks/pin_table.py --def build/top/final/event_reconstructor.def``
prints them. Positions are pin centres along the edge, in um from the
lower-left corner. The flow places the pins within each edge's stretch, so the
positions move by a few um when the top is laid out again. Take them from the
abstract of the hand-off views, or run the script on the layout you receive.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``img_data``
     - 576
     - north
     - M5
     - x 98.508 to 258.348
   * - ``img_valid``, ``img_ready``
     - 1, 1
     - north
     - M5
     - x 152.172, 152.940
   * - ``trd_data``
     - 128
     - north
     - M5
     - x 0.780 to 253.164
   * - ``trd_valid``, ``trd_ready``
     - 1, 1
     - north
     - M5
     - x 156.108, 156.012
   * - ``rst_n``
     - 1
     - north
     - M5
     - x 148.332
   * - ``evt_data``
     - 256
     - south
     - M5
     - x 87.948 to 178.380
   * - ``evt_valid``, ``evt_ready``
     - 1, 1
     - south
     - M5
     - x 94.284, 93.708
   * - ``scan_in``, ``scan_out``
     - 136, 136
     - south
     - M5
     - x 114.540 to 143.244, x 120.012 to 144.684
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - south
     - M5
     - x 132.108, 132.396
   * - ``clk``
     - 1
     - east
     - M6
     - y 484.240
   * - ``ring_clk``
     - 1
     - east
     - M6
     - y 22.416
   * - ``ring_rst_n``
     - 1
     - east
     - M4
     - y 27.180
   * - ``ring_node_id``
     - 6
     - east
     - 4 on M4, 2 on M6
     - y 23.696 to 24.876
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - east
     - 5 on M4 and 3 on M6, M4
     - y 22.764 to 25.360, y 23.436
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - east
     - 6 on M4 and 2 on M6, M6
     - y 17.196 to 19.884, y 19.600

Every input is budgeted as driven by a ``BUFx4_ASAP7_75t_L`` (the clocks by a
``BUFx8_ASAP7_75t_L``), every output as loaded with 3 fF, and no transition at
the block may exceed 320 ps. Every switching pin has a buffer of its own inside
the edge.

Power
-----

.. list-table::
   :header-rows: 1

   * - Rail
     - SS
     - TT
     - FF
   * - ``VDD``
     - 0.63 V
     - 0.70 V
     - 0.77 V
   * - ``VSS``
     - 0 V
     - 0 V
     - 0 V

The block has one supply domain. The static IR checks run at the typical
supply of 0.70 V.

Bumps
~~~~~

VDD and VSS bumps stand on a 50 um array over the whole die, the partitions
included. The first bump is centred 25 um from the lower-left corner in both
directions, and a bump carries VDD where the sum of its column and row indices
is even. The die therefore holds five columns (x = 25 to 225 um) and nineteen
rows (y = 25 to 925 um), 48 bumps of VDD and 47 of VSS, as
``flow/power/bump_sources.py`` finds them on layouts 01ea492 and 33a50de. Each
bump is a 20 um square pad over the M9 straps of its rail, and sign-off feeds
the grid at those straps alone. A mirrored or rotated block would put the wrong
rail under half of the pads, which is why the orientation is fixed.

M8 and M9
~~~~~~~~~

M8 (horizontal) and M9 (vertical) are the block's own supply mesh: 2 um straps
with 1 um gaps, VDD and VSS interleaved, a pair every 6 um, 43 straps of each
rail on M9. They carry no signal and reach the die edge. M7 straps, a VDD and
VSS pair every 7.68 um, join the mesh to the partitions' M6 supply pins. The
grid and its drops are described layer by layer in the Event reconstructor
power grid.

Power and drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power at the workload (peak)
     - 277.8 mW, of which 250.8 mW in the eight partition copies
     - Release sign-off runs, top layout 33a50de
   * - power of one partition
     - 31.35 mW, of which 22.58 mW in its SRAMs
     - Release sign-off runs, partition layout c8561c9
   * - power at 1.25 times peak
     - 347.3 mW
     - 1.25 times the workload's power, as ``make ir-peak`` loads it
   * - static IR drop at the workload, top
     - VDD 1.32%, VSS 1.26% from the bumps to the partition pins
     - Release sign-off runs
   * - static IR drop at the workload, partition
     - VDD 0.44%, VSS 0.47% from its pins to its cells
     - Release sign-off runs
   * - static IR drop at 1.25 times peak, both levels
     - VDD 2.438% (17.06 mV), VSS 2.398% (16.79 mV) against 3%
     - ``make ir-peak`` after the release runs

Peak power is the testbench's sustained workload, in which every partition is
busy and every image shifts all eight ranks.

At 1.25 times peak the block draws 347.3 mW, and ``make ir-peak`` reads the
two levels' drops together at 2.438% on VDD and 2.398% on VSS, with the top at
1.739% and 1.708% from the bumps and each partition at 0.699% and 0.690% from
its M6 pins. That run uses the router's solver, which reads more than
sign-off's, as the Event reconstructor power grid record explains.

The static IR limit of 3% per rail at 1.25 times peak power is spent wholly
inside the block, from the bumps to the cells. Any drop in the package and
above the bumps must be budgeted by the chip on its own.

Clocks
------

The core clock ``clk`` (888.9 ps, 1.125 GHz) enters at the middle of the east
edge. A root buffer beside the pin drives the trunk, which splits in the spine
into two branches of the same buffers, to a tap in the north band and a tap in
the south band, and every register of the block hangs below one of them. The
ring clock ``ring_clk`` (10 ns, asynchronous to ``clk``) enters on the east
edge beside the south band and has a short tree of its own. The structure is
described in the Clocks and resets section of the specification.

Insertion delay
~~~~~~~~~~~~~~~

Each arrival is measured from the clock edge at the pin to a flip-flop's clock
pin, midway between the early and the late arrival, with the derates of the
constraints and each level's extracted parasitics. The figures come from the
run ``clock_levels_33a50de`` (``make clock-levels``) on layouts 33a50de and
c8561c9. Every figure here moves when the top is laid out again, so run ``make
clock-levels`` on the layout you receive and take its summary.

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - the top's own flip-flops of ``clk``, mean
     - 556.8
     - 423.8
     - 347.0
   * - port registers of ``img_``, ``trd_`` and ``evt_``, mean
     - 565.1
     - 430.1
     - 352.2
   * - port registers, earliest to latest
     - 543.6 to 581.3
     - 414.4 to 443.1
     - 337.8 to 363.2
   * - every flip-flop of ``clk``, earliest to latest
     - 421.2 to 670.5
     - 326.1 to 514.7
     - 270.7 to 426.3
   * - ``ring_clk`` flip-flops, mean
     - 70.5
     - 52.4
     - 42.1

The port registers are the top's flip-flops that take the ``img_``, ``trd_``
and ``evt_`` inputs or drive those outputs, 3,472 of them. The port budgets
count from a reference register, the top's flip-flop whose arrival lies nearest
the mean of all the top's own flip-flops at every corner. That mean, 5 to 8 ps
before the port registers' mean, is the time that your clock tree must balance
to. Clock the chip's registers that launch into these inputs and capture from
these outputs at the block's ``clk`` pin arrival plus the mean of the top's own
flip-flops at the same corner, and the port budgets below hold as written. A
chip register clocked earlier or later than that moves its budget by the
difference.

The flip-flops off the port paths span a wider range on purpose. Registers that
feed the enables of clock gates high in the tree arrive early, and the
partitions of the two southern rows are clocked later than the port registers,
as the specification explains. None of them meets a chip register directly.

Port budgets
------------

Each budget counts from the clock edge at the reference register, so from the
mean of the top's own flip-flops in the table above. An input figure is the
time from that edge to the data at the pin, at the latest (max) and at the
earliest (min). An output figure is the time that the chip needs after the pin
before its capturing edge (max) and the hold that it needs after that edge
(min). The block's own 25 ps of setup and 8 ps of hold uncertainty are counted
inside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input max, min (ps)
     - Output max, min (ps)
   * - ``img_valid``, ``img_data``, ``img_ready``
     - func
     - ``clk``
     - 355, 0
     - 355, 0
   * - ``trd_valid``, ``trd_data``, ``trd_ready``
     - func
     - ``clk``
     - 445, 0
     - 445, 0
   * - ``evt_ready``, ``evt_valid``, ``evt_data``
     - func
     - ``clk``
     - 400, 0
     - 400, 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - func
     - ``ring_clk``
     - 5,000, 0
     - 5,000, 0
   * - ``ring_node_id``
     - func
     - ``ring_clk``
     - 5,000, 0 (a static strap)
     -
   * - ``scan_in[134:0]``, ``scan_en``, ``test_mode``, ``scan_out[134:0]``
     - shift
     - ``clk``
     - 400, 0
     - 400, 0
   * - ``scan_in[135]``, ``scan_out[135]``
     - shift
     - ``ring_clk``
     - 400, 0
     - 400, 0

The images come from the feed handler, which abuts the block, the prints from
across the die. The trade port captures every accepted print in a port
register of plain flip-flops before any decode, so no ``trd_`` input reaches a
clock gate's enable in the cycle it arrives. Beyond that register the trade
inputs reach only the data of the image stamp registers, which count a print
accepted in the same cycle as an image. ``trd_ready`` is formed from registers
alone, so no path runs from an input of the block to it.

The top's sign-off counts the budgets from the mean of its own flip-flops.
Timed flat across both levels, they count from the mean of every register of
``clk``, the partitions' included, which arrives 30.4 ps later at SS (587.2 ps
against 556.8 ps, run ``clock_levels_33a50de``). The top's flow closes its
core ports against that later mean. The flat timing run on layouts 33a50de and
c8561c9 meets every port path under the whole block's mean clock, in every
mode at SS and FF: the worst input path has +14.3 ps (func SS setup, from
``trd_data[7]``) and the worst output hold +16.8 ps (shift FF, at
``evt_data[139]``), as Fourth run, after the fix, in the Flat timing run
records. On layout 01ea492 the same run read -29.0 ps from ``trd_data`` into a
clock gate's enable and -0.6 ps at ``scan_out[128]``.

In the functional mode the scan ports carry nothing that is sampled and are
not timed. ``rst_n`` and ``ring_rst_n`` are asynchronous: each needs at most
one core period (888.9 ps) from the pin to the first stage of its synchronizer,
and has no hold requirement.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Minimum length
     - Ports ready again
   * - ``rst_n``
     - low, asynchronous to ``clk``
     - 4 ``clk`` cycles with ``clk`` running
     - within 16 ``clk`` cycles after ``rst_n`` rises
   * - ``ring_rst_n``
     - low, asynchronous to ``ring_clk``
     - 4 ``ring_clk`` cycles with ``ring_clk`` running
     - the next access after the release is performed

Start both clocks, assert both resets, hold each for at least its minimum
length, and release them in either order. Each reset passes two flip-flops of
its own clock, at assertion and at release. The core reset takes effect at the
fourth ``clk`` edge after ``rst_n`` falls (the fifth when the fall meets an
edge), at most four cycles after the fall. From that edge until every partition
is ready again, ``img_ready``, ``trd_ready`` and ``evt_valid`` are low, so your
sources only need to wait for ready. A transfer accepted before that edge and
not yet complete is lost. Each reset can also be asserted alone: a
core reset leaves the ring node forwarding frames and refusing its own, and a
ring reset leaves the core running with its registers unchanged. The
interface gives the behaviour of an access caught by either reset.

Keep ``test_mode`` and ``scan_en`` at 0 in functional use. With ``test_mode``
at 1 both resets follow their pins directly, around the synchronizers.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Shift clock
     - Flip-flops
   * - ``[16p+14:16p]``, p = 0 to 7
     - partition ``p``
     - ``clk``
     - 684 each
   * - ``[16p+15]``, p = 0 to 7
     - partition ``p``
     - ``clk``
     - 675, inverting
   * - ``[134:128]``
     - the top's own core flip-flops
     - ``clk``
     - 669 each, inverting
   * - ``[135]``
     - the ring node's flip-flops
     - ``ring_clk``
     - 133, inverting

There are 136 chains, with ``scan_in[n]`` and ``scan_out[n]`` at the ends of
chain ``n``. In the shift mode both clocks run at 10 ns (100 MHz), and chain 135
shifts on ``ring_clk``. ``scan_en`` at 1 shifts every chain and opens every
clock gate. ``test_mode`` at 1 holds both resets on their bypass. The longest
chain takes 684 shift cycles to load. An inverting chain delivers at its
``scan_out`` the complement of what entered its ``scan_in``.

The lengths and polarities are those that ``make scan-shift-top`` traced and
shifted on layouts 33a50de and c8561c9 (run ``scan_shift_top_33a50de``): 92,296
scan flip-flops in 136 chains, each chain matching its stitch record, and every
chain shifted its pattern through without a mismatch. The top's chains are
stitched again in every layout of the top and their lengths follow its
flip-flop count, so run ``make scan-shift-top`` on the layout you receive.
The partitions' chains change only with the partition's layout, and are
stitched again along its clock tree in every layout of the partition. The
top's own chains are stitched again along the top's tree too, each keeping its
flip-flops, so their lengths stay as above. On the layouts of 250a8a3, and on
the top of dbdd4cb with that partition, ``make scan-shift-top`` traced and
shifted the same 136 chains, of the same lengths, without a mismatch.

Register ring
-------------

The ring is an 8-bit daisy chain in the ``ring_clk`` domain. Connect
``ring_out_valid`` and ``ring_out_data`` of the previous node to
``ring_in_valid`` and ``ring_in_data``, and this block's outputs to the next
node's inputs. Every byte leaves 8 ``ring_clk`` cycles after it arrived, so each
copy of the block adds 8 cycles to the ring's loop, whatever the frames carry.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - node address
     - ``ring_node_id[5:0]``, tied to a constant at the chip level
   * - address in a frame
     - bits ``[5:0]`` of byte 0, 64 addresses on the ring
   * - design identifier
     - register 0x00 (``ID``) reads 0x4F455201
   * - delay through the node
     - 8 ``ring_clk`` cycles

The ``ring_node_id`` strap is timed as a static input, so it must never change
while ``ring_clk`` runs. Every node on the ring needs an address of its own.

Two reconstructors
------------------

Each venue gets its own copy of the block, with its own ports, memories,
registers and sequence stamps. Nothing inside one copy serves the other, and
instruments are numbered 0 to 511 within each venue.

The two copies can share what lies outside the block: the sources of ``clk``
and ``ring_clk``, the register ring, the test controls ``scan_en`` and
``test_mode``, and the chip's bump array. Each copy still needs its own branch
of the core clock tree, balanced to its own port registers, and its own
``ring_node_id``. Both copies read the same ``ID`` value, so software tells them
apart by their node addresses alone. Placed side by side in R0 on the bump
array, the copies keep their supply pattern as long as each lower-left corner
lies 25 um from a VDD bump.

Hand-off views
--------------

``make handoff`` collects or writes every view of both levels (layout,
abstract, timing models, netlist, parasitics and constraints) into
``build/handoff/`` and reads each one back with the tool that uses it. The
views are listed in the Top level and Partition sections of Views for chip
integration.

What rests on estimates
-----------------------

Some figures rest on models rather than on the layout itself.

* The SRAM Liberty views are typical only. Every corner reads them with twice
  the cells' derate (10% early and late), so every path into or out of an
  SRAM is an estimate.
* The SRAM power is the specified figure of each macro at full access rate,
  added by sign-off, since the kit's views charge a placeholder.
* The top sees each partition through its abstract and its timing views. The
  abstract closes M1 to M6 over the partition but for the pin windows and the
  reserved M6 bands. The timing views model the partition's clock tree by its
  insertion at the clock pin. The clock port drives one buffer beside its pin
  (within 6.5 um), so the tree's long wires are timed alike in the views and
  in the layout. With the root 86 um from the pin, the views read every
  register's clock 4.1 ps late at SS, and every port up to 3.44 ps
  optimistic.
* A Liberty pin holds a load but not a wire. On long input nets, such as
  ``img_levels[475]`` with 22 fF of wire, the model writer puts the whole wire
  at the pin, and the top's driver timed into it arrives 14 to 18 ps later at
  SS than on the routed wire, whose resistance hides most of the load. Its
  setup checks also grew with the port slew only half as fast as the
  partition's own late timing. The views of release 1.0 therefore read hold up
  to 10.1 ps optimistic and setup up to 11.6 ps pessimistic at SS.
* The views writer now takes the checks' growth with the port slew from the
  routed partition and moves each input's checks by what the budgeted
  ``BUFx4_ASAP7_75t_L`` costs on the routed wire against the lumped load. On
  the released partition layout the views then agree with the partition's own
  port slack within 0.7 ps at SS, TT and FF, and no port reads more than
  0.2 ps optimistic. ``handoff-check-partition-lib`` holds them to 1% of the
  period and to at most 0.5 ps of optimism. A stronger or weaker driver than
  the budgeted one, or a long wire of the top's in front of the pin, brings
  part of the error back.
* ``make flat-timing`` compares the views with flat timing through every pin
  of every copy, under the drivers and loads that the top really gives them,
  and holds them to 0.6 ps of optimism and 8.9 ps either way. On the layouts
  of release 1.1 it failed at 29 pins, six data inputs in most copies, whose
  first cell stood 32 to 46 um from the pin inside the partition: they read
  up to 10.2 ps of hold (``u_partition_2/img_levels[474]``) and 11.9 ps of
  setup optimistic at SS. The partition's layout now keeps each input's
  buffer locked within 6.5 um of its pin (the longest input wire 0.65 fF), and
  the top gives each partition output one buffer of its own within 5 um of
  the pin, on a net that repair may not buffer, since the view lumps the top's
  wire on an output at the partition's driver. On the current layouts the
  views read at most 0.38 ps more slack than flat timing through any pin and
  differ from it by at most 0.45 ps. A top that reuses the views must keep both
  rules: a first cell beside every output pin, and no change inside the
  partition. The record *Partition views against flat timing* gives the
  figures and the ten attempts.
* The kit has one set of extraction rules, so every corner reads the same
  parasitics.
