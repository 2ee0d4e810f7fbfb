Flat timing run
===============

The event reconstructor was timed flat, with the top's
final netlist and the partition's final netlist in each of the eight copies,
each level with its own extracted parasitics. The run shows the paths that
the partition's timing views hide, chiefly those between the top's registers
and the partitions' registers. You repeat it with ``make -f tools/flat.mk
flat-timing``.

Set-up
------

The top came from the layout of the Top route run, routed but not closed,
with the router's shorts left in its extraction. The partition came from its
last finished layout, whose route has been started again since.
Both netlists and both SPEF files were copied aside before the run, so that
the figures belong to one pair of layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
     - Drivers annotated
   * - Top
     - ``build/top/final/event_reconstructor.v``
     - ``build/top/11_final.spef``
     - 57,735
   * - Each partition copy
     - ``build/book_partition/final/book_partition.v``
     - ``build/book_partition/13_final.spef``
     - 54,915 of 55,000

After all nine files, 153 of 497,208 drivers were left without parasitics and
none in part. Each mode and corner ran in a session of its own, with the
kit's Liberty of that corner, the SRAMs' views derated by 10%, the top's
constraints of that mode and propagated clocks. Each session took 21 to 27 s
on four threads and 2.4 GB, and all four took 93 s.

Results
-------

Slack is in ps and total negative slack in ns. The boundary columns count
only paths from a top register through a partition pin to a partition
register (into) and back (out).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Into setup
     - Into hold
     - Out setup
     - Out hold
   * - func
     - SS
     - -1733.9
     - -2169.9
     - -83.8
     - -9.7
     - -315.7
     - 22.4
     - -374.5
     - 85.1
   * - shift
     - SS
     - -638.2
     - -0.6
     - -83.8
     - -9.7
     - 8795.4
     - 22.4
     - 8736.6
     - 85.1
   * - func
     - FF
     - -631.1
     - -57.8
     - -87.3
     - -25.5
     - 120.9
     - -38.5
     - 49.3
     - 42.6
   * - shift
     - FF
     - -257.1
     - -0.3
     - -87.3
     - -25.5
     - 9232.0
     - -38.5
     - 9160.4
     - 42.6

The clock reaches the copies' clock pins far apart. The copies stand in
pairs, and each pair gets its clock at its own time.

.. list-table::
   :header-rows: 1

   * - Copies
     - Late arrival at SS (ps)
     - Late arrival at FF (ps)
   * - ``u_partition_0``, ``u_partition_1``
     - 888.7
     - 622.1
   * - ``u_partition_2``, ``u_partition_3``
     - 1045.1
     - 748.8
   * - ``u_partition_4``, ``u_partition_5``
     - 574.2
     - 407.5
   * - ``u_partition_6``, ``u_partition_7``
     - 628.7
     - 441.3

Findings
--------

The spread of 471 ps at SS between the copies' clock pins decides every
boundary path. The worst path into a partition leaves a top register clocked
at 1,089 ps and is captured in ``u_partition_7`` at 775 ps, which misses
setup by 315.7 ps. The worst path out leaves ``u_partition_3`` at 1,293 ps
and misses by 374.5 ps at a top register clocked at 813 ps. At FF the same
spread turns into hold: a path from ``u_trade_steer`` into ``u_partition_2``
misses by 38.5 ps, which the partition's views did not show. The partition's
spine budgets assume the top's registers and the partitions' registers share
one clock arrival, so you close these paths by balancing the top's tree at the
copies' clock pins, not by repair.

The design's worst setup paths end at the ``scan_out`` ports in the
functional mode. They start at partition registers and cross 30 to 40 of the
top's repair buffers on the way to the port, up to 1,733.9 ps short at SS.
The shift mode's worst path is the crossing bound from ``scan_in[135]`` into
the ring node, 638.2 ps short at SS. The worst hold paths end at the
``evt_data`` ports, 83.8 to 87.3 ps short, close to the 86.2 and 84.7 ps of
the top's own final report.

Not run
-------

The TT corner was not timed. Sign-off's own extraction was not used, since
the partition has none yet. The make variables take such files, with ``%``
standing for the corner. The
partition's layout that is now being routed again was not timed.

Second run
----------

