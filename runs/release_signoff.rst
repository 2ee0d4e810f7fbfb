Release sign-off runs
=====================

This record gives the release runs with their report lines, the runs of each
release, and release 1.0 against release 1.1.

Release 1.3: its release run, one clean ``make signoff`` of 4c6bad4
-------------------------------------------------------------------

``SIGNOFF_JOBS=10 make signoff`` ran once, end to end, in a new clone of
commit 4c6bad4 with an empty ``build/`` and an empty ``HOME``, on the machine
with 15 cores and 47 GB. All 23 steps passed in 2 h 22 min (05:04 to 07:26
UTC on 2026-12-25); a CI run shared the machine during the partition's
layout. The final DEF and netlist of the partition, of release 1.2's top and
of the ECO'd top are byte for byte those of the builds that the records came
from (partition 4e16e59, top 4c7ce83, ECO'd top 22611eb), and each of the three
release runs matched ``runs/signoff.csv`` in every figure.

.. code-block:: text

   signoff: partition-layout passed in 1248 s
   signoff: top-layout passed in 450 s
   signoff: eco-layout passed in 277 s
   signoff: partition-signoff passed in 1312 s
   signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: flat-timing passed in 125 s
   signoff: eco-flat-timing passed in 138 s
   signoff: eco-scan-shift-top passed in 17 s
   signoff: eco-targets passed in 12 s
   signoff: eco-handoff passed in 92 s
   signoff: top-signoff passed in 2629 s
   signoff: top-signoff: SIGNOFF PASS event_reconstructor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: eco-signoff passed in 2584 s
   signoff: eco-signoff: SIGNOFF PASS event_reconstructor_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: ir-peak passed in 16 s
   signoff: eco-ir-peak passed in 16 s
   signoff: failed steps: none
   23 passed, 0 failed

The other own checks (scan shift of the partition and the top, the four-state
check, targets, grid-only IR, clock levels and hand-off views of release
1.2's top, and the four-state check and clock levels of the ECO'd top) passed
too. Lines of the three release runs' reports:

.. code-block:: text

   book_partition           PASS  slack    36 of 36   setup +23.279 ps, hold +9.642 ps
   book_partition           PASS  record   21 of 21
   event_reconstructor      PASS  slack    36 of 36   setup +3.510 ps, hold +6.614 ps
   event_reconstructor      PASS  record   22 of 22
   event_reconstructor_eco  PASS  slack    36 of 36   setup +3.524 ps, hold +6.618 ps
   event_reconstructor_eco  PASS  frozen    7 of 7    68 cells added, 14 removed, 0 moved, 173 nets rerouted
   event_reconstructor_eco  PASS  goals     7 of 7
   event_reconstructor_eco  PASS  ir        2 of 2    VDD 0.97914 %, VSS 0.924 % (at most 1.9)
   event_reconstructor_eco  PASS  drc       3 of 3    2578 s
   event_reconstructor_eco  PASS  record   22 of 22

``make ir-peak`` gave 1.754% and 1.832% against 3% with release 1.2's top, and
``make eco-ir-peak`` 1.755% and 1.832% with the ECO'd top.

Runs of each release
--------------------

Runs of release 1.2
~~~~~~~~~~~~~~~~~~~

The runs of release 1.2's layouts, made after release 1.1 (the fix of the
partition's views); the clean ``make signoff`` of d14df80 is release 1.2's
release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/book_partition.toml --record``
     - e715a0a (layout 4e16e59)
     - SIGNOFF PASS, 28 checks; +23.3 and +9.6 ps, 31.17 mW, IR VDD 0.33%
       and VSS 0.37%
   * - ``signoff run signoff/event_reconstructor.toml --record``, first
     - dacd5e5 (layout 4c7ce83)
     - SIGNOFF FAIL, 28 checks pass and ``levels`` fails: the partition's own
       run stood outside ``build/signoff``, so the top counted no partition
       power (21.43 mW); not recorded
   * - ``signoff run signoff/event_reconstructor.toml --record``, again
       with the partition's run under ``build/signoff``
     - dacd5e5 (layout 4c7ce83)
     - SIGNOFF PASS, 29 checks; +3.5 and +6.6 ps, 270.80 mW, IR 0.98% and
       0.92%
   * - ``make flat-timing``, ``make targets``, ``make ir-peak``, ``make
       handoff``, ``make scan-shift-partition``, ``make scan-shift-top``,
       ``make xcheck``, ``make clock-levels``, ``make top-grid-ir``
     - 4c7ce83 with 4e16e59
     - every one passes; views against flat within +0.34 ps; IR at 1.25
       times peak 1.754% and 1.832%
   * - ``make top-output-buffers-broken``
     - d5fc8a3
     - the output buffer of ``u_partition_0/evt_data[0]`` moved 10 um off
       its pin is refused by name
   * - CI, ``.ci/run`` on a clean clone with an empty ``HOME``
     - d5fc8a3, f77d915
     - 16 steps pass in 12 min 32 s and in 12 min 26 s (the second beside
       the layout stages of the run below)
   * - ``make signoff`` from a clean checkout with an empty ``build/``, in
       one invocation: release 1.2's release run
     - d14df80
     - 14 of 14 steps pass in 1 h 35 min; both layouts byte for byte those
       recorded; SIGNOFF PASS under the release bars at the partition (29
       checks, record 21 of 21) and the top (30 checks, record 22 of 22);
       IR at 1.25 times peak 1.754% and 1.832%

Runs of release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/book_partition.toml --record``
     - 250a8a3
     - SIGNOFF PASS, 28 checks, 19 figures recorded
   * - ``signoff run signoff/book_partition.toml --release``
     - 250a8a3
     - SIGNOFF PASS, 29 checks, record 21 of 21
   * - rebuild of the partition from synthesis in an empty folder
     - 16aa720
     - final DEF, netlist and scan records equal to those of 250a8a3
   * - ``signoff run signoff/event_reconstructor.toml --record``
     - dbdd4cb
     - SIGNOFF PASS, 29 checks, 20 figures recorded
   * - ``make scan-shift-top``, ``make flat-timing``, ``make handoff``,
       ``make targets``, ``make ir-peak``
     - dbdd4cb with 250a8a3
     - every one passes; IR at 1.25 times peak 2.066% and 2.057%
   * - ``make signoff`` from a clean checkout with an empty ``build/``, in
       one invocation
     - 928799f
     - 14 of 14 steps pass in 1 h 16 min, both release runs SIGNOFF PASS with
       records 21 of 21 and 22 of 22, both layouts equal to those recorded
   * - CI, ``.ci/run`` on a clean clone in a bare environment
     - 9dd9f62
     - 16 steps pass in 12 min 7 s
   * - ``make signoff`` in a new clone at the tag ``v1.0``, empty ``build/``
       and ``HOME``, after release 1.1
     - ed56ea2 (``v1.0``)
     - 14 of 14 steps pass in 1 h 16 min; both layouts byte for byte those
       of release 1.0, every release 1.0 figure again
   * - CI, ``.ci/run`` on a clean clone with an empty ``HOME``, after
       release 1.1
     - 85fd04c
     - 16 steps pass in 13 min 32 s (with two layout runs beside it); at
       e2fd950 in 13 min 41 s
   * - the top's chains in three earlier orders along its tree
     - 3b12e7f
     - each missed setup (-261.2, -155.1 and -441.3 ps); recorded in
       *Hold buffer recovery*

Runs of release 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff`` from a clean checkout with an empty ``build/``, in
       one invocation
     - 8a85979
     - 14 of 14 steps pass in 1 h 29 min: both layouts, SIGNOFF PASS at the
       partition (29 checks, record 21 of 21) and the top (30 checks, record
       22 of 22), flat timing, scan shift at both levels, the four-state
       check, targets, grid-only IR, clock levels, hand-off views and IR at
       1.25 times peak
   * - ``make signoff`` from a clean checkout with an empty ``build/``, the
       first attempt
     - 7768bda
     - both layouts built equal to c8561c9 and 33a50de; every own check passes
   * - ``signoff run signoff/book_partition.toml --release``
     - 7768bda
     - SIGNOFF PASS, 29 checks, record 21 of 21
   * - ``signoff run signoff/event_reconstructor.toml --release``
     - ed56ea2
     - SIGNOFF PASS, 30 checks, record 22 of 22
   * - ``make ir-peak``
     - ed56ea2
     - PASS, 2.438% and 2.398% against 3%
   * - CI, ``.ci/run`` on a clean clone with an empty ``HOME``
     - c356762
     - 16 steps pass in 12 min 30 s (17 min 14 s at 158238b)

At release 1.0, the first ``make signoff`` asked for ``--release`` and
``--record`` in one run, which the sign-off command refuses. Its two sign-off
steps were then run outside the script in the same checkout, the record of the
top first written by a run of its own with ``--record``. The script now runs
``--release`` alone, and its run at 8a85979 passed end to end in one
invocation, each release run matching the committed record. The section
*Release 1.0* below gives both, with their report lines.

Release 1.0 against release 1.1
-------------------------------

The census is ``make hold-census`` (each level's hold buffers by the pin they
protect). Release 1.0's layouts are those of c8561c9 and 33a50de, release
1.1's those of 250a8a3 and dbdd4cb.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.0
     - Partition 1.1
     - Top 1.0
     - Top 1.1
   * - routed cells (taps and fill aside)
     - 54,215
     - 48,050
     - 41,793
     - 36,618
   * - hold buffers (target at most half of 1.0)
     - 9,847
     - 4,032
     - 10,246
     - 4,944
   * - on scan links (target at most a fifth of 1.0)
     - 5,688
     - 10
     - 2,995
     - 103
   * - at SRAM inputs
     - 3,203
     - 2,031
     - 0
     - 0
   * - at flip-flop ``D`` pins
     - 822
     - 1,855
     - 6,488
     - 3,683
   * - other pins
     - 134
     - 136
     - 763
     - 1,158
   * - power at the workload (target under 1.0)
     - 31.35 mW
     - 31.14 mW
     - 277.8 mW
     - 274.64 mW
   * - setup and hold slack at sign-off
     - +3.3 and +4.6 ps
     - +11.9 and +8.5 ps
     - +41.5 and +6.9 ps
     - +14.8 and +9.3 ps
   * - static IR at the workload, sign-off, VDD and VSS
     - 0.44% and 0.47%
     - 0.44% and 0.50%
     - 1.32% and 1.26%
     - 1.04% and 1.00%
   * - static IR at 1.25 times peak, both levels together (``make ir-peak``)
     - 2.438% and 2.398%
     - 2.066% and 2.057%
     - (the same run)
     - (the same run)

Each level's figures come from its sign-off run with ``--record``. At 1.25
times the workload's power, sign-off's IR of the partition reads 0.55% and
0.62% against its share of 0.625%; the router's solver, which ``make ir-peak``
uses, reads 0.697% and 0.687%, and the specification judges each level's share
on sign-off's figures.

Release 1.2: its release run, one clean ``make signoff`` of d14df80
-------------------------------------------------------------------

``SIGNOFF_JOBS=10 make signoff`` ran once, end to end, in a new clone of
commit d14df80 (the merge of ``views-at-pins``) with an empty ``build/`` and an
empty ``HOME``, on a machine with 15 cores and 47 GB. All 14 steps passed in
1 h 35 min (23:19 UTC on 2026-12-24 to 00:54 on 2026-12-25); a CI run used
the machine during the layout stages. The final DEF and netlist of each level
are byte for byte those of the builds that the records came from (partition
4e16e59, record e715a0a; top 4c7ce83, record dacd5e5), and both release runs
matched ``runs/signoff.csv`` in every figure. This run, made after release
1.1, is the release run of release 1.2, which is declared on d14df80.

.. code-block:: text

   signoff: partition-layout passed in 1205 s
   signoff: top-layout passed in 396 s
   signoff: sram-views passed in 1 s
   signoff: partition-signoff passed in 1236 s
   signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: flat-timing passed in 105 s
   signoff: scan-shift-partition passed in 9 s
   signoff: scan-shift-top passed in 17 s
   signoff: xcheck passed in 1 s
   signoff: targets passed in 10 s
   signoff: grid-ir passed in 2 s
   signoff: clock-levels passed in 52 s
   signoff: handoff passed in 73 s
   signoff: top-signoff passed in 2859 s
   signoff: top-signoff: SIGNOFF PASS event_reconstructor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: ir-peak passed in 21 s
   signoff: failed steps: none
   14 passed, 0 failed

Lines of the two release runs' reports:

.. code-block:: text

   book_partition       PASS  slack    36 of 36   setup +23.279 ps, hold +9.642 ps
   book_partition       PASS  power     3 of 3    31.17 mW
   book_partition       PASS  ir        2 of 2    VDD 0.33429 % (at most 0.5), VSS 0.36514 % (at most 0.5)
   book_partition       PASS  drc       3 of 3    796 s
   book_partition       PASS  record   21 of 21
   event_reconstructor  PASS  slack    36 of 36   setup +3.510 ps, hold +6.614 ps
   event_reconstructor  PASS  power     4 of 4    270.80 mW
   event_reconstructor  PASS  ir        2 of 2    VDD 0.97914 % (at most 1.9), VSS 0.92386 % (at most 1.9)
   event_reconstructor  PASS  drc       3 of 3    2854 s
   event_reconstructor  PASS  record   22 of 22

The flat check passed with every pin of the partition's views within 0.6 ps
of optimism in all four sessions, ``make ir-peak`` gave sums of 1.754% on VDD
and 1.832% on VSS against 3%, and ``make targets`` passed (partition 3,779
hold buffers, 8 on scan links; top 3,537, 118 on scan links).

Release 1.1: one clean ``make signoff``
---------------------------------------

``SIGNOFF_JOBS=10 make signoff`` ran once, end to end, in a new clone of
commit 928799f with an empty ``build/``, on a machine with 15 cores and 47 GB.
All 14 steps passed in 1 h 16 min (09:03 to 10:19 UTC on 2026-12-24). The
rebuilt layouts equal those of the runs with ``--record`` (the final DEF and
netlist of each level, and the top's chain records, are byte for byte those
of the build that the records came from), and both release runs matched
``runs/signoff.csv`` in every figure (record 21 of 21 and 22 of 22).

.. code-block:: text

   signoff: partition-layout passed in 610 s
   signoff: top-layout passed in 330 s
   signoff: sram-views passed in 1 s
   signoff: partition-signoff passed in 1020 s
   signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: flat-timing passed in 85 s
   signoff: scan-shift-partition passed in 9 s
   signoff: scan-shift-top passed in 14 s
   signoff: xcheck passed in 1 s
   signoff: targets passed in 9 s
   signoff: grid-ir passed in 2 s
   signoff: clock-levels passed in 47 s
   signoff: handoff passed in 69 s
   signoff: top-signoff passed in 2610 s
   signoff: top-signoff: SIGNOFF PASS event_reconstructor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: ir-peak passed in 18 s
   signoff: failed steps: none
   14 passed, 0 failed

Lines of the two release runs' reports:

.. code-block:: text

   book_partition       PASS  slack    36 of 36   setup +11.889 ps, hold +8.479 ps
   book_partition       PASS  power     3 of 3    31.143 mW
   book_partition       PASS  ir        2 of 2    VDD 0.44286 % (at most 0.5), VSS 0.49829 % (at most 0.5)
   book_partition       PASS  drc       3 of 3    746 s
   book_partition       PASS  record   21 of 21
   event_reconstructor  PASS  slack    36 of 36   setup +14.783 ps, hold +9.317 ps
   event_reconstructor  PASS  power     4 of 4    274.64 mW
   event_reconstructor  PASS  ir        2 of 2    VDD 1.0357 % (at most 1.9), VSS 0.99629 % (at most 1.9)
   event_reconstructor  PASS  drc       3 of 3    2606 s
   event_reconstructor  PASS  record   22 of 22

``make ir-peak`` gave sums of 2.066% on VDD and 2.057% on VSS against 3%, and
``make targets`` passed with every target of the release met (partition 4,032
hold buffers, 10 on scan links; top 4,944, 103 on scan links). The records
were written by runs of their own with ``--record``: the partition's on
250a8a3 and the top's on dbdd4cb, each on the layout that this run rebuilt.

Release 1.0 rebuilt from its tag after release 1.1
--------------------------------------------------

Release 1.1 changed the layout flow only, and release 1.0 must still build
from its tag. ``SIGNOFF_JOBS=10 make signoff`` ran once in a new clone
checked out at ``v1.0`` (ed56ea2), with an empty ``build/`` and an empty
``HOME``, on 2026-12-24 from 11:13:56 to 12:29:35 UTC (1 h 16 min), on the
machine with 15 cores and 47 GB. ``signoff lock`` passed in that checkout
first: the testbench, model and hand-worked cases that the lock took in at
1.1 hold their 1.0 content there.

All 14 steps passed. The final DEF of each level is byte for byte the one
of the 1.0 build (MD5 84c736b6fce1... for the partition, aded8389f5dd...
for the top), and every figure of the release came back.

.. code-block:: text

   signoff: partition-layout passed in 508 s
   signoff: top-layout passed in 257 s
   signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: top-signoff: SIGNOFF PASS event_reconstructor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: failed steps: none
   14 passed, 0 failed

The release runs read the partition at setup +3.253 ps, hold +4.595 ps and
31.354 mW, and the top at +41.469 ps, +6.937 ps and 277.80 mW; ``make
ir-peak`` read 2.438% on VDD and 2.398% on VSS, as release 1.0 recorded.

Release 1.0
-----------

One clean ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF_JOBS=10 make signoff`` ran once, end to end, in a new clone of
commit 8a85979 with an empty ``build/``, on a machine with 15 cores and 47 GB.
It rebuilt both levels, ran both whole sign-off runs under the release bars,
the project's own checks beside the partition's run and the IR run at 1.25
times peak after the top's. All 14 steps passed in 1 h 29 min (21:21 to 22:50
UTC on 2026-12-23). Both release runs matched ``runs/signoff.csv`` in every
figure (record 21 of 21 and 22 of 22), so the record committed in a048f13 and
ed56ea2 is that of this run's layouts, and the figures below equal those of
the earlier release runs. No run with ``--record`` was made in this checkout:
the sign-off command refuses ``--record`` beside ``--release``, and with the
record unchanged there was nothing new to write.

