Top sign-off fixes
==================

The top was taken again from its floorplan to a routed layout with the
partition views of layout 74c6158, to close three misses of the top's sign-off
run on layout 8e1cb29. These were the undriven port buffers of the top's own
scan inputs, an SLVT share of 32.1% against 28%, and setup at SS on the core
reset into the register ring. You remake the layout with ``make top-final``.
The netlist is the one of the last synthesis, as in the top closure run.

Scan ports
----------

The layout itself was right. Each port of ``scan_in[128:135]`` met its buffer,
and the buffer drove the chain head. The stitch had moved the port to a new
net, though, and left the chain net with the port's name. A netlist names a
port's net after the port, so the netlist that sign-off writes from the DEF
joined the port straight to the chain head and to the buffer's output, and left
the buffer's input and two repair buffers on a net that nothing drove. The port
now keeps its own net, and the buffer's chain side gets a new one. The stitch
fails on any chain port whose net is not its own or meets anything but its
buffer. Sign-off's undriven and drivers items pass, and the top's scan shift
check traces and flushes all 136 chains through the port buffers.

SLVT share
----------

Setup repair now works with SLVT barred first, and takes SLVT only for the ends
that still miss without it. Design and hold repair never take it. The share is
printed with the area at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
   * - Placement, repaired
     - 30,443
     - 22.5%
   * - Tree, repaired
     - 37,657
     - 27.3%
   * - Global route, repaired
     - 37,774
     - 18.5%
   * - Final
     - 37,875
     - 18.5% (``make targets`` passes)

Core reset into the register ring
---------------------------------

The worst path runs from ``u_reset_control.u_core_sync.stage_second`` in the
north band to ``u_register_ring.u_registers.enable[7]`` in the south band.
Against the flow's report of the same path, sign-off's data path was 71.5 ps
longer, its launch clock 31.5 ps later and its capture clock 21.2 ps later,
with equal derates, uncertainty and setup time. With sign-off's parasitics
read into the flow's own session and constraints, the flow timed the path at
-84.3 ps instead of -1.4 ps, so the parasitics make the whole difference.

Sign-off's parasitics are OpenROAD's extraction of the DEF, equal to it byte
for byte but for the date. The router's extraction cuts a long straight wire
into pieces of about 50 ohms and spreads the wire's coupling along them.
OpenROAD's keeps one resistor for each straight wire and puts its coupling at
one end. A 116 um M7 hop of the reset, one resistor of 1,457 ohms there, read
20 ps slower than in the flow, and the reset passes ten repeaters down the
spine. The flow now times its final layout on OpenROAD's extraction of the
final DEF. A stage after detailed routing times the routed layout the same way,
repairs setup and hold on it, and routes again the nets that the repair
touched.

The path also started late. Its synchronizer shared a clock leaf with port
registers of the north band, and the leaf padding that brings the port
registers to their mean put six buffers ahead of it, so that the reset left
the north band 61 ps after the ring's registers were clocked. Synchronizer
stages now stay ahead of the pad. That alone took the reset path in sign-off
from -84.0 ps to +7.3 ps. No RTL change was needed.

Five hold buffers of up to 154 ps sit on the worst reset paths, after the gate
where the reset meets the ring's own feedback. The ring's port registers are
padded late against their neighbours, and hold repair puts its buffers on the
shared input. They stay, since the reset now meets with them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - SS setup TNS (ns)
     - Hold WNS (ps)
     - Router markers
   * - Placement, repaired
     - 16.5
     - 0
     - 12.2
     -
   * - Tree, repaired
     - 2.6
     - 0
     - 6.3 (FF)
     -
   * - Global route, repaired
     - 10.2
     - 0
     - 5.1 (FF)
     -
   * - Detailed route, OpenROAD's extraction
     - -68.3
     - -1.14
     - -0.4 (FF)
     - 1,752
   * - Sign-off on that layout
     - -67.7
     - -1.13
     - -2.0 (FF)
     - 1,752
   * - Route repair, OpenROAD's extraction
     - 3.2
     - 0
     - 5.3 (FF)
     - 2,780
   * - Sign-off on the repaired layout
     - 2.9
     - 0
     - 5.3 (FF)
     - 2,780

Before the route repair, 65 endpoints missed in sign-off. They were the buses
between the north band and the southern partitions, which suffer from the same
extraction, and no longer the reset. One repair round changed 443 cells,
among them 101 new hold buffers, and routed 546 nets again. A cell that the
repair swaps only to another threshold voltage keeps its wires, since the
three flavors share outline and pins; routing those nets again as well had
taken 668 nets and left 2,804 markers. On the repaired layout the worst core
reset path has +20.8 ps in sign-off, and the flow's final figure is within
0.3 ps of sign-off's.

The between-layout sign-off run (slack, electrical, clocks and structure) on the
repaired layout passes electrical, clocks and structure, and every setup and
hold item of slack. The partition view's minimum period still fails at every
partition clock pin by 20.5 ps, from the partition's own setup miss.

On the partition's new views
----------------------------

The same flow ran once more on the partition's next views, whose abstract
opens M6 around its own M6 pins. The placed top took 26.3% SLVT, the global
route 14.1% and the final layout 12.8%. Global routing repaired to -5.9 ps at
SS with an overflow of one track. Detailed routing left 3,809 markers, against
1,752 on the old views, and most of them are now M6 spacing at the partitions'
pin edges. OpenROAD's extraction read the routed layout at -105.7 ps. The
route repair needed two rounds, the second of which changed 3,974 cells, and
reached +1.0 ps at SS with hold at +9.6 ps at FF, 42,372 cells and 3,856
markers.

Sign-off passed structure, electrical, clocks and every slack item on that
layout.
Setup at SS read +11.4 ps, 10 ps above the flow on the same input port path,
and hold +9.7 ps at FF. The partition view's minimum period now passes too, so
its pending row must go once those views are committed. The worst core reset
path has +19.9 ps.

What is left
------------

The repair round left 2,780 router markers, against 1,752 after the first
detailed route. A time limit of 300 s for the repair's route changed nothing,
since the router stops once its count no longer falls. Nearly all lie on M6 and V6 at the partitions' pin edges,
where the partition abstract closes M6 around its own M6 pins, and the nets
that the repair routed again reach more of those pins. The reset's margin of
21 ps in sign-off is small for a wire of about 900 um. If a later layout loses
it, a register stage or a second synchronizer beside the ring is the next step,
and that changes the RTL.
