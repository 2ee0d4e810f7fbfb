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
The fourth is commit 2224fcf, the seventh 35c426c and the eighth 8fc8d9d on
the branch ``views-at-pins``; the others were scratch edits between them.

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

8. As the seventh, with the reset's pin at the middle of the image pins'
   stretch of the edge instead of its north end, where the pin placer had
   put it (commit 8fc8d9d on the branch). The analysis that led to it is
   below. The reset's paths to the clock gates closed with room: the worst,
   to ``u_event_packer.u_output_gate``, read +49.1 ps at SS on the routed
   layout, against -4.1 ps in the seventh. But detailed routing stopped with
   51 markers after 1,062 s (the seventh: none after 253 s), and the routed
   repair, which met slew and reached -5.7 ps of setup, ended with 77, so the
   flow stopped at its marker check. Every marker lay at the south store's
   north-east corner, at (70 to 77, 47 to 49) um and along the event FIFO's
   pin edge above it. That corner holds about 30% of the global route's
   overflow in release 1.1's layout too (4,784 of 15,480 tracks in the
   window from (62, 42) to (92, 60) um, against 6,008 of 20,171 here), with
   a cell density of only 20%: it is wires, not cells, that crowd it. The
   routes of release 1.1 and the seventh attempt closed there; this
   placement did not.

9. As the eighth, but with every other port where the seventh attempt had
   it: the ports are spread as before, and the reset's pin is then moved
   alone to the middle of the image pins' stretch, on an M4 track between
   two of them (commit 4e16e59 on the branch). The eighth had spread the
   reset with the image ports, which shifted every port of two stretches;
   its global route carried 18,742 tracks of overflow against 15,216 for the
   seventh, and 16,046 for this one. Detailed routing ended with no marker
   (998 s), the routed repair met its target in its first round, and the
   flow closed at +10.0 ps of setup at SS and +9.2 ps of hold at FF, with
   48,925 cells. The routed repair had put a hold buffer between
   ``img_side``'s pin and its locked buffer, 6.1 um from the pin, so an
   input's net may now reach 6.5 um (``port_net_limit``); the buffers still
   start over the straps within 6 um. Its results are under *The ninth
   attempt* below.

10. The ninth attempt's partition unchanged, and at the top one buffer
    (``BUFx4_ASAP7_75t_L``, which repair may size) beside each partition
    output pin, just past the partition's halo, placed after global
    placement (commit 4c7ce83 on the branch). The net between the pin and
    the buffer is marked don't-touch, so that repair can neither buffer it
    nor remove the buffer; before each legalization a buffer that repair
    moved farther than 5 um is put back beside its pin, and the CTS, global
    route and final stages fail if one stands farther. 528 outputs were
    buffered; repair moved 75 of them, and all stood within 5 um at the
    end. ``make top-output-buffers-broken`` moves one 10 um off its pin and
    sees the check refuse it by name. Its results are under *The tenth
    attempt* below.

Analysis of the seventh attempt's miss
--------------------------------------

The seventh attempt was rebuilt on a new machine from commit 35c426c and
gave the same figures (flow setup -4.1 ps at SS, mean insertion 257.0 ps).
The reset's path at SS, against release 1.1's layout rebuilt beside it:

.. list-table::
   :header-rows: 1

   * - Part of the check
     - Release 1.1
     - Seventh attempt
   * - reference register's late clock arrival (the budget's start)
     - 264.0 ps
     - 278.5 ps
   * - clock gate's clock arrival
     - 92.0 ps
     - 95.5 ps
   * - reset's data path, pin to ``ENA``
     - 140.1 ps
     - 141.8 ps
   * - enable setup of the ``ICGx1`` gate
     - 30.9 ps (falling)
     - 38.8 ps (rising)
   * - slack
     - +16.8 ps
     - -4.1 ps