.. code-block:: text

   signoff: partition-layout passed in 509 s
   signoff: top-layout passed in 284 s
   signoff: sram-views passed in 1 s
   signoff: partition-signoff passed in 1362 s
   signoff: partition-signoff: SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: flat-timing passed in 113 s
   signoff: scan-shift-partition passed in 94 s
   signoff: scan-shift-top passed in 15 s
   signoff: xcheck passed in 2 s
   signoff: targets passed in 3 s
   signoff: grid-ir passed in 2 s
   signoff: clock-levels passed in 53 s
   signoff: handoff passed in 75 s
   signoff: top-signoff passed in 3165 s
   signoff: top-signoff: SIGNOFF PASS event_reconstructor: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: ir-peak passed in 26 s
   signoff: failed steps: none
   14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Figures of this run
   * - partition release run
     - setup +3.3 ps, hold +4.6 ps, 31.354 mW, 37,335 synthesized cells,
       die 24,616 um2; drc 794 s on 56 of 276 windows; mutants 29 of 30
       (survivor ``print_lag`` bit 6, proved equal by ``make
       equiv-mutant-print-lag``)
   * - top release run
     - setup +41.5 ps, hold +6.9 ps, 277.8 mW, 15,915 synthesized cells,
       5,673.5 um2 of cells, die 251,383 um2, ``bench_latency_cycles`` 16;
       drc 3158 s on 505 of 2522 windows; mutants 29 of 30 (survivor rank 1's
       clock gate ``scan_en`` stuck at 1, refused by ``make clock-gates``)
   * - ``make flat-timing``
     - PASS: func SS setup +5.9 ps, func FF hold +5.8 ps, shift SS setup
       +716.8 ps, shift FF hold +5.8 ps; 269 of 486,106 drivers without
       parasitics, all 269 without a load
   * - ``make scan-shift-partition``, ``make scan-shift-top``
     - PASS, every chain shifted its pattern with 0 mismatches (136 chains at
       the top)
   * - ``make xcheck``
     - PASS, 3,994 core and 350 ring samples, 0 unknown
   * - ``make targets``
     - PASS, SLVT 12.6% (partition) and 25.0% (top), channels 9.924 um,
       spine 30.204 um
   * - ``make top-grid-ir``
     - PASS, VDD 1.276%, VSS 1.478% of the grid-only share of 1.9%
   * - ``make clock-levels``
     - PASS, core clock at FF 361.4 ps mean over 92,169 register pins,
       spread 155.6 ps
   * - ``make handoff``
     - PASS, every view in ``build/handoff`` read back
   * - ``make ir-peak``
     - PASS, VDD 17.06 mV (2.438%), VSS 16.79 mV (2.398%) against 3%

