Static IR at 1.25 times peak power
==================================

The supply budget is 3% of 0.70 V per rail at 1.25 times peak power, shared by
the top and the partition. This run judges both signed-off layouts against it:
the top of 01ea492 with the partition of c8561c9. Peak is the bench's
``workload`` run, in which every partition is busy and every image shifts all
eight ranks. Every load of that run is scaled by 1.25 and each level is solved
on its own. The two worst drops of a rail are then added, which bounds the
drop that any cell sees.

The DEFs of both levels, the partition abstract, and sign-off's power tables
and reports of the last whole runs were copied to a snapshot folder (``SNAP``
below) before the top was rebuilt. The run was then made with the layout
variables pointed at that folder::

   make ir-peak POWER_TOP_DEF=SNAP/top/event_reconstructor.def \
      POWER_PARTITION_DEF=SNAP/partition/book_partition.def \
      POWER_PARTITION_LEF=SNAP/partition/book_partition.lef \
      IR_PEAK_TOP_SIGNOFF=SNAP/signoff_top IR_PEAK_PARTITION_SIGNOFF=SNAP/signoff_partition

The copied DEFs and abstract have the same SHA-256 sums that the top's
sign-off report lists as its inputs.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Input
     - Figure at the workload
     - Source
   * - top cells
     - 22.825 mW, 238,578 instances
     - each instance's power in the top's whole sign-off run (01ea492)
   * - each partition copy
     - 31.354 mW
     - power of the partition's whole sign-off run (c8561c9)
   * - partition cells
     - 8.777 mW, 334,903 instances
     - each instance's power in the partition's whole run
   * - partition SRAMs
     - 22.577 mW, 13 instances
     - the specified 22.5 mW (1.5 or 3 mW each, from the partition's limits)
       and 0.077 mW switched at their pins
   * - top sources
     - 770 VDD and 800 VSS points on M9, a 2 um square each
     - the bump points of the top's sign-off configuration (48 and 47 bumps)
   * - partition sources
     - 41 M6 pin shapes a rail
     - the partition's DEF
   * - wire and via resistance
     - the kit's values, M8 and M9 at 0.01 kohm/um
     - the platform's RC script and sign-off's value for M8 and M9
   * - supply
     - 0.70 V
     - the typical corner, as sign-off's ir check uses

No figure for each copy exists. Sign-off takes the partition's power from one
copy, ``u_partition_6``, in the top's bench, and counts every copy at it. The
top's activity in the same run shows every copy fed alike: each steer's launch
register toggles 2.53e8 times a second for images and 6.13e7 for prints, with
the same duty in all eight. The run loads each copy with that one figure, and
the partition level is solved once for all eight.

The loads add up to sign-off's totals within 0.1%, or the run stops: 342.075 mW
for the top and 39.193 mW for the partition at 1.25 times.

Results
-------

.. code-block:: text

   ir_peak: top VDD worst 11.72 mV, 1.674% of 0.70 V (share 2.375%) at clock_pad21470 (124.15, 964.71), 238586 pins
   ir_peak: top VSS worst 11.35 mV, 1.622% of 0.70 V (share 2.375%) at clock_pad21470 (124.15, 964.44), 238586 pins
   ir_peak: partition VDD worst 4.89 mV, 0.699% of 0.70 V (share 0.625%) at clkbuf_5_2__f_clk (45.85, 169.83), 334916 pins
   ir_peak: partition VSS worst 4.83 mV, 0.690% of 0.70 V (share 0.625%) at input6599 (109.73, 105.30), 334916 pins
   ir_peak: VDD sum 16.61 mV, 2.373% of 0.70 V at 1.25 times the workload's power, limit 3% (21.0 mV)
   ir_peak: VSS sum 16.18 mV, 2.312% of 0.70 V at 1.25 times the workload's power, limit 3% (21.0 mV)
   ir_peak: PASS

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Partition
     - Sum
     - Limit
     - Margin
   * - VDD
     - 11.72 mV (1.674%)
     - 4.89 mV (0.699%)
     - 16.61 mV (2.373%)
     - 21.0 mV (3%)
     - 4.39 mV
   * - VSS
     - 11.35 mV (1.622%)
     - 4.83 mV (0.690%)
     - 16.18 mV (2.312%)
     - 21.0 mV (3%)
     - 4.82 mV

Both rails meet the budget. The top's worst drop lies in the middle of the
north band, 40 um north of the last row of bumps (y = 925 um). The partition's
worst lies at a clock buffer beside the north queue store on VDD and at the
port buffers of the east edge on VSS.

The partition reads over its own share of 0.625% in this solver. The router's
solver reads more than sign-off's on the same inputs, as the run at the
workload's power shows (``IR_PEAK_SCALE=1``, same layouts and inputs):

.. list-table::
   :header-rows: 1

   * - Level and rail
     - This solver at 1.0
     - Sign-off at 1.0
     - Sign-off times 1.25
   * - top VDD
     - 9.37 mV
     - 8.89 mV
     - 11.11 mV (1.588%)
   * - top VSS
     - 9.08 mV
     - 8.34 mV
     - 10.42 mV (1.489%)
   * - partition VDD
     - 3.91 mV
     - 3.10 mV
     - 3.87 mV (0.553%)
   * - partition VSS
     - 3.86 mV
     - 3.31 mV
     - 4.14 mV (0.591%)

The drop is linear in the load, so sign-off's own figures at 1.25 times give
sums of 14.99 mV (2.14%) on VDD and 14.56 mV (2.08%) on VSS, with each level
inside its share. Most of the gap likely lies in how the two solvers join the M1
and M2 rails, as the tools' README explains under IR at peak power.

The run took 35 s on four threads, under 1 GB, of which each rail's solve took
1 to 3 s.

Refusals
--------

``make ir-peak-broken`` runs the check twice on bad inputs, and both were
refused:

.. code-block:: text

   ir_peak: FAIL VDD sum over the limit, VSS sum over the limit
   ir_peak: VDD sum 66.44 mV, 9.491% of 0.70 V at 5 times the workload's power, limit 3% (21.0 mV)
   ir_peak: VSS sum 64.73 mV, 9.247% of 0.70 V at 5 times the workload's power, limit 3% (21.0 mV)
   ir_peak: five times the power was refused, as it must be
   loads: FAIL [Errno 2] No such file or directory: '.../no_signoff/power/instances.tsv'
   ir_peak: the missing power table was refused, as it must be

What was not checked
--------------------

Each copy's own power was not simulated, so all eight carry the power of
``u_partition_6``. The solver reports one pin of a rail for a whole partition
copy or SRAM, so the top's drop at the partition pins is not known in detail
and the maps draw each such block at that one value. The sum takes the worst
top drop anywhere, which is at a top cell and bounds the drop at the pins.
Sign-off's own solver was not run at 1.25 times, nor were any other corners.
Current density and glitch power were not checked.

Run on the released layouts
---------------------------

``make ir-peak`` ran again in the clean checkout of the release runs, after
the top's release run, on the top's layout of 33a50de with the partition of
c8561c9 and the power tables of both release runs (top 277.8 mW, each
partition copy 31.35 mW). The maps in ``doc/images/`` were drawn again by
``make ir-peak-images`` from that run.

.. code-block:: text

   ir_peak: top VDD worst 12.17 mV, 1.739% of 0.70 V (share 2.375%) at hold72506 (125.20, 968.49), 233171 pins
   ir_peak: top VSS worst 11.96 mV, 1.708% of 0.70 V (share 2.375%) at u_image_steer.launch_levels[247]$_DFF_P_ (125.90, 966.60), 233171 pins
   ir_peak: partition VDD worst 4.89 mV, 0.699% of 0.70 V (share 0.625%) at clkbuf_5_2__f_clk (45.85, 169.83), 334916 pins
   ir_peak: partition VSS worst 4.83 mV, 0.690% of 0.70 V (share 0.625%) at input6599 (109.73, 105.30), 334916 pins
   ir_peak: VDD sum 17.06 mV, 2.438% of 0.70 V at 1.25 times the workload's power, limit 3% (21.0 mV)
   ir_peak: VSS sum 16.79 mV, 2.398% of 0.70 V at 1.25 times the workload's power, limit 3% (21.0 mV)
   ir_peak: PASS

.. list-table::
   :header-rows: 1

   * - Rail
     - 01ea492 (mV)
     - 33a50de (mV)
   * - top VDD
     - 11.72
     - 12.17
   * - top VSS
     - 11.35
     - 11.96
   * - sum VDD
     - 16.61 (2.373%)
     - 17.06 (2.438%)
   * - sum VSS
     - 16.18 (2.312%)
     - 16.79 (2.398%)

The top's worst drop moved to the north edge of the north band, at a hold
buffer and the image steer's launch registers, whose layout was built again. Sign-off's own figures at the workload, times 1.25, give the top
1.655% (VDD) and 1.579% (VSS), and with the partition's 0.553% and 0.591% sums
of 2.21% and 2.17%.