The check ran again on the routed layouts of commit 8e1cb29, with the
partition of commit 74c6158, after the top's clock tree had been rebuilt on a
trunk from the middle of the east edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Into partitions, setup / hold (ps)
     - Out of partitions, setup / hold (ps)
   * - func
     - SS
     - -23.1
     - -3.48
     - 18.9
     - 32.9 / 70.1
     - 49.4 / 122.1
   * - shift
     - SS
     - 688.4
     - 0
     - 13.7
     - 9144.0 / 70.1
     - 9160.5 / 122.1
   * - func
     - FF
     - 166.1
     - 0
     - 4.7
     - 304.2 / 27.8
     - 330.8 / 49.7
   * - shift
     - FF
     - 789.9
     - 0
     - 1.4
     - 9415.3 / 27.8
     - 9441.9 / 49.7

Every path across the partition pins now meets setup and hold at both corners.
The functional setup miss at SS lies inside the levels, where the partition's
own run reads -8.4 ps at the reset to three clock gates and the top's flow
reads -1.4 ps. The TT corner was not run.

Third run, judged
-----------------

The check ran on the layouts that both whole sign-off runs passed, the top of
commit 01ea492 with the partition of commit c8561c9 in its eight copies. The
two netlists and two SPEF files were copied aside before the run, since the
top's layout was about to be built again, and were given to the check through
its make variables, with ``COPY`` standing for the folder of the copies::

    make flat-timing FLAT_BUILD=COPY/build \
        FLAT_TOP_NETLIST=COPY/event_reconstructor.v FLAT_TOP_SPEF=COPY/11_final.spef \
        FLAT_PARTITION_NETLIST=COPY/book_partition.v FLAT_PARTITION_SPEF=COPY/14_final.spef

From this run on the check judges as well as reports. A session fails when
the design's worst setup or hold slack in its mode and corner is below zero,
after it has written every report and printed every figure. ``make
flat-timing`` runs all four sessions whatever each gives, prints the figures of
every session, and fails if any session failed, so the sign-off script counts
flat timing as passed only when every mode meets setup and hold at SS and FF.
A session also fails, before timing, on any driver with a load that the SPEF
files leave without parasitics. The earlier tolerance of 0.1% of all drivers
and 98% of each level is gone.

Parasitics
~~~~~~~~~~

The last run left 269 of 485,062 drivers without parasitics, and so did this
one. ``report_parasitic_annotation -report_unannotated`` lists them, and every
one drives a net without a load. The final DEF of each level holds such a net
with its one pin and no wire, and the extraction writes no net for it.

.. list-table::
   :header-rows: 1

   * - Driver
     - Level
     - Count
   * - ``img_data[522]`` to ``img_data[575]``, input ports that no cell reads
     - top
     - 54
   * - ``trd_data[10]`` to ``trd_data[31]`` and ``trd_data[96]`` to
       ``trd_data[127]``, input ports that no cell reads
     - top
     - 54
   * - tie cell ``_26341_`` (``TIELOx1``) without a load
     - top
     - 1
   * - ``rdata_out[45]`` to ``rdata_out[63]`` of the event FIFO's SRAM
       (``u_event_packer.u_fifo.u_macro``), unused
     - each copy
     - 19
   * - inverter ``rebuffer930`` without a load
     - each copy
     - 1

That makes 109 at the top and 20 in each copy, 269 in all.

Nothing in the check or in the way the files are read was at fault, so the
check now leaves out exactly the drivers whose net has no load. It counts each
unannotated driver's loads with ``report_net``, which follows the net across
the partition pins, and fails on any driver with one load or more. It writes
the list with each driver's class to ``<mode>_<corner>_unannotated.txt``. All
269 fell in the class without a load, at every mode and corner.

Results
~~~~~~~

Slack is in ps. The boundary columns count only paths from a top register
through a partition pin to a partition register (into) and back (out).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Into, setup / hold
     - Out of, setup / hold
     - Between registers, setup / hold
     - Verdict
   * - func
     - SS
     - -29.0
     - -1731.9
     - 18.6
     - 0
     - 13.8 / 69.3
     - 16.9 / 127.6
     - 5.9 / 18.6
     - fails
   * - shift
     - SS
     - 703.6
     - 0
     - 18.6
     - 0
     - 9124.9 / 69.3
     - 9128.0 / 127.6
     - 703.6 / 18.6
     - passes
   * - func
     - FF
     - 165.9
     - 0
     - 5.8
     - 0
     - 306.2 / 21.9
     - 329.3 / 49.2
     - 253.9 / 5.8
     - passes
   * - shift
     - FF
     - 798.1
     - 0
     - -0.6
     - -0.6
     - 9417.3 / 21.9
     - 9440.4 / 49.2
     - 798.1 / 5.8
     - fails

