Event reconstructor power grid
==============================

The event reconstructor is fed from VDD and VSS bumps on a 50 um array over the
whole die, 48 of VDD and 47 of VSS, in a checkerboard that starts 25 um from
the lower-left corner. The top carries the current from the bumps down a full
M8 and M9 mesh and M7 straps to the M6 supply pins of the eight partition
copies and to the rails of its own rows. Each partition spreads it from its M6
pins over M6 and M5 straps to the rails of its rows and to the supply bars of
its SRAMs. This document records the grid of both levels as signed off (top
01ea492, partition c8561c9), the routing tracks that each layer gives up, and
the drop that the choices buy.

The supply is 0.70 V at the typical corner. The static drop may take 3% of it
on each rail at 1.25 times peak power, which is 21.0 mV. At the workload's
power the partition's share is 0.5%, from its M6 pins to its cells, and the
top's 1.9%, from the bumps to the partition pins, so 0.625% and 2.375% at 1.25
times.

Partition
---------

Each layer alternates VDD and VSS straps. The M6 straps run the full width
of the partition and are its supply pins, 41 shapes on each rail. The M5
straps over the logic stop at the SRAMs, which have denser M5 straps of their
own.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 20 38

   * - Layer
     - Direction
     - Strap width (um)
     - Pitch of a VDD and VSS pair (um)
     - Tracks lost
   * - M1
     - horizontal rails
     - 0.018
     - 0.54, a rail on every row edge
     - none counted, since M1 is not routed; the rails cover 4.4% of the die
   * - M2
     - horizontal rails
     - 0.018
     - 0.54, over the M1 rails
     - 1 of 7 in each row (14.3%), 9.4% of the layer, as no rows run over the
       SRAMs
   * - M5 over the logic
     - vertical
     - 0.12, 0.072 apart
     - 5.4
     - 10 of every 112 tracks where the straps run, 7.7% of the track length
       outside the SRAMs
   * - M5 over the SRAMs
     - vertical
     - 0.12, 0.072 apart
     - 1.08
     - 10 of every 22 tracks, 42.2% of the track length over the SRAMs; 17.2%
       of the whole layer with the straps over the logic
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - two pairs in each 10.88
     - 15.1% (about 26 of every 170 tracks)

M6 also holds one band of 57 tracks in every 10.88 um free for the top's buses,
a third of the layer. The bands lie between the two strap pairs and stop 3 um
short of the spine edge, so they take 31.5% of the layer's track length and the
partition keeps 53% of M6 for its own wires. The abstract carries the bands as
obstructions.

The rails reach M5 through stacked vias at each crossing of a rail and an M5
strap, and M5 reaches M6 at each crossing. The SRAMs' supply bars on M4 join
their own M5 straps, 1.08 um apart, which join M6.

Top
---

The top's own rows, in the north and south bands, the spine and the channels,
repeat the partition's rails and its M5 straps and one of its M6 pairs, so that
the top's cells see the same grid. Over the partitions the top draws only M7,
M8 and M9. M8 and M9 carry no signals: the top routes on M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 20 38

   * - Layer
     - Direction
     - Strap width (um)
     - Pitch of a VDD and VSS pair (um)
     - Tracks lost
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
     - M2 2.6% of the die's tracks, all in the top's rows
   * - M5
     - vertical
     - 0.12, 0.072 apart
     - 5.4
     - 1.9% of the die's tracks, in the top's rows
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 10.88
     - 1.4% of the die's tracks, in the top's rows
   * - M7
     - vertical
     - 0.288, VDD and VSS 0.96 apart
     - 7.68 (120 tracks)
     - 490 of 4,050 (12.1%)
   * - M8
     - horizontal
     - 2.0, 1.0 gaps
     - 6.0
     - all
   * - M9
     - vertical
     - 2.0, 1.0 gaps
     - 6.0
     - all

The M7 straps drop onto the partitions' M6 pins wherever they cross, with V6
cuts on a pitch of 0.34 by 0.08 um, since the default array breaks the V6
spacing rule. The cuts from M8 to M9 stand on a 0.114 um pitch, since the
default array breaks the wire check of the GDS.

A track counts as lost where a minimum-width wire on it would break the spacing
to a strap that runs along it, over the strap's length. The share is of the
layer's whole track length, so straps that cover part of the die count in
proportion. ``make grid-tracks`` counts every layer of both routed layouts.

Drop
----

Three kinds of run judge the grid. The grid-only run solves the top's grid
alone under a uniform load of 4 W/mm2 (0.867 W) on a die of 240 by 903.04 um.
The sign-off runs load each level with the workload's power, 31.35 mW in a
partition, of which 22.58 mW in its SRAMs, and 273.66 mW in the top with its
eight copies. ``make ir-peak`` takes the same loads times 1.25, solves both
levels, and adds their worst drops on each rail.

.. list-table::
   :header-rows: 1

   * - Run
     - Top VDD
     - Top VSS
     - Partition VDD
     - Partition VSS
     - Sum VDD
     - Sum VSS
     - Limit of the sum
   * - grid alone at 4 W/mm2 (4500ffd)
     - 1.28%
     - 1.48%
     -
     -
     -
     -
     -
   * - sign-off whole runs at the workload (01ea492, c8561c9)
     - 1.27%
     - 1.19%
     - 0.44%
     - 0.47%
     - 1.71%
     - 1.66%
     - 2.4%
   * - ``make ir-peak`` at 1.25 times the workload (01ea492, c8561c9)
     - 1.674%
     - 1.622%
     - 0.699%
     - 0.690%
     - 2.373% (16.61 mV)
     - 2.312% (16.18 mV)
     - 3% (21.0 mV)
   * - release runs at the workload (33a50de, c8561c9)
     - 1.32%
     - 1.26%
     - 0.44%
     - 0.47%
     - 1.77%
     - 1.74%
     - 2.4%
   * - ``make ir-peak`` at 1.25 times the workload (33a50de, c8561c9)
     - 1.739%
     - 1.708%
     - 0.699%
     - 0.690%
     - 2.438% (17.06 mV)
     - 2.398% (16.79 mV)
     - 3% (21.0 mV)

