Partition views against flat timing
===================================

The top signs off on the partition's timing views, one Liberty file a corner.
The hand-off check compares each view with the routed partition under the
port constraints' own driver, ``BUFx4_ASAP7_75t_L``. This record compares
the views with flat timing of the whole design instead, pin by pin, under the
drivers and wires that the top really gives each pin, and follows the one
fault that the comparison found to its cause in the partition's layout.

The comparison
--------------

``make flat-timing`` now runs a second session for each mode and corner
(``checks/view_pins.tcl``): the top's final netlist and parasitics with the
partition's view of that corner, read one corner alone. Both sessions then
record the worst setup and hold slack through each pin of each copy, 5,552
pins in all (8 copies of 694, the clock pins aside), and
``checks/view_pins.py`` compares them. Through every pin the views may read
at most 0.6 ps more slack than the flat design, and may differ from it by at
most 8.9 ps, 1% of the period, either way. A pin timed in one session alone,
a pin missing from one list or a line that is not understood fails the
comparison.

Before recording, both sessions take the input and output delays off the
top's own ports (``checks/port_budgets.tcl``) and fail if the written
constraints still hold one. The flat design counts these budgets from the
register nearest the mean arrival of every register, the partitions'
included, while the top on its views counts them from the top's registers
alone. With the budgets left on, the first comparison on the layouts of
release 1.1 read the scan ports in shift mode up to 51 ps apart
(``u_partition_7/scan_out[5]``, hold at SS): its flat path was measured
against a register in ``u_partition_4`` clocked 38 ps later than the top
register that the top session took. That is the reference register, not the
view. Paths under a path delay, such as the reset's, stay in both sessions.

The fault on the layouts of release 1.1
---------------------------------------

Partition 250a8a3 and top dbdd4cb, the layouts of release 1.1, ``make
flat-timing`` with the comparison at 5ee7444. Flat timing itself passed as
before; the comparison failed in all four sessions, with 34, 29, 34 and 29
checks past the limits (func SS, func FF, shift SS, shift FF) at 29 pins, so
``make flat-timing`` and with it ``make signoff`` now fail on these layouts.
The least flat slack at a failing pin is 13.2 ps (setup at SS,
``u_partition_7/img_levels[388]``, read 5.8 ps higher on the views); flat
timing itself holds every one of these paths. The same figures came from the
scratch copy of the scripts before their commit.

.. list-table::
   :header-rows: 1

   * - Session
     - Inputs, hold
     - Inputs, setup
     - Outputs, hold
     - Outputs, setup
   * - func SS
     - +10.20 ps, ``u_partition_2/img_levels[474]``
     - +11.90 ps, ``u_partition_6/img_levels[474]``
     - +0.56 ps
     - -0.34 ps
   * - func FF
     - +7.42 ps, ``u_partition_2/img_levels[474]``
     - +6.71 ps, ``u_partition_6/img_levels[474]``
     - +0.28 ps
     - -0.14 ps
   * - shift SS
     - +10.20 ps
     - +11.90 ps
     - +0.56 ps
     - -0.34 ps
   * - shift FF
     - +7.42 ps
     - +6.71 ps
     - +0.28 ps
     - -0.14 ps

The figures are the views' slack less the flat slack at the most optimistic
pin. Of the 4,888 input pins, 99% agreed within 0.2 ps. The failing pins are
six inputs, ``img_levels[388]``, ``[391]``, ``[457]``, ``[471]``, ``[474]``
and ``[475]``, in most copies, in either direction: a copy whose top driver
is stronger than the budgeted ``BUFx4`` reads setup optimistic, one whose
driver is weaker reads hold optimistic (``u_partition_2/img_levels[474]`` is
driven by a ``BUFx5`` through the top's own wire,
``u_partition_0/img_levels[391]`` by a ``BUFx3``).

The cause is in the partition. Sixteen inputs reached their first cell 30 to
118 um from the pin, with up to 24 fF of wire between:

* six data inputs a lone buffer of the repair in global placement
  (``rebuffer6158`` to ``rebuffer6161``, ``rebuffer4971``, ``rebuffer4978``),
  32 to 46 um from the pin, ahead of the three image slots' registers 85 um
  away, and
* the scan inputs a buffer of the repair after the scan stitch
  (``load_slew*``), up to 118 um away.

Every other input had its first cell within 3 um and under 0.5 fF of wire. A
Liberty pin can hold that wire only as a lumped load, and a driver timed into
the lumped load is slower than on the resistive wire by an amount that
depends on the driver. The views' correction for the budgeted driver
(*Hold buffer recovery*, partition timing views) is exact for that driver
alone.

Attempts
--------