Every path between registers meets setup and hold, across the partition pins
and inside both levels. The two misses are the top's port paths. Each figure
is the same as in the last run before the check judged.

The clock reaches the copies in pairs, 93.4 ps apart at SS from the earliest
pair to the latest.

.. list-table::
   :header-rows: 1

   * - Copy
     - SS late / early (ps)
     - FF late / early (ps)
   * - ``u_partition_0``
     - 350.6 / 312.1
     - 219.8 / 195.8
   * - ``u_partition_1``
     - 350.6 / 312.1
     - 219.7 / 195.8
   * - ``u_partition_2``
     - 338.1 / 300.6
     - 202.2 / 180.0
   * - ``u_partition_3``
     - 338.0 / 300.4
     - 202.0 / 179.9
   * - ``u_partition_4``
     - 380.5 / 338.8
     - 231.1 / 206.1
   * - ``u_partition_5``
     - 380.4 / 338.7
     - 231.0 / 206.0
   * - ``u_partition_6``
     - 431.4 / 384.2
     - 272.5 / 242.9
   * - ``u_partition_7``
     - 431.3 / 384.1
     - 272.4 / 242.8

Port paths
~~~~~~~~~~

The top's constraints count each port budget from the register whose clock
arrives nearest the mean of the registers, midway between early and late.
Timed flat, that mean takes in the partitions' registers as well, which lie
deeper in the tree than the top's own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean of the top's registers (ps)
     - Mean of every register (ps)
     - Difference (ps)
   * - SS
     - 568.7
     - 596.8
     - 28.1
   * - FF
     - 352.4
     - 366.3
     - 13.9

The top's final stage prints the same two means for its registers on layout
01ea492. Every core port budget of the flat run therefore starts about 28 ps
later at SS, and about 14 ps later at FF, than the budgets that the top was
closed against.

At SS the late arrival of the reference register is 637.8 ps, and an input
with a budget of 445 ps launches at 1,082.8 ps. The worst input,
``trd_data[6]``, reaches the enable of the trade steer's launch clock gate in
the cycle it arrives, and the gate's clock pin sits high in the tree, so the
setup check takes its early arrival of 389.3 ps, with the gate's setup time of
60.4 ps::

    Startpoint: trd_data[6] (input port clocked by clk)
    Endpoint: u_trade_steer.u_launch_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
                          637.8  637.8   clock network delay (propagated)
                          445.0 1082.8 v input external delay
                    11.3    0.0 1221.8 ^ u_trade_steer.u_launch_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                          888.9  888.9   clock clk (rise edge)
                          389.3 1278.2   clock network delay (propagated)
                          -60.4 1192.8   library setup time
                                 -29.0   slack (VIOLATED)

A second session on the same inputs, with a query added, found 151 endpoints that miss setup at func SS,
each on a path from an input port (``evt_ready`` 77, ``trd_data`` 30,
``trd_valid`` 28, ``img_data`` 16). Twenty of them are clock gate enables in
``u_trade_steer``, ``u_image_steer`` and ``u_event_merge``, the other 131 are
registers of the same three blocks, and they add up to the TNS of -1,731.9 ps.

At FF in shift mode the output budget counts from a partition register,
``u_partition_5/u_event_packer.stage11_estimates[110]``, with a late arrival
of 390.1 ps. The scan chain's last flop before ``scan_out[128]`` is a top
register clocked at 314.2 ps, and its path to the port is 68.6 ps long::

    Startpoint: u_event_merge.g_queue[1].g_entry[5].value[20]$_DFF_P_
    Endpoint: scan_out[128] (output port clocked by clk)
                          314.2  314.2   clock network delay (propagated)
                    11.5    0.3  382.8 v scan_out[128] (out)
                          390.1  390.1   clock network delay (propagated)
                            8.0  398.1   clock uncertainty
                          -14.7  383.4   clock reconvergence pessimism
                                  -0.6   slack (VIOLATED)

Both misses come from the later reference of the flat run and lie on the
top's port paths. No path between registers and no path inside a partition
misses.

Refusals
~~~~~~~~

``make flat-timing-broken`` gives one session a fault in each case, and each
session failed with the message the target expects. The last case gives the
check a copy of the functional constraints with two lines added, through the
make variable ``FLAT_CONSTRAINTS``, which names the folder of the mode's SDC
files.

