Hold buffer recovery
====================

Release 1.0 spent 9,847 hold buffers in each partition copy and 10,246 in the
top, about 79,000 cells of the whole design. ``make hold-census`` counts each
level's hold buffers (cells named ``hold*``) by the pin that they protect,
found by following each buffer through further hold buffers and single-input
repeaters, and measures every scan link, from one scan flip-flop's ``QN`` to
the next one's ``SI``, by the fast corner's clock arrival at both flip-flops.
``make targets`` holds the counts to half of release 1.0's, and the hold
buffers on scan links to a fifth.

Release 1.0
-----------

The census of the released layouts (c8561c9 and 33a50de) reads:

.. list-table::
   :header-rows: 1

   * - Pin protected
     - Partition
     - Top
   * - scan link ``SI``
     - 5,688
     - 2,995
   * - SRAM input
     - 3,203
     - 0
   * - flip-flop ``D``
     - 822
     - 6,488
   * - clock gate, partition pin, output port
     - 0
     - 352
   * - other logic
     - 134
     - 411
   * - total
     - 9,847
     - 10,246

Half of the scan links' buffers in the partition (2,266) stood on links whose
capture flip-flop was clocked no later than the launching one. The reason is
in the hold check of such a link at FF::

   132.3   launching flip-flop's clock, behind the stage 7 gate's branch
    32.4   clock to QN
   155.1   capturing flip-flop's clock, behind another gate's branch (late)
     8.0   uncertainty
    -5.4   clock reconvergence pessimism, common only to the first three buffers
     6.0   hold time

The late and early arrivals of one flip-flop lie 22 ps apart under the derates,
and only the few buffers common to both branches are given back. A link
between two flip-flops on one leaf gets the whole tree back and meets hold by
about 19 ps with no buffer. The chains had been stitched by location before the
tree existed, so most links joined leaves of different branches.

At the top, the flip-flop ``D`` class comes from short paths between the top's
own flip-flops on separate leaves of its 500 ps deep tree (the event merge's
queue entries, which shift into each other, and the steer units' counters). The
leaf padding that aligns the port registers makes some of those leaves later
still. A sample of 1,331 such ends found the start at a top flip-flop in
1,329 and at a partition output in 2.

Changes
-------

* The partition's chains are stitched again once its clock tree is built, in
  the tree's order: from each clock net the branches are visited latest first,
  and the flip-flops of one leaf in a walk from the nearest. Each chain keeps
  its ports, its port buffers, clock root and length, and the 16 chains are cut
  from the one order.
* A partition register that launches an output port takes its scan link
  through a ``BUFx2`` beside it (50 links). Without it the link from
  ``img_credit``'s register ran 40 um on the port's path, the partition's view
  gave ``img_credit`` 50 ps more than release 1.0's, and the top missed by
  15.2 ps at sign-off on ``u_partition_7/img_credit``.
* Hold repair at both levels may use ``HB1xp67`` to ``HB4xp67`` (RVT). The
  layout's list of barred cells takes them in with the other cells under one
  drive strength, and only hold repair lifts the bar. Detailed routing of both
  levels reached their pins with no marker.
* The partition copies each far clock gate enable beside its gate in the tree
  repair, where cells can still move, instead of in the routed repair, and the
  copies take a buffer of their own behind the reset port's buffer. In the
  routed repair the copies had been buffered three levels deep into the reset
  tree and missed setup by 53 ps, and the repair that followed changed 4,573
  cells and left 52 router markers. A first version drove the copies' buffer
  from the port itself, which sign-off's electrical check refused, since every
  port must meet one buffer.
* The routed repair of the partition splits with a buffer each wire whose
  detailed route breaks its slew limit (203 um of wire between pins 40 um apart
  read 347 ps against 320 ps), since the repair estimates wires from the global
  routes and never saw it. It also goes on until 5 ps of setup is in hand: the
  views time the partition with the functional constraints alone, which read
  3.2 ps less, and at +1.8 ps in the flow the SS view's minimum period came to
  890.26 ps, which the top's sign-off refused at every copy.

Tried and dropped
-----------------

The SRAMs hold their inputs 50 ps past the clock, and their leaf buffers clock
them 40 to 50 ps after the registers that feed them. Feeding each SRAM's leaf
buffer from a net higher in the tree, as far as the inputs' setup allowed,
took the SRAM class of the tree repair from 2,988 to 2,096 (then 778 with the
hold buffers of the kit). The long wires to the SRAMs loaded the upper nets,
though, and registers below them were clocked up to 50 ps later at SS
(``evt_valid`` 270.7 to 307.3 ps, ``trd_credit`` 259.4 to 308.7 ps). The top,
which times the partition's outputs as they are, then missed by 70 ps on the
paths from ``evt_valid`` to the event merge's clock gates. With each SRAM's
leaf buffer beside the driver of its new feed the two registers came back to
278 and 275 ps, but hold at FF fell to -120.6 ps before repair. The SRAM
clocks stay as in release 1.0.

The top's chains were stitched along its tree in three ways, and each failed
its timing:

.. list-table::
   :header-rows: 1

   * - Order of the top's chains
     - Hold buffers (scan links)
     - Setup at SS
   * - the tree's order over all the top's flip-flops, cut into its 8 chains
     - not counted
     - -453.4 ps after the clock tree's repair, -261.2 ps routed (flow)
   * - the tree's order within each chain's own flip-flops
     - 3,889 (131)
     - -15.3 ps routed (flow), -15.2 ps at sign-off on the partition's
       ``img_credit``, then -155.1 ps (flow) with the buffered partition
   * - as above, links over 40 um buffered, and the links given eleven cycles
       in the flow's constraints
     - 4,083 (98)
     - -1.2 ps routed (flow), -441.3 ps at sign-off on a link from the trade
       steer to the event merge

The cause is the same in each. Sign-off's functional mode times every scan
link at the core clock, because the scan flip-flop's checks at ``SI`` do not
depend on ``scan_en`` in the kit's views, and the top's tree is 500 ps deep and
spans both bands, so its order joins registers up to 800 um apart.

Top chains ordered one half of the die at a time
------------------------------------------------

A census of the top's scan links on the layout of 250a8a3 (each link's fast
corner clock arrival at both flip-flops, and the hold buffers on it) showed
that the buffers did not follow the sign of the skew: 2,067 of the 3,064 stood
on links whose arrivals differ by less than 5 ps either way. At the top a leaf
is about 360 ps from the clock port at FF, and a link between separate
branches gets back only the common part of that path from the derates. The
order of the tree is what saves the buffers, and its far links are what cost
setup.

