Top on the frozen RTL with the partition pins on the tracks
===========================================================

The top of the event reconstructor was synthesized again from the frozen RTL
and taken to a streamed layout on the partition's final views. The run set
out to clear the 3,856 router markers that the last top layout left at the
partitions' M6 pins. You remake the layout with ``make top-final`` and the
picture with ``make top-image``. The partition's layout was not touched. Its
views were written again from its final database with
``make write-partition-views VIEW_SOURCE=build/book_partition/14_final.odb``,
which runs none of its layout stages.

Netlist
-------

The last top netlist was older than the RTL freeze, which takes the ring reset
into the core domain through a third synchronizer. Synthesis of the current
RTL gave 15,530 cells, 4,750 of them registers.

On that netlist the core reset into the register ring missed by 700 ps at SS
after global routing. Two groups of cells had fallen into the wrong band. The new
synchronizer of ``ring_rst_n`` in the core domain belongs to the reset control,
which is fenced into the north band, while its port and its readers lie in the
south band. The test bypass gates behind the core reset synchronizer took the
band of their drivers, and the vote of ``test_mode``, whose port lies under the
spine, sent them into the south band. The core reset then crossed the spine
three times. The new synchronizer now stands in the south band beside the ring
node, and the buffers of the static test ports vote for a gate's band only
where no other driver does. Placement then repaired setup to +11.5 ps.

Partition copies on the tracks
------------------------------

The partition's M4 and M6 pins lie on its own tracks, 12 nm past a multiple of
48 nm on M4 and 16 nm past a multiple of 64 nm on M6, and the top's tracks have
the same offsets from the die's corner. A copy is therefore on the top's
tracks only where its origin is a multiple of 192 nm in y. The south row stood
at 30.24 um, half an M6 pitch off, and two other rows a quarter pitch off.

The floorplan now reads each layer's track grid from the database and each pin
from the partition's abstract, and stacks the rows on the nearest origins that
put every pin on its track. Each column's edge is the one that brings the
top's M5 and M7 tracks nearest the middle of the pin stubs, the mirrored column
included. The floorplan fails on any copy with a pin off its track, and it
refused the old floorplan for six of the eight copies.

.. list-table::
   :header-rows: 1

   * - Copies
     - Origin before (um)
     - Origin now (um)
     - Channel above (um)
   * - u_partition_0 and 1
     - 3.024 and 144.688, 723.600
     - 3.028 and 144.688, 722.496
     -
   * - u_partition_2 and 3
     - 3.024 and 144.688, 492.480
     - 3.028 and 144.688, 491.712
     - 9.924
   * - u_partition_4 and 5
     - 3.024 and 144.688, 261.360
     - 3.028 and 144.688, 260.928
     - 9.924
   * - u_partition_6 and 7
     - 3.024 and 144.688, 30.240
     - 3.028 and 144.688, 30.144
     - 9.924

With the copies on the tracks, detailed routing on the same views left 3,713
markers, against 3,809 before. The M6 shorts fell from 1,053 to 35, but 3,474
M6 spacing markers remained, each between the top's wire on a pin and the
abstract's obstruction beside it.

Pin windows in the abstract
---------------------------

The abstract closes M6 over the partition but for a window around each M6
pin. Each window reached one track beyond the pin on either side, so the
closed obstruction stood 0.064 um from the top's wire on the pin. The router
counts an obstruction as wide metal, and M6 wants 0.072 um beside metal wider
than 0.032 um. Each window now reaches a track and a half either side. The
partition's own M6 shapes of other nets inside the windows stay exact
obstructions, as before. Detailed routing then left no marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - Hold WNS (ps)
     - Router markers
     - SLVT
   * - Placement, repaired
     - 11.5
     - 0
     - 12.1
     -
     - 18.2%
   * - Tree, repaired
     - 0.2
     - 0
     - 5.0 (FF)
     -
     - 28.4%
   * - Global route, repaired
     - -57.1
     - -5.35
     - 1.7 (FF)
     -
     - 31.5%
   * - Detailed route
     - -86.9
     - -3.84
     - 1.5 (FF)
     - 0
     -
   * - Route repair, two rounds
     - -4.0
     - -0.006
     - 9.3 (FF)
     - 0
     - 29.3%
   * - Sign-off
     - 2.9
     - 0
     - 8.4 (FF)
     - 0
     - 29.3%

The figures from detailed routing on are OpenROAD's extraction of the DEF.
The final layout has 40,749 cells and 5,114.0 um2 of cell area. The flow's two
missing ends start at the trade bus input ``trd_data[6]``. One is the enable of
the trade steer's launch clock gate, whose clock arrives 223 ps before the
port registers' mean, and the other a bit of its print count. Sign-off times
the layout with 2.9 ps to spare.

Sign-off
--------

The between-layout sign-off run (slack, electrical, clocks, structure and
routing) passes slack, electrical, clocks and structure. Routing finds no
marker, no open and no short, and fails only on its pending row, which no
longer names a miss and is removed with this record. Routing run again without
the row passes all six items. The worst setup slack is
+2.9 ps at SS and the worst hold slack +8.4 ps at FF, in both modes.

SLVT share
----------

The SLVT share is 29.3%, over the limit of 28%, and ``make targets`` fails on
it. Before detailed routing the SLVT pass of setup repair sizes every cell
together, most of them on paths that met, and took the share from 18.2% after
placement to 31.5% after global routing. A trial that cut that pass to a few
cells at a time, at the tree and at global routing, kept the share at 7.0%.
It left setup at SS at -24.1 ps (TNS -150.3 ps) after the route repair, against
-4.0 ps, so it was not kept. The margin at SS is 2.9 ps, so a share under the
limit needs timing that this layout lacks. A bound on the SLVT swaps of the
global route's repair, or the route repair's own SLVT pass taking over from
it, are the next steps.
