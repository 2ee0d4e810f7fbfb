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
     - passes at 16 cycles (CI steps run by hand at 24d50ea)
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