.. list-table::
   :header-rows: 1

   * - Case
     - Session
     - Message
   * - no SPEF for ``u_partition_7``
     - func SS
     - the input is missing or empty
   * - the SPEF of ``u_partition_7`` cut after 1,000 nets
     - func SS
     - 54,345 drivers with a load have no parasitics
   * - nets 2,001 to 2,200 taken out of the SPEF of ``u_partition_7``
     - func SS
     - 200 drivers with a load have no parasitics
   * - ``evt_ready`` given an input delay of 800 ps (max) and -300 ps (min)
     - func FF
     - setup WNS -215.2 ps and hold WNS -273.0 ps, both from ``evt_ready``

The third and fourth cases pass the check as it was before this run. The
former check, run once on the third case, ended with exit code 0 at 469 of
485,062 drivers unannotated and 99.5% of the copy's own, inside both of its
tolerances, and it passed the same session's setup WNS of -29.0 ps. In the
fourth case every report was still written before the session failed.

Run time
~~~~~~~~

Each session ran on four threads in about 2.6 GB. Reading the nine SPEF files
took 13 to 15 s of each, and the constraints with the propagated clocks and
the two means about 12 s.

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
   * - func SS
     - 40.6
   * - shift SS
     - 37.0
   * - func FF
     - 36.1
   * - shift FF
     - 35.4

All four took 2 min 30 s, and ``flat-timing-broken`` took 1 min 15 s.

Not run
~~~~~~~

The TT corner was not timed, and sign-off's own extraction was not used. The
top's own sign-off figure for the two port paths under its own mean was not
read for this record.

Fourth run, after the fix
-------------------------

The trade port was changed at its cause in commit 8303e22. Every accepted
print is now captured by a port register of plain flip-flops before any
decode, so ``trd_`` reaches no clock gate's enable in the cycle it arrives,
and ``trd_ready`` is formed from registers alone. The print and image stamps
keep the order of the interface, a print accepted in the same cycle as an
image still being visible to it. The top's flow constraints (commit 33a50de)
close the core ports against the later reference of this run: inputs get
40 ps less for setup and outputs 30 ps more for hold, which covers the 30.4 ps
at SS and 14.4 ps at FF between the two means. The sign-off constraints are
unchanged. The top was then laid out again from synthesis (41,793 cells,
5,673.5 um2, SLVT 25.0%, router markers 0), with the partition of commit
c8561c9, and ``make flat-timing`` was run on the build as it stands.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Into, setup / hold
     - Out of, setup / hold
     - Between registers, setup / hold
     - Verdict
   * - func
     - SS
     - 5.9
     - 0
     - 18.6
     - 53.5 / 49.9
     - 44.9 / 128.6
     - 5.9 / 18.6
     - passes
   * - shift
     - SS
     - 716.8
     - 0
     - 18.6
     - 9164.6 / 49.9
     - 9156.0 / 128.6
     - 716.8 / 18.6
     - passes
   * - func
     - FF
     - 195.3
     - 0
     - 5.8
     - 292.2 / 19.3
     - 311.4 / 50.4
     - 253.9 / 5.8
     - passes
   * - shift
     - FF
     - 803.5
     - 0
     - 5.8
     - 9403.3 / 19.3
     - 9422.5 / 50.4
     - 803.5 / 5.8
     - passes

The check ended with ``flat: PASS, setup and hold met in every mode at every
corner``. The 269 drivers without parasitics are again all drivers without a
load. The clock means are 556.8 ps at the top's registers and 587.2 ps at
every register at SS, and 347.0 and 361.4 ps at FF.

The port paths were read in a second session on the same inputs, with a query
of the worst paths from the inputs and to the outputs added to the check.

.. list-table::
   :header-rows: 1

   * - Port path
     - Before (ps)
     - After (ps)
   * - worst input, func SS setup
     - -29.0, ``trd_data[6]`` to the trade launch gate's enable
     - +14.3, ``trd_data[7]`` to the image stamp of ``u_image_steer``
   * - into the new port register, func SS setup
     - (no such register)
     - +16.3, ``trd_data[7]`` to ``u_trade_steer.port_target[1]``
   * - ``trd_ready``, func SS setup
     - (a register output)
     - +58.3, from ``u_trade_steer.credit_count[10]``
   * - worst output, shift FF hold
     - -0.6, ``scan_out[128]``
     - +16.8, ``evt_data[139]``
   * - worst input, shift FF hold
     - (not read)
     - +6.9, ``scan_in[135]`` on the ring clock

The worst path of the design is now the partition's own, +5.9 ps at func SS
between registers and +5.8 ps at FF for hold, as in the partition's own
sign-off run. The TT corner was not timed.