The earlier release runs
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were judged under the release bars from one clean checkout with an
empty ``build/``. The checkout was made at commit 7768bda, and ``make
signoff`` built both layouts from it: the partition came out as the layout of
c8561c9 and the top as the layout of 33a50de, each DEF equal byte for byte to
the one built in the working tree. The project's own checks then ran on those
layouts beside the partition's run.

The first ``make signoff`` gave ``--release`` and ``--record`` together, which
the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so both of its sign-off
steps failed at once and its IR step found no power report. The script now
runs ``--release`` alone, and the whole runs were then made outside the script in the same
checkout, in the order that the script gives them.

Record
^^^^^^

The partition's figures in ``runs/signoff.csv`` are those of its layout of
c8561c9, written by the rebuild's whole run with ``--record`` on a048f13, and
its release run matched all 21 of them. The top's figures moved with its new
layout, so they were written first by a run of their own with ``--record`` in
the clean checkout, limited to the checks that give figures (bench, size,
placement, routing, power, and the timing and constraint checks), and its
power figure again after the partition's release run, which the top's power
reads (commit ed56ea2). The top's release run was then made at that commit.

Partition
^^^^^^^^^

``signoff run signoff/book_partition.toml -j 8 --release`` at 7768bda took
44 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 1615 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS book_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS
     - +3.3 ps, ``rst`` to the enable of ``u_delta_classifier.u_stage7_gate``
   * - hold
     - +4.6 ps
   * - static IR
     - VDD 0.44%, VSS 0.47% (at most 0.5%)
   * - power at the workload
     - 31.35 mW
   * - coverage
     - 523 of 523 lines, 204 of 204 branches
   * - mutants
     - 29 of 30, 20 of 20 in control logic
   * - cells, die
     - 37,335 synthesized, 24,616 um2