Each ran the partition in a scratch clone at the flow's own thread counts.
The fourth is commit 2224fcf and the seventh 35c426c on the branch
``views-at-pins``; the others were scratch edits between them.

1. Every port net marked don't-touch at detailed placement. Stopped at
   global route: setup TNS after repair -25.8 ns against -2.9 ns, and hold at
   FF -27.5 ps where the flow had +9.7 ps. The far buffers were already there
   before detailed placement, so the mark could not have moved them.
2. The layout tool's setting that keeps port buffers. The full layout ran
   (setup +10.1 ps, hold +7.6 ps in the flow), but the sixteen far inputs
   stayed where they were: the setting keeps a lone buffer but does not
   bring it to the pin. It cost 821 cells and 285 hold buffers, and was
   dropped.
3. Each input's lone buffer moved beside its pin at detailed placement, and
   every input's buffer marked don't-touch. The pins were clean after
   placement (every input's net within 2.5 um), but repair behind the tree
   dragged 16 buffers away again, up to 107 um, and rebuffered scan inputs
   from the pin.
4. As the third, with each input's buffer also locked in place. Every
   input's net stayed within 3.1 um of its pin to the end, the flow closed
   (+7.9 ps, +7.4 ps), the top closed on it, and the comparison passed in all
   four sessions (at most +0.42 ps). Sign-off of the partition failed on IR
   drop: VDD 0.658% and VSS 0.780% against 0.5%. The worst drops, 5.5 and
   4.0 mV, lay under two clock-tree ``BUFx12f`` buffers at the west end of
   rows beside the bank column, 4.6 um along the rows' thin M1 and M2 rails
   from the nearest M5 strap. Release 1.1's worst drop (3.49 mV on VSS,
   0.498%) also lay under such a buffer: the partition's IR share had no
   margin, and a new placement of the tree crossed it.
5. As the fourth, with every clock-tree buffer that stands farther than half
   the strap pitch (2.7 um) from either supply's nearest strap in its row
   moved over the straps (24 moved), and input buffers started as
   ``BUFx2_ASAP7_75t_R`` rather than the default ``BUFx3`` in SLVT. Setup
   ended at -8.4 ps at SS on the reset's paths to the clock gates' enables:
   the reset's buffer, which release 1.1's repair had sized to ``BUFx12f``,
   could not be resized under the don't-touch mark.
6. As the fifth, with the input buffers locked but not marked, so that repair
   may size them. The flow closed (+7.0 ps, +7.6 ps), the top closed on it
   (+0.7 ps, +8.2 ps in its own extraction), and the comparison passed (at
   most +0.54 ps). Sign-off of the partition failed again: the IR drop
   under the clock buffers was gone, but VSS read 0.548% under an input
   buffer at the pin edge (3.84 mV at ``input6402``), where the rows end 4 um
   past the last M5 straps; and the repair on the routed layout had left 33
   router markers (14 shorts in sign-off's trace), since its second round
   ended with markers and its third, meeting timing, routed nothing.
7. As the sixth, with each input buffer moved over the M5 straps nearest its
   pin (the reach grows to 6 um), and the routed repair routing again until
   no marker is left, failing the flow if any remain. Its repair rounds also
   no longer release the input buffers' lock.

State
-----

The fourth and seventh attempts are on the branch ``views-at-pins`` (the
seventh is 35c426c, with ``flow/partition/port_buffers.tcl`` and
``flow/partition/clock_straps.tcl``). The partition of the seventh closed
routing, LVS and the flow's checks, with every input's net within 6 um of its
pin; its sign-off run with ``--record`` failed on one setup end at SS,
-1.8 ps, from ``rst`` to ``u_queue_update.u_stage9_gate.u_cell/ENA``: the
routed repair ran its last round at -4.1 ps in its own extraction and
stopped at its round limit, its last three rounds at the same -4.1 ps, on a path
that starts at the reset's locked buffer. The reset's budget counts from
the registers' mean clock arrival, which rose from 243.7 to 257.0 ps at SS
against release 1.1, while the clock gates that it enables are clocked about
96 ps after the root; the 13 ps that the tree's mean moved is the miss and
more. Every other
check passed: hold +7.1 ps, IR drop 0.450% (against 0.5%, release 1.1 had
0.498%), 31.12 mW, routing and LVS clean (27 checks pass). The top was not
built on it.

Main keeps the flow and layouts of release 1.1 until a partition on the
branch passes sign-off and the top is rebuilt on it. What remains: close the
reset's path (find what raised the tree's mean arrival by 13 ps, the
clock buffers moved over the straps being the first suspect, since the routed
repair stalls on the path), run both levels
with ``--record``, and a clean ``make signoff``.
