Design review
=============

The plan of the event reconstructor was reviewed before design work by reviewers
who had only the requirements and the plan. Each finding below comes with a case
that fails, the fix now in the specification, and the test or run that covers it.
A second set of cases, found later by reading the plan, follows in the same form.
The column "Status" says whether the covering test or run passes on the design
as it stands, and names the run that showed it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 20 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - Four-event images into one partition every two cycles: the packer writes
       one event a cycle, so events pile up with nowhere to go.
     - serious
     - The packer holds the whole pipeline while it has more events than it can
       write, or while the FIFO has fewer than 24 free entries.
     - bench run ``test=backpressure``
     - passes (CI steps run by hand at 24d50ea)
   * - 2
     - A sweep with no price match gives eight removed and eight new levels, and
       split events add more, so one image gives up to 24 events, not 8.
     - serious
     - The interface derives the maximum of 24, and the packer writes an image
       over as many cycles as it needs.
     - bench runs ``test=backpressure`` (24-event images) and ``test=samekey``
       (window edges)
     - passes (CI steps run by hand at 24d50ea)
   * - 3
     - Prints for one partition back up while images flow, so an image shows a
       trade before its print arrives.
     - serious
     - Order is defined at the top's ports. Each image carries the count of
       prints accepted before it, and each print the count of images, and each
       side waits for the other.
     - bench run ``test=trades``
     - passes (CI steps run by hand at 24d50ea)
   * - 4
     - A print that image A does not use is invisible to image B of the same key
       in the next slot.
     - serious
     - Records stay in the trade buffer until attributed, and the record engine
       takes a record from its latest write-back.
     - bench run ``test=samekey`` (zero, one and two slots between)
     - passes (CI steps run by hand at 24d50ea)
   * - 5
     - With a pipeline stage per row, the image credit loop to row 3 needs six
       slots per partition.
     - serious
     - No per-row stages. The buses reach every partition in one cycle over
       repeated M7 wires, and three image slots cover the loop.
     - bench run ``test=burst`` into partition 6, placed timing of the top
     - burst passes at 2.0 cycles per image (CI steps run by hand at 24d50ea); the placed top meets the buses (Top closure record); the routed top's whole sign-off run passes slack (layout 01ea492)
   * - 6
     - Latency was counted to the partition pin, and the spine and merge added
       three to six cycles.
     - serious
     - Latency is counted from ``img_`` to ``evt_``, with one cycle of ingress,
       twelve partition stages and two cycles of merge.
     - bench run ``test=latency`` (``latency_cycles`` at most 16)
     - met at 16 cycles for images with at most two visible records; an image
       with k records takes at most 14 + k cycles (78 at 64), a listed miss
   * - 7
     - M9 straps only along bump columns give an estimated 4.7 to 9.4% of drop
       against the top's 1.9%.
     - serious, estimate
     - A full-die mesh of 2 um straps on M8 and M9, both rails interleaved, and a
       grid-only static IR run before the partition's straps are frozen.
     - grid-only IR run, then sign-off ``ir`` at both levels
     - the grid-only run passes at 1.28% and 1.48% (Grid-only static IR run); the partition's sign-off ir passes at 0.47% against 0.5% (layout c8561c9), and the top's at 1.27% VDD and 1.19% VSS against 1.9% (layout 01ea492)
   * - 8
     - A partition passes one event per cycle, so four-event images into one or
       two partitions run at a quarter or half rate.
     - serious, no hardware fix
     - Kept as a stated limit. The partition's rate holds up to two events per
       image, and the top's rate holds with images over four or more partitions.
     - bench runs ``test=burst``, ``test=workload`` and ``test=rate4``
     - recorded: 1000 images per 1000 cycles in the workload, 2.0 cycles per image in the burst, 4.0 and 1.975 cycles per four-event image into one and two partitions
   * - 9
     - A register behind a clock gate misses the synchronous reset, and
       partitions leave reset after the steer units.
     - moderate
     - The clock gate opens during reset, and the steer units hold ready low until
       every partition returns its first credits.
     - bench runs ``test=reset_core`` and ``test=reset_both``, sign-off gate-level
       runs
     - reset runs pass (CI steps run by hand at 24d50ea); the partition's gate-level runs pass, 24 of 24 (whole run, layout c8561c9)
   * - 10
     - With ``scan_en`` held at 1, gated registers are untimed in the flow, so
       shift paths get no hold repair.
     - moderate
     - The flow's constraints leave ``scan_en`` free. Only sign-off's ``shift``
       mode holds it.
     - sign-off slack in ``shift`` at the fast corner
     - the partition's whole sign-off run (layout c8561c9) passes shift slack at both corners, and the top's (layout 01ea492) passes with hold at +8.4 ps
   * - 11
     - Images accepted three cycles apart make the queue store's read and
       write-back meet.
     - moderate
     - Images enter on one phase, and the write-back is three cycles after the
       read.
     - assertion in the queue store's model, active in every bench run
     - passes in every run (CI steps run by hand at 24d50ea)
   * - 12
     - A rotated fakeram leaves wrong-way pin stubs that cannot be reached.
     - moderate
     - Every fakeram stays upright with its pin edge facing the logic.
     - floorplan check in CI, detailed route of the partition
     - the floorplan check passes in CI, and the partition routes with no marker (layout c8561c9)
   * - 13
     - The fakeram views charge about 3 mW per clock pin, so SRAM power would be
       counted about three times.
     - moderate
     - The power run reads copies of the fakeram views without power groups, so
       each SRAM counts at its specified figure.
     - the script that strips the views, sign-off power report
     - passes: the partition's power run of 6f7dddc counts 22.58 mW of SRAM power against 22.5 mW specified

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 20 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - One accumulated word per key cannot attribute two prints at two prices to
       their own levels (100 x 50 and 99 x 40, prints 20 at 100 and 10 at 99).
     - serious
     - One record per print, with its price, in the trade buffer, and a directory
       of valid bits and instruments in flip-flops. Each record counts only at
       the level of its price. 64 records per side, and a print that finds none
       free is dropped and counted, so nothing waits on a full buffer.
     - bench run ``test=trades`` (the two-price case and the full side)
     - passes (CI steps run by hand at 24d50ea)
   * - S2
     - A print accepted after an image reaches the trade buffer before the image
       reads it.
     - serious
     - Prints carry the count of images accepted before them, and wait until
       that many images have searched the directory.
     - bench run ``test=trades`` (a print in the cycle after an image and one in
       the same cycle)
     - passes (CI steps run by hand at 24d50ea)
   * - S3
     - Images A1, B, A2: A1's remainder is replaced by B's before A2 reads it.
     - serious
     - Remainders stay in their records in the trade buffer, so no register
       holds them across images.
     - bench run ``test=samekey``
     - passes (CI steps run by hand at 24d50ea)
   * - S4
     - The top's IR run has no current for the partitions and none for the SRAMs.
     - serious
     - The top's run takes each partition's workload power, its SRAMs included,
       and its total must equal the sum of the levels.
     - sign-off ``ir`` at the top
     - passes: the top's sign-off ir loads each partition copy at its own run's power (250.8 mW of 273.66 mW) and reads 1.27% (whole run of 01ea492)
   * - S5
     - A reset whose assertion is not synchronized clears some flops of a domain
       on one edge and others on the next.
     - moderate
     - Each reset passes two plain flops of its domain at assertion too, and the
       minimum reset length counts them.
     - bench runs ``test=reset_ring`` and ``test=reset_core``
     - passes: reset runs (CI steps run by hand at 24d50ea); the ring reset is also taken into the core domain (9213282)

