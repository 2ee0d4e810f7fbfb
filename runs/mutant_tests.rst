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
