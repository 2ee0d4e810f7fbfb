Views for chip integration
==========================

The chip takes the event reconstructor as one hardened block, and the block
takes eight copies of ``book_partition``. ``make handoff`` collects or writes
every view that the chip needs into ``build/handoff/``, one folder for each
level, and then reads each view back with the tool that will use it. Nothing
in the folder is committed. You can rebuild it from the committed scripts and
the routed layouts of both flows alone.

``make handoff-broken`` writes a broken copy of each view into
``build/handoff/broken/`` and passes only when every check refuses its copy
with the expected finding.

The inputs default to ``build/top`` and ``build/book_partition``. You can
point the run at another copy of the layouts with ``HANDOFF_TOP_RESULTS``,
``HANDOFF_PARTITION_RESULTS`` and ``HANDOFF_DIR``, for example while a level is
being rebuilt.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - View
     - File in ``build/handoff/event_reconstructor/``
     - Contents
     - Read back by
   * - layout
     - ``event_reconstructor.gds``
     - the routed top merged with the partition layout, as the top flow
       streams it
     - ``handoff-check-top-gds``
   * - abstract
     - ``event_reconstructor.lef``
     - signal pins on their edge and layer, M1 to M7 closed over the die, the
       M8 and M9 supply stripes as ``VDD`` and ``VSS`` pins, and one
       ``CLASS BUMP`` port for each supply bump
     - ``handoff-check-top-lef``, ``handoff-check-top-model``
   * - timing model
     - ``event_reconstructor_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the routed, extracted top in the functional mode, one corner a session,
       from constraints without the port drivers
     - ``handoff-check-top-model``
   * - netlist
     - ``event_reconstructor.v``
     - the final netlist without taps and fill
     - every check of the top
   * - parasitics
     - ``event_reconstructor_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the extraction of the final DEF; the kit has one set of extraction
       rules, so the three files hold the same extraction
     - ``handoff-check-top-spef``
   * - constraints
     - ``event_reconstructor_func.sdc``, ``_shift.sdc``
     - each mode of ``constraints/event_reconstructor/`` written as one file,
       every port budget with its reference register
     - ``handoff-check-top-sdc``

The supply bumps follow the plan of the IR check, a 50 um checkerboard of
20 um pads, and each bump port holds the pieces of its rail's M9 stripes under
the pad.

Partition
---------

The partition's views are copies of what the partition flow writes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - View
     - File in ``build/handoff/book_partition/``
     - Contents
     - Read back by
   * - layout
     - ``book_partition.gds``
     - the routed partition; the SRAMs stay empty cells
     - ``handoff-check-partition-gds``
   * - abstract
     - ``book_partition.lef``
     - signal pins on M4 and M6 at the east edge, the M6 supply pins and the
       open M6 bands of the top's buses
     - ``handoff-check-partition-lef``, ``handoff-check-partition-lib``
   * - timing views
     - ``book_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one corner a session, as the top flow reads them
     - ``handoff-check-partition-lef``, ``handoff-check-partition-lib``
   * - netlist
     - ``book_partition.v``
     - the final netlist
     - every check of the partition
   * - parasitics
     - ``book_partition_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the extraction of the routed partition at each corner
     - ``handoff-check-partition-spef``

Checks
------

Every check prints its progress and fails on any miss, a missing or empty
input included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it reads and requires
   * - ``*-gds``
     - KLayout reads the GDS. Its one top cell must place every master of the
       final DEF as often as the DEF does, the die outline must match the DEF's
       and bound the layout, and every pin must have a label. Only vias and
       the SRAMs may be cells without a DEF instance or without layout.
   * - ``*-lef``
     - Every port of the netlist must have a pin of the same direction, on the
       layer of the DEF's pin and over its place, at the die edge. The supply
       pins must lie on the supply layers alone, with bump ports at the top
       level only, and the layers below them must be closed over the die. For
       the partition, the view check of the partition flow also runs on the
       copies.
   * - ``handoff-check-top-model``
     - The top's own port timing is taken first, from the netlist and
       parasitics with the committed functional constraints. The abstract and
       the model are then read into a wrapper that holds the block as one
       cell, with the same port budgets, drivers and loads. Each port's setup
       and hold slack must agree with the top's own within 1% of the core
       clock period, 8.9 ps, at each corner.
   * - ``handoff-check-partition-lib``
     - The abstract and each corner's view are read into a wrapper, and their
       pins must agree with each other and with the netlist. As for the top,
       each port's setup and hold slack must agree with the routed
       partition's own within 8.9 ps at each corner, and no port may read
       more than 0.5 ps more optimistic than the partition.
       ``handoff-partition-lib-broken`` lowers one input's hold check at SS
       by 3 ps and expects a refusal.
   * - ``handoff-check-top-sdc``
     - Each mode file is read alone with the netlist and parasitics, each query
       matching something, and must give the setup and hold slack at SS, TT
       and FF and the count of timed ports that the committed mode gives with
       the same three corners loaded.
   * - ``*-spef``
     - Each file is read on the netlist, and every driver whose net reaches a
       load must have parasitics.

Note that the port budgets count from a reference register inside the block,
which the model does not hold. The wrapper therefore adds that register's
clock arrival to each input delay and takes it off each output delay, the late
arrival where the register launches and the early one where it captures.

The top's own figures for the comparison are taken without clock reconvergence
pessimism removal. With it, an output path gets credit for the clock path that
its launching register shares with the reference register, which a model
cannot know. The model is pessimistic by that credit, and the check prints the
largest credit at each corner.

Two kinds of port are not compared. A clock port's slack is that of the worst
path the clock times. The resets are bounded with ``set_max_delay
-ignore_clock_latency``, and the model carries that bound against its clock
pin, so it reads the resets' slack larger by the synchronizer's clock latency.
The check prints their figures.

The partition's views hold each input's wire as a load at the pin, and the
model writer takes the growth of the setup checks with the port slew from the
early timing. The views writer therefore corrects each input's checks from the
routed partition, as What rests on estimates in the integration notes
describes, and the remaining optimism is that of the clock pin's short wire
and of the tables' interpolation, at most 0.22 ps at SS. That holds for the budgeted
driver alone. ``make flat-timing`` compares the views with flat timing
through each pin of each copy under the top's own drivers and loads. On the
layouts of release 1.1 it found six inputs, at 29 pins of the copies, up to
10.2 ps optimistic. With each input's buffer locked at its pin and each
partition output driving one top buffer beside the pin, and the clock port
driving one buffer beside its pin, every pin now agrees within 0.38 ps of
optimism and 0.45 ps either way, as What rests on estimates in the
integration notes describes.