The reference register is the one that ``at_mean_arrival`` takes, nearest
the registers' mean at both corners, and the budget counts from its late
arrival. Of the 20.9 ps lost, the reference register's later arrival takes
14.5 ps, and the enable's last gate, which now makes the enable's late edge
a rising one, 7.9 ps of longer setup; the gate's later clock gives 3.5 ps
back, and the data path costs 1.7 ps more. The clock buffers moved over the straps
are not the cause: stage 9 of the seventh attempt run with no buffer moved
built a tree of 251.2 ps mean insertion at SS, against 251.6 ps with the
moves and 243.3 ps in release 1.1; the tree differs with the placement
around the locked input buffers. The routed repair could not mend the path
in either form tried on the seventh's routed layout: with cell moves allowed
it ended at the same -4.1 ps, and limited to few cells at a time at -4.3 ps.

The reset's pin stood at the north end of the edge, (111, 214) um, and its
path to ``u_queue_update.u_stage9_gate`` at (67, 69) ran about 190 um through
four inverters. The 30 clock gates stand from 38 to 191 um up the partition,
so a pin at the middle of the edge halves the longest way, which the eighth
attempt took.

The ninth attempt
-----------------

Partition 4e16e59 on the branch, and the top built on its views in the same
checkout; every figure below is from that checkout. The sign-off records
are commits e715a0a (partition) and 0a758f9 (top) on the branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Ninth attempt
   * - partition sign-off, ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - partition setup at SS, hold
     - +11.9 ps, +8.5 ps
     - +23.3 ps, +9.6 ps
   * - partition power at the workload
     - 31.14 mW
     - 31.17 mW
   * - partition IR drop (sign-off), VDD and VSS
     - 0.44%, 0.50%
     - 0.33%, 0.37% (0.37% and 0.33% in the first version of this table,
       the rails swapped)
   * - partition cells, hold buffers (scan links)
     - 48,050, 4,032 (10)
     - 48,925, 3,779 (8)
   * - top sign-off, ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top setup at SS, hold
     - +14.8 ps, +9.3 ps
     - +11.0 ps, +7.1 ps
   * - top power at the workload
     - 274.64 mW
     - 271.36 mW
   * - top IR drop (sign-off), VDD and VSS
     - 1.04%, 1.00%
     - 0.95%, 0.91%
   * - top hold buffers (scan links)
     - 4,944 (103)
     - 4,496 (108)
   * - ``make ir-peak``, sums at 1.25 times the workload
     - 2.066%, 2.057%
     - 1.730%, 1.764%
   * - ``make handoff``, ``make targets``
     - PASS, PASS
     - PASS, PASS
   * - ``make flat-timing``: flat timing
     - PASS
     - PASS (func SS +9.7 ps setup, FF +7.1 ps hold)
   * - ``make flat-timing``: views against flat
     - FAIL at 29 pins, up to +10.20 ps
     - FAIL at one pin, +0.70 ps

Every input now agrees with flat timing: the most optimistic input reads
+0.37 ps (setup at SS, ``u_partition_6/img_levels[346]``), against up to
+11.90 ps on release 1.1. The one failure is an output:
``u_partition_6/evt_data[23]`` reads its hold at SS 0.70 ps more
optimistically on the views (273.3 ps against 272.6 ps flat), in func and
shift alike, against the comparison's 0.6 ps. Its flat hold slack is
272.6 ps. The top's first cell on that net, ``rebuffer3403``, stands 54 um
from the partition's pin, and the view's output driver takes the top's
wire as a lumped load, which is slower on the early edge than the resistive
wire. The allowance of 0.1 ps beyond the hand-off check's 0.5 ps was set
for short top wires at the outputs, and release 1.1 read +0.56 ps there.
The fix is the outputs' mirror of the inputs': the top's first cell beside
each partition output pin. It was not tried in this session.

Not run on the ninth attempt's layouts: ``make scan-shift-partition``,
``make scan-shift-top``, ``make xcheck``, ``make clock-levels``, ``make
top-grid-ir``, the release runs (``--release``) and a clean ``make
signoff``.

The tenth attempt
-----------------