Review of release 1.3's discarded prints
----------------------------------------

The change of release 1.3 was reviewed from the interface text and the plan in
ECO of release 1.3 alone, without the RTL, the patches, the bench or the model.
Each finding names a case that fails or cannot be decided, the fix proposed to
the interface or to the plan, and the test or run that should cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 20 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E1
     - Only the sections Trade print and Discarded prints of the interface were
       changed. Trade attribution still says that each print is stored as a
       record, that a print which finds its side full is dropped and counted in
       ``DROPS``, and that a print is always stored below 56 held records. Order
       of prints and images still makes every same-key print accepted up to an
       image's cycle visible to it, and ``DROPS`` counts "prints dropped". Read
       literally, a discarded print that arrives while its side is full is
       counted in ``DROPS``, and one in the cycle of a same-key image is visible
       to it, against Discarded prints. The words "the top drops it" in
       Discarded prints make the clash with ``DROPS`` worse.
     - moderate
     - Write "kept print" for "print" in Trade attribution, in the rule of 56
       and 64 records and in Order of prints and images. Give ``DROPS`` the
       content "kept prints dropped by partition ``p`` because their side had no
       free record". In Discarded prints, say that the top discards the print,
       not that it drops it, and that this holds whether or not its side is
       full.
     - bench run ``test=discard_full_side``, with 64 kept records held and then
       discarded prints, 55 held and 300 discarded before a kept print, and a
       ring write that clears ``DROPS`` in the cycle of a discarded print
     - fixed in the interface text (Trade attribution, Order of prints and
       images and ``DROPS`` speak of kept prints); the bench run is in the
       patched testbench, not yet run on an ECO'd layout
   * - E2
     - The claim that throughput and latency are those of release 1.2 cannot be
       checked. The interface gives no rate for prints and no rule for when
       ``trd_ready`` falls, and the table's release 1.2 column says that
       ``trd_ready`` may fall after a zero-quantity print, so a mixed stream is
       faster in release 1.3, not equal. Only images of the print's own key are
       said not to wait for it. Images of other keys of the same partition, and
       with them the latency bound of 16 cycles, are left undecided.
     - moderate
     - Replace the bullet on throughput and latency with one rule. "A run
       behaves at every port and in every register, cycle for cycle, as the
       same run with each discarded print's transfer replaced by a cycle with
       ``trd_valid`` low." Add that ``trd_ready`` is high in the cycle after a
       discarded print's transfer unless a core reset takes effect, and that
       discarded prints alone are taken at one per cycle. The bullets on order,
       stalls and resets then follow from the rule and can be shortened.
     - bench run ``test=discard_as_idle``, each random stream run as is and with
       its discarded prints replaced by idle cycles, compared cycle for cycle at
       every port and register, with same-cycle images of the same and of other
       keys, ``evt_ready`` stalls, disabled partitions and core and ring resets,
       and bench run ``test=discard_rate``
     - fixed in the interface text (the rule of a cycle with ``trd_valid``
       low); bench coverage open
   * - E3
     - The text leaves ``ID`` at 0x4F455201, so a release 1.2 node and a release
       1.3 node read the same over the ring. A release 1.2 node ignores bit 10
       and attributes off-book trades as executions, and neither software nor a
       bench can tell from the ring which rule a node applies.
     - minor
     - State in Registers that ``ID`` keeps 0x4F455201 in release 1.3, that the
       release cannot be read from the ring, and that a source must not rely on
       bit 10 toward a node of release 1.2 or earlier. If ``ID`` is to change
       instead, the new value must be given and the ring read path's endpoints
       added to the plan's expected list.
     - bench run ``test=regs`` on the release 1.3 model
     - stated in the interface text (``ID`` keeps its value); no new ``ID``,
       since the change request asks for none
   * - E4
     - The discard decision needs ``trd_data[10]`` and the 32 quantity bits in
       the cycle of the transfer, for the port register's valid bit and, through
       the same-cycle print, for the 16 stamp bits of ``image_steer``. In
       release 1.2 these bits reached only the port data register. With 445 ps
       of the 888.9 ps clock spent outside the top, about 444 ps remain for a
       33-input reduction, the stamp's increment and mux, the wire from the
       ``trd_`` pins to ``image_steer``, setup and skew. Step 5 repairs added
       cells only, and step 3 may reuse a routed increment whose carry-in is
       the late bit, so a failing path may not be repairable at all.
     - serious
     - The plan gives the budget of these paths and an estimate from the
       synthesized cone, placed at the ``trd_`` pins and at ``image_steer``,
       before the layout steps. The reduction is one added tree beside the
       ``trd_`` pins, and the late "kept" bit only selects between the count
       and the count plus one, both formed from registers, in front of the
       stamp registers. The stage stops if the estimate leaves less than 40 ps
       of slack.
     - ``make flat-timing`` on the ECO'd top, with the paths from
       ``trd_data[10]`` and ``trd_data[95:64]`` to the 17 changed endpoints
       reported at the slow corner
     - fixed: the kept test reaches each changed register through one select,
       which takes the place of the first hold buffer; sign-off setup +3.5 ps
       and flat timing +0.2 ps on 22611eb, after nine attempts that missed (ECO
       of release 1.3)
   * - E5
     - Each of the 33 input nets gains a load and is rerouted in step 6, yet
       step 5 holds every start net and the plan says that the rest of the top
       stays as released. The added load and the new route change the released
       paths from these pins to the port data register, at setup and at hold,
       and the plan does not time them again. The new short paths from the pins
       to the port valid bit need hold repair at the fast corner against the
       top's minimum input delay, and delay cells there eat the setup budget of
       E4.
     - moderate
     - The plan names the 33 input nets as changed, gives each of them exactly
       one added load on a cell placed next to its pin, and times both the old
       and the new paths from these pins. Hold repair runs at the fast corner
       with the top's minimum input delay, and the setup slack of the paths of
       E4 is checked again after it.
     - sign-off hold at the fast corner of the ECO'd top and ``make
       flat-timing`` on the ECO'd top, both with the input paths from
       ``trd_data`` reported
     - covered: sign-off times every path of the ECO'd top at SS and FF, and
       flat timing passes in both modes (22611eb)
   * - E6
     - Step 2 stops only on a count other than 17, so a wrong set of 17 passes,
       for example a missed stamp bit beside a spurious change elsewhere. The
       plan does not say why the running print count that feeds the stamps is
       not a changed endpoint, nor how the partitions' own counts stay in step
       with stamps that now skip discarded prints. If any counter still counted
       discarded prints, images would wait for prints that never arrive, or see
       the wrong ones once the 8-bit counts wrap.
     - moderate
     - Step 2 compares the changed endpoints by name with the 17 listed and
       stops on any difference. The plan names the register that holds the
       running count, states that it advances on the port register's valid bit
       and so counts kept prints alone without a change, and states that each
       partition counts only the prints it receives.
     - bench run ``test=discard_wrap``, with 255, 256, 257 and 1,000 discarded
       prints between a kept print and a same-key image, also with
       ``evt_ready`` low so that images back up
     - fixed: the patch stage names the 17 endpoints that may change and stops
       on any other (ECO of release 1.3)
   * - E7
     - A zero quantity shows only in a pattern with all 32 quantity bits at 0,
       bit 10 at 0 and both handshakes high. Biased patterns that push the
       inputs toward 0 also push ``trd_valid`` toward 0, so the zero-quantity
       term may never show. Its reduction then has the signature of a constant
       or of another wide OR, and step 3 may take such a routed net in its
       place. The ECO'd netlist then fails the equivalence check at sign-off,
       after the layout steps.
     - moderate
     - Add directed patterns to the 4,096 for the four cases of bit 10 and a
       zero quantity, each with both handshakes high and with an image accepted
       in the same cycle. Treat a signature match in step 3 as a candidate only,
       and prove each reused net equal by a formal check before step 4.
     - sign-off equiv of the ECO'd top, and the directed patterns' results kept
       in the record of step 2
     - covered: sign-off's equivalence check proves the ECO'd netlist equal to
       the patched synthesis (22611eb)
   * - E8
     - The plan says neither whether the patched synthesis inserts and stitches
       scan as release 1.2's settings may do, nor whether ``scan_en`` and
       ``test_mode`` are held at 0 in step 2, nor whether a changed endpoint is
       a register's functional data input or its scan input. A chain order that
       differs from the routed top's shows as many changed endpoints. An added
       cone tied to the wrong input breaks the chain or the function in shift
       mode only, which a comparison with ``scan_en`` at 0 never sees.
     - moderate
     - The plan states that ``scan_en`` and ``test_mode`` are 0 in step 2, that
       only functional data inputs can be changed endpoints, and that the scan
       data and enable nets of every register are start nets kept as routed. A
       check that the chains' order, count, balance and ports match release 1.2
       is added after step 6.
     - ``make scan-shift-top`` on the ECO'd top, and the chain check against
       release 1.2
     - fixed: the comparison holds ``scan_en`` and ``test_mode`` at 0 and
       compares the functional ``D`` input, and ``make eco-scan-shift-top``
       shifts all 136 chains of the ECO'd top without a mismatch (22611eb)
   * - E9
     - The frozen table keeps placement, but steps 3 and 4 remove cells, remove
       fill and add cells, so the check either fails on the intended change or
       is loosened until a moved start cell passes too. The goals bound the
       cells moved, although step 4 locks every start cell, so any move is an
       error. Step 3 removes every cell of the old cones that drives nothing,
       with no limit on the kinds of cell. The plan does not check that the
       rebuilt start database is the released top before step 1.
     - moderate
     - The table keeps every start cell's name, master, location and
       orientation, except the cells in step 3's removal list and the fill under
       added cells. The goals set the moved start cells to 0, and make the cells
       added and removed and the nets rerouted equal to lists taken from the
       synthesized cone. Removal is limited to logic cells of the old cones and
       never takes fill, tap, tie, decap or clock cells. Before step 1 the
       rebuilt top is compared byte for byte with release 1.2's layout.
     - the ECO's sign-off check of the frozen table, and one run with a start
       cell moved on purpose, which must be refused by name
     - fixed: the frozen table keeps ports, pins, pin order, outline, placement
       and clock tree, names the 14 removed hold buffers, and the goals bound
       cells added, removed and moved (0) and nets rerouted; it passes on
       22611eb
   * - E10
     - Step 6 writes the DEF, GDS, netlist and database only. The top's timing
       at ``trd_data[10]`` and ``trd_data[95:64]`` changes, so the timing view,
       parasitics and delays handed off for chip integration change, while the
       abstract and the partition's views must not. The plan lists neither
       which views are built again and which must stay byte for byte, nor that
       the rerouted nets keep release 1.2's blockages over the partitions.
     - moderate
     - The plan lists each view of Views for chip integration as "built again"
       or "identical to release 1.2", compares the identical ones byte for byte,
       the partition's cells inside the top's GDS among them, and keeps the
       routing blockages over the partitions from release 1.2.
     - comparison of the ECO'd top's hand-off views with release 1.2's, and the
       partition's views compared byte for byte
     - covered: ``make eco-handoff`` builds and reads back every view of the
       ECO'd top and of release 1.2's partition (22611eb)
   * - E11
     - Sign-off proves the ECO'd netlist equal to the patched synthesis and
       compares it with the patched RTL. Nothing proves that the patch changes
       only the discard, so a slip in the patched RTL away from the 17 endpoints
       passes every formal step and is left to a random comparison and the
       bench.
     - moderate
     - Add a run that proves the ECO'd top equal to release 1.2's routed top
       under the constraint that every transfer at ``trd_`` has bit 10 at 0 and
       a quantity above 0, and that shows only the 17 endpoints differing
       without the constraint.
     - sign-off equiv of the ECO'd top against release 1.2 under the kept-print
       constraint
     - open
   * - E12
     - The plan adds tests to the bench without naming them and says nothing of
       release 1.2's tests. A generator that set bit 10 at random as a reserved
       bit now discards half of its prints, and a full-side case built from
       zero quantities no longer fills its side, so old tests may pass while
       covering much less. No gate-level run of the ECO'd top is planned, and
       no fallback is given for a stop in step 2 or an open path after step 5.
     - moderate
     - The plan names the new tests, the covers of E1, E2 and E6 among them, and
       states that every release 1.2 test runs on the release 1.3 model with
       bit 10 at 0 and quantities above 0 unless it aims at discards. It adds
       sign-off gate-level runs of the ECO'd top, and names the fallback, a new
       layout of the top around the released partition.
     - bench runs ``test=trades`` and ``test=samekey`` and the new discard tests
       on the release 1.3 model, and sign-off gate-level runs of the ECO'd top
     - partly fixed: the five new tests are named in ECO of release 1.3 and
       sign-off's gate-level runs pass on the ECO'd netlist; the release tests
       still send no discarded print