The chains by location are strips of the two bands: six of the seven core
clock chains lie within one band (the south band holds 3,165 of the core
clock's 4,683 scan flip-flops, the north band 1,518), and one chain runs from
the south band's last strip to the north band's first. Cutting every chain at
the band edges would unbalance them (633 and 759 flip-flops), so the fourth
order keeps each chain's own flip-flops and ports, splits them by the half of
the die that they stand in, orders each half by the tree (branches latest
first, one leaf's flip-flops in a walk from the nearest), and joins the
halves, the half of the chain's first flip-flop first. The one chain that
spans the bands then crosses once, and the clock tree stage repeats that link
(11 buffers on one net) before timing repair. The registers that launch output
ports take their links through a ``BUFx2`` beside them, as in the partition
(267 links).

.. list-table::
   :header-rows: 1

   * - Stage of the top at dbdd4cb
     - Setup at SS
     - Hold at FF
   * - chains restitched, before repair
     - -430.6 ps
     - -75.4 ps
   * - clock tree stage repaired
     - +5.7 ps
     - +7.2 ps
   * - routed repair (flow, extracted)
     - +5.0 ps
     - +9.5 ps

The routed top holds 36,618 cells with no router marker and SLVT at 25.0%.
``make hold-census`` counts 4,944 hold buffers, 103 of them on scan links
(target at most 5,123 and 599), and 28 links whose capture clock is more than
5 ps later at FF (497 before).

Results
-------

The partition's layout is that of 250a8a3. The top's is that of 250a8a3
(chains by location) and of dbdd4cb (chains by the tree, a half at a time),
each on that partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Partition now
     - Top 1.0
     - Top 250a8a3
     - Top dbdd4cb
   * - hold buffers
     - 9,847
     - 4,032
     - 10,246
     - 7,454
     - 4,944
   * - on scan links
     - 5,688
     - 10
     - 2,995
     - 3,073
     - 103
   * - at SRAM inputs
     - 3,203
     - 2,031
     - 0
     - 0
     - 0
   * - at flip-flop ``D``
     - 822
     - 1,855
     - 6,488
     - 3,336
     - 3,683
   * - other pins
     - 134
     - 136
     - 763
     - 1,045
     - 1,158
   * - scan links with the capture clock more than 5 ps later at FF
     - 777
     - 35
     - 577
     - 497
     - 28
   * - cells of the routed layout
     - 54,215
     - 48,050
     - 41,793
     - 38,953
     - 36,618

The partition's flow reads +9.2 ps of setup at SS and +14.4 and +9.4 ps of
hold at SS and FF on its extracted wires, with no router marker, and its SS
view a minimum period of 880.3 ps. The top of 250a8a3 read +5.9 ps of setup
and +24.8 and +6.9 ps of hold in its flow, and sign-off's slack check alone
gave +10.9 ps and +6.9 ps; that of dbdd4cb reads +5.0 ps of setup and +29.4
and +9.5 ps of hold. The targets of half the hold buffers and a fifth on scan
links are met at the partition, and at the top with the chains of dbdd4cb
(4,944 against 5,123, and 103 against 599).

Checks on the layouts of 250a8a3
--------------------------------

These were run on the layouts above, with the build of that commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/book_partition.toml --record``
     - SIGNOFF PASS, 28 checks; setup +11.9 ps, hold +8.5 ps, power
       31.143 mW, IR 0.443% and 0.498% at the workload
   * - ``signoff run signoff/event_reconstructor.toml --record``
     - SIGNOFF PASS, 29 checks; setup +10.9 ps, hold +6.9 ps, power
       272.39 mW, IR 1.00% and 0.96% at the workload
   * - ``make scan-shift-partition`` on the final netlist
     - PASS, 16 chains (684 flops, the last 675) without a mismatch
   * - ``make scan-shift-top``
     - PASS, 136 chains without a mismatch, the partition's 16 matching the
       record of its clock tree stage
   * - ``make handoff``
     - PASS; the partition's views agree with the routed partition within
       8.9 ps at every port, and are at most 0.19 ps (SS), 0.15 ps (TT) and
       0.12 ps (FF) more optimistic
   * - ``make handoff-partition-lib-broken``
     - refused, as it must be: hold of ``img_levels[475]`` 2.77 ps more in
       the broken view than in the partition
   * - ``make flat-timing``
     - PASS; func SS setup +8.6 ps, FF hold +6.9 ps
   * - ``make clock-levels``, ``make xcheck``
     - both finish; xcheck PASS
   * - ``make hold-census-broken``
     - the census refuses parasitics cut after 1,000 nets
   * - CI, ``.ci/run`` on a clean clone of 60717b6 in a bare environment
     - 16 steps pass in 12 min 52 s

``make ir-peak`` at 1.25 times the workload's power passed with sums of
2.019% on VDD and 1.996% on VSS (release 1.0: 2.438% and 2.398%). The router's
solver reads the partition at 0.697% and 0.687%, and sign-off's figures times
1.25 give 0.554% and 0.623% against the partition's share of 0.625%.

``signoff run signoff/book_partition.toml --release`` on the same layout passed
(SIGNOFF PASS, 29 checks, record 21 of 21). The partition rebuilt from
synthesis in an empty folder with the flow of 16aa720 gave the same final DEF,
netlist and scan records.

Checks on the top of dbdd4cb
----------------------------

These were run on the top of dbdd4cb, built on the partition of 250a8a3,
which that commit leaves unchanged:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/event_reconstructor.toml --record``
     - SIGNOFF PASS, 29 checks; setup +14.8 ps, hold +9.3 ps, power
       274.64 mW, IR 1.04% and 1.00% at the workload (drc 2,545 s)
   * - ``make scan-shift-top``
     - PASS, 136 chains without a mismatch, the top's 8 matching the record
       of its clock tree stage and the partition's 16 that of the partition's
   * - ``make flat-timing``
     - PASS; func SS setup +8.6 ps (into the partitions +13.2 ps, out of them
       +14.9 ps), FF hold +9.3 ps
   * - ``make handoff``
     - PASS; the partition's views at most 0.19 ps more optimistic than the
       partition, the top's model within 1.5 ps of the routed top and at most
       1.12 ps more optimistic (hold of ``ring_node_id[3]`` at TT)
   * - ``make targets``
     - PASS, every target of this job met
   * - ``make ir-peak``
     - PASS, sums 2.066% on VDD and 2.057% on VSS against 3%

The top's power rose from 272.39 mW (250a8a3) to 274.64 mW, still under
release 1.0's 277.8 mW: the 267 link buffers and the repair of the ordered
chains took 151 um2 more cell area, while 2,510 fewer hold buffers stand in
the layout.
