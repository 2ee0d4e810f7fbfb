Better tests for the mutant survivors
=====================================

The whole sign-off runs of c8561c9 and 01ea492 passed their mutants checks
but left survivors: three at the partition and five at the top. Each survivor
was applied to a scratch copy of the RTL. The old bench passed all twelve runs
on each, and the new bench fails on every one that the ports can show, while
the unmutated RTL passes.

The ``trades`` run now fills each side's directory twice, to 64 and to 63
records, keeps a remainder at every rank with each price bit at 0 and 1, and
holds an image on its records beside another key's write-back. The
``same_key`` run gives keys one instrument bit apart their own queue
estimates. The two runs grew from 5,222 to 10,776 and from 2,303 to 3,142
cycles, and all twelve runs still take under 15 s of simulation.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Now
   * - partition
     - a directory instrument bit inverted
     - caught by ``trades``
   * - partition
     - the bid store's address bit 4 stuck at 1
     - caught by ``same_key``
   * - partition
     - ``print_lag`` bit 6 inverted
     - survives, not visible at the ports
   * - top
     - ``stage7_new_prices`` bit 34 stuck at 0
     - caught by ``trades``
   * - top
     - a constant bit of the read encoder's ``group_first``
     - caught by ``trades``
   * - top
     - a rank clock gate's ``scan_en`` stuck at 1
     - survives, not visible at the ports
   * - top
     - the ask store's write stuck at 1 in its read enable
     - caught by ``trades``
   * - top
     - a directory write condition bit stuck at 1
     - caught by ``trades``

``signoff run CONFIG --only mutants -j 4`` on the bench of 9177829:

.. code-block:: text

   partition  all: 29 of 30 caught (was 27); control: 20 of 20 caught
   top        all: 29 of 30 caught (was 27); control: 20 of 20 caught, 2 others proved equivalent (was 18 of 20)

``print_lag`` is read only as ``print_lag < 128``, the specification's rule
that a print applies once the images searched have reached its count, modulo
256, so bit 6 changes no output. The rank gate's enable is a power saving:
with ``scan_en`` stuck at 1 the rank's registers reload the remainder they
hold, or take a wrong one only after an image's last record, and the next
image starts fresh. The sign-off's proof did not settle that on the whole top
within its time, so it stays a survivor.

The directory fills rely on the specification's rule that a print takes the
lowest free entry that no image is using, with no image in flight, where the
interface leaves storing free between 56 and 64 held records. The full-side
check that was already in the bench relies on the same rule.

The two survivors
-----------------

Both levels were run again on 5ec5094, which holds the trade port register of
8303e22 and the hand-worked cases in ``tests/cases``:

.. code-block:: text

   signoff run signoff/book_partition.toml --only bench,mutants,coverage -j 6
   PASS  bench     15 of 15, 125 s
   PASS  coverage  lines 523 of 523, branches 204 of 204, 130 s
   PASS  mutants   all: 29 of 30 caught; control: 20 of 20 caught, 317 s
         survivor 19: u_trade_attribution.print_lag[6] inverted

   signoff run signoff/event_reconstructor.toml --only bench,mutants -j 6
   PASS  bench     16 of 16, 134 s
   PASS  mutants   all: 29 of 30 caught; control: 20 of 20 caught, 2 others proved equivalent, 526 s
         survivor 19: scan_en stuck at 1 at pin SE of u_partition_0.u_trade_attribution.g_rank[1].u_rank_gate.u_cell

The new trade port register did not move the draws, and each level keeps the
same survivor as before.

Print lag bit 6
~~~~~~~~~~~~~~~

``make equiv-mutant-print-lag`` writes the mutant into a copy of
``trade_attribution.sv``, synthesizes it as the flow does (37,348 cells), and
proves that netlist against the partition's RTL and against the mutant. Both
proofs start from two cycles of ``rst`` and leave ``scan_en`` free. Both
passing makes the mutant equal to the partition at every port after a reset.

.. code-block:: text

   make equiv-mutant-print-lag THREADS=6                      (tools of da0cff8, partition RTL of 9213282)
   original RTL against the mutant's netlist   EQUIVALENT (exit 0), 14 s
   mutant RTL against the mutant's netlist     EQUIVALENT (exit 0), 13 s
   whole target with the synthesis             1 min 16 s

``make equiv-mutant-print-lag-broken`` inverts bit 7 instead, which decides
when a print applies, and ends as it must in ``NOT-EQUIVALENT (exit 1)``, with
the trade buffers' write enables as the first points that differ. Sign-off
still draws and counts bit 6 as a survivor, because its own proof does not
settle it within its minute.

Rank clock gate
~~~~~~~~~~~~~~~

With ``scan_en`` stuck at 1, rank 1's registers load in every cycle. The extra
loads either reload what the rank holds, happen while the image's first record
has not been attributed (and that record reloads every rank), or follow the
image's last record, so no port shows them. The specification now states what a
gated group does while it is idle (Clocks and resets). Sign-off's bench may not
look inside the design: a ``bind`` into the clock gate cell, tried in the bench,
failed the design check (``bench/inside``), so the check stands apart from it.

``tests/clock_gates/clock_gate_check.sv`` binds into every kit clock gate cell
and fails the run when the gated clock pulses after its enable was low through
the low phase, while the bench holds ``scan_en`` low. ``make clock-gates``
runs the bench's twelve runs on the RTL with it, and all twelve pass in 3 min.
It runs on the RTL alone, because the netlists flatten the cells that it binds
into. ``make clock-gates-broken`` ties rank 1's ``scan_en`` high in a copy of
the RTL and is refused in the ``trades`` run:

.. code-block:: text

   BENCH FAIL: event_reconstructor_tb.dut.u_partition_0.u_trade_attribution.g_rank[1].u_rank_gate.u_cell.u_gate_check pulsed with its enable low at 11000

The same mutant was also put to the equivalence proof on the partition alone,
which is inconclusive. The mutant's netlist equals the mutant (exit 0, 41 s),
but the proof against the RTL found no relation between the registers within
its budget (exit 2 after 851 s, and again after 1,398 s when the registers that
no reset sets could be chosen after the reset), because rank 1 holds other
values than the RTL's between images. It therefore stays a survivor of the
sign-off's draw at the top.