Top
^^^

``signoff run signoff/event_reconstructor.toml -j 10 --release`` at ed56ea2,
after the partition's release run, took 95 minutes, 90 of them in the drc
check.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5390 s
           note: the deck ran on 505 of the die's 2522 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS event_reconstructor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS
     - +41.5 ps, ``u_image_steer.partition_started[5]`` to
       ``u_event_merge.credits_left[17]``
   * - output setup, func SS
     - +94.7 ps, ``u_trade_steer.credit_count[10]`` to ``trd_ready``
   * - hold
     - +6.9 ps
   * - static IR from the bumps
     - VDD 1.32%, VSS 1.26% (at most 1.9%)
   * - power at the workload
     - 277.8 mW, each partition copy at 31.35 mW
   * - coverage
     - 920 of 920 lines, 355 of 355 branches
   * - mutants
     - 29 of 30, 20 of 20 in control logic (2 more proved equivalent)
   * - goals
     - 1000 images per 1000 cycles, ``bench_latency_cycles`` 16, die
       251,383 um2
   * - cells
     - 15,915 synthesized, 5,673.5 um2 of cells

The one mutant that the draw counts as a survivor is the scan_en of rank 1's
clock gate in ``trade_attribution`` stuck at 1. The project's ``make
clock-gates`` catches it on the RTL, as the record of the mutant tests says.


Own checks
^^^^^^^^^^

The own checks of ``make signoff`` ran on the clean checkout's layouts and all
passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - ``make flat-timing``
     - 183
     - PASS, setup and hold met in every mode at every corner
   * - ``make scan-shift-partition``
     - 200
     - every chain shifts
   * - ``make scan-shift-top``
     - 34
     - every chain shifts
   * - ``make xcheck``
     - 3
     - passes
   * - ``make targets``
     - 8
     - PASS, SLVT 12.6% and 25.0%, channels 9.924 um, spine 30.204 um
   * - ``make top-grid-ir``
     - 5
     - passes
   * - ``make clock-levels``
     - 114
     - passes
   * - ``make handoff``
     - 154
     - PASS, every view read back; the top's model agrees with the routed
       top within 1.2 ps at SS
   * - ``make ir-peak``, after the top's run
     - under 60
     - PASS, sums VDD 2.438% and VSS 2.398% against 3%

CI
~~

``.ci/run`` passed on a clean clone of 158238b, with an empty ``HOME``, in 17 min 14 s while the top's release run
was going: 16 steps, none failed.