``make ir-peak`` solves with the router's IR solver, which reads more than
sign-off's on the same layouts and loads: 26% and 17% more on the partition's
rails and 5% and 9% more on the top's. Sign-off's figures times 1.25 give sums
of 2.14% on VDD and 2.08% on VSS on 01ea492, and 2.21% and 2.17% on the
released top of 33a50de, with each level inside its share. Each level's share
is judged on sign-off's figures, because the router's solver reads the
partition at 0.699% against its share of 0.625%. On the released layouts the
sum keeps 3.9 mV on VDD and 4.2 mV on VSS. On the layouts of 250a8a3, with
fewer hold buffers, sign-off reads the partition at 0.44% and 0.50% and the top
at 1.00% and 0.96% at the workload, and ``make ir-peak`` sums 2.019% and 1.996%
at 1.25 times.

On the released top the worst drop lies at the north edge of the north band,
beside the image steer's launch registers. On 01ea492 it lay in the middle of
the north band, 40 um north of the last row of bumps. The partition's lies at a clock buffer beside the north
queue store on VDD and at the port buffers of the east edge on VSS. The maps
show each rail at 1.25 times the workload's power on the layouts of 250a8a3,
where the top's worst drop lies at the same place and the partition's lies on
both rails at the clock buffer beside the north queue store. The solver reports one pin of
a rail for a partition copy or an SRAM, so each is drawn whole at that value.

.. list-table::

   * - .. image:: images/ir_peak_top_vdd.png
          :width: 140
     - .. image:: images/ir_peak_top_vss.png
          :width: 140
     - .. image:: images/ir_peak_partition_vdd.png
          :width: 150
     - .. image:: images/ir_peak_partition_vss.png
          :width: 150

What each choice buys
---------------------

Only the choices below were tried in a run. The others stand as first drawn.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Choice
     - Tracks
     - Drop with it
     - Drop without it
   * - M7 pair every 7.68 um, 0.288 um straps (grid alone)
     - 11.6% of M7
     - 1.28% VDD, 1.48% VSS
     - 10.24 um: 1.50%, 1.61% (9.0%); 20.48 um: 2.60%, 2.38% (4.5%)
   * - M7 at 5.12 um instead (grid alone)
     - 17.5% of M7
     - 1.07%, 1.38%
     - 7.68 um as kept: 1.28%, 1.48%
   * - wider M7, 0.544 um at 10.24 um (grid alone)
     - 14.1% of M7
     - 1.30%, 1.53%
     - 0.288 um at 10.24 um: 1.50%, 1.61%
   * - bar vias from M6 to M7 (grid alone)
     - none
     - as kept
     - square 3 by 3 arrays: 0.06 points more
   * - SRAM M5 straps every 1.08 um (partition, sign-off)
     - 42.2% of M5 over the SRAMs
     - 0.74%, 0.78% (29a4d02)
     - two pairs a regfile, 4.32 um apart: 2.22%, 2.31% (3a38bba)
   * - second M6 pair in each 10.88 um (partition, sign-off)
     - about 13 more of every 170 M6 tracks
     - 0.44%, 0.47% (74c6158)
     - 0.74%, 0.78% (29a4d02)

The two partition runs without the second M6 pair came before the SRAM views
lost their power groups, and the whole run of 3a38bba counted 72.7 mW in the
SRAMs against 22.58 mW since. Their drops therefore include a larger load, and
the step from 0.78% to 0.47% is not the M6 pair's alone. The 7.68 um M7 pitch
was kept because 10.24 um left only 0.13 points on VSS at sign-off's
resistance, and 5.12 um bought 0.1 to 0.2 points for another 6% of M7. The
grid-only figures take the extraction rules' resistance for M8 and M9; at
sign-off's 0.01 kohm/um the kept grid reads 1.38% and 1.63%.

Running the checks
------------------

You run every check from the repository's root. Each reads the routed layouts
and sign-off's last whole runs under ``build/``, and ``POWER_TOP_DEF``,
``POWER_PARTITION_DEF``, ``POWER_PARTITION_LEF``, ``IR_PEAK_TOP_SIGNOFF`` and
``IR_PEAK_PARTITION_SIGNOFF`` point them at copies.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ir-peak``
     - both levels at 1.25 times the workload's power, the drops per rail and
       level, their sums against 3%, and a map of each in ``build/ir_peak``;
       fails on a sum over the limit or an input it cannot read (35 s)
   * - ``make ir-peak-broken``
     - the same at five times the power and without the top's power table,
       both of which must fail
   * - ``make ir-peak-images``
     - draws the maps above again from the last run
   * - ``make grid-tracks``
     - the tracks lost on every layer of both levels
   * - ``make top-grid-ir``
     - the top's grid alone under a uniform load

What is not judged
------------------

Current density, the drop at other corners, and glitch power are not judged.
Every partition copy carries the power of the one copy that sign-off simulates,
since the top's bench feeds all eight alike. The sum takes the worst top drop
anywhere, which bounds the drop at the partition pins.