The ninth attempt's partition (4e16e59, record e715a0a), and the top of
4c7ce83 built on its views, with one buffer beside each partition output pin.
The top's sign-off record is dacd5e5 on the branch; every figure below is
from that checkout (``make top-final``, ``make flat-timing``, the sign-off
run and the own checks), merged to main as d14df80.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth attempt
     - Tenth attempt
   * - top flow, setup at SS and hold at FF (the flow's final extraction)
     - +9.7 ps, +7.1 ps
     - +3.3 ps, +8.2 ps
   * - top sign-off, ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top setup at SS, hold
     - +11.0 ps, +7.1 ps
     - +3.5 ps, +6.6 ps
   * - top power at the workload
     - 271.36 mW
     - 270.80 mW
   * - top IR drop (sign-off), VDD and VSS
     - 0.95%, 0.91%
     - 0.98%, 0.92%
   * - top cells (the flow's final count), cell area (sign-off)
     - 35,680, 4,673.6 um2
     - 35,949, 4,647.9 um2
   * - top hold buffers (scan links), flip-flop ``D`` class
     - 4,496 (108), 3,688
     - 3,537 (118), 2,569
   * - ``make ir-peak``, sums at 1.25 times the workload
     - 1.730%, 1.764%
     - 1.754%, 1.832%
   * - ``make flat-timing``: flat timing
     - PASS (func SS +9.7 ps setup, FF +7.1 ps hold)
     - PASS (func SS +3.0 ps setup, FF +6.7 ps hold)
   * - ``make flat-timing``: views against flat
     - FAIL at one pin, +0.70 ps
     - PASS, at most +0.34 ps, at most 0.62 ps apart
   * - outputs, most optimistic hold (SS, FF)
     - +0.70 ps, +0.51 ps
     - +0.02 ps, +0.04 ps

Every pin now passes in all four sessions. The most optimistic check is an
input's setup, ``u_partition_7/img_levels[346]``, +0.34 ps at SS and
+0.29 ps at FF; the largest difference either way is ``u_partition_3/
evt_valid``'s setup at SS, 0.62 ps pessimistic. The output buffers cost the
top setup: the buffer at the pin drives the whole spine wire that repair had
split from 54 um out, global route read -39.7 ps against -37.3 ps before
repair on the routes, and the routed repair closed at +3.3 ps against +9.7 ps.
Flat timing keeps +3.0 ps at SS, into the partitions and between registers.
The same buffers delay the partition-to-register paths at FF, and the top's
hold buffers at flip-flop ``D`` pins fell from 3,688 to 2,569.

Also run on these layouts, each passing: ``make scan-shift-partition``,
``make scan-shift-top``, ``make xcheck``, ``make clock-levels``, ``make
top-grid-ir`` (grid alone 1.276% and 1.478% against 1.9%), ``make handoff``
(the partition's views at most 0.23 ps more optimistic than the routed
partition, the top's model at most 0.69 ps), ``make targets`` and ``make
ir-peak``. ``make top-output-buffers-broken`` sees the final check refuse a
buffer moved 10 um off its pin. CI passed on the branch head d5fc8a3 in
12 min 32 s.

The first top sign-off run with ``--record`` in this checkout failed its
``levels`` check: the partition's own run stood in a folder of another name,
not under ``build/signoff``, so the top counted no partition copy's power and
wrote 21.43 mW. Its record was discarded, the partition's run was copied
under ``build/signoff/book_partition`` (``--only levels`` then passed), and
the whole run was repeated; that run is the record above.

State
-----

The ten attempts are on the branch ``views-at-pins`` (35c426c the seventh,
8fc8d9d the eighth, 4e16e59 the ninth and 4c7ce83 the tenth, the last two
with their sign-off records after them), and the tenth is merged to main as d14df80. On
main the views comparison passes through every pin, both levels pass
sign-off with ``--record``, and every own check passes. One clean ``make
signoff`` of d14df80 passed all 14 steps, both levels under the release bars;
*Release sign-off runs* gives its lines.
