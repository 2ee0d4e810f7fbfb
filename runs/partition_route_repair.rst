Repairing the routed partition
==============================

The partition's whole sign-off run of layout 74c6158 missed setup by 8.4 ps
from the reset input to three clock gates, and read 25 pins over the 320 ps
slew limit beside the event FIFO. Both were left by the flow, which repaired
nothing after detailed routing. A repair stage on the routed layout, ahead of
fill, now closes them.

Cause
-----

Every clock gate's enable is the OR of its own enable and the reset, and the
reset enters on the east edge. The placer left the OR of each gate near the
reset's buffer tree, up to 100 um from its clock gate, and the repair then
drove that wire with a pair of inverters. The clock gates sit high in their
trees (87 ps of insertion against 243 ps at the registers), so the enable had
about 150 ps from the reset pin.

.. code-block:: text

   rst (in)                      768.4
   input6814/Y  BUFx12f          785.7
   rebuffer7574/Y INVx8          798.3
   rebuffer7575/Y INVx8          811.7
   rebuffer4364/Y BUFx12f        833.1
   remap7302/Y  OR2x6            868.9
   rebuffer7117/Y INVx8          894.6
   rebuffer7118/Y INVx2          922.9   u_stage7_gate ENA, required 915.7

The slew misses came from the scan flop
``u_queue_update.stage9_new_aligned[197]``, whose loads lie 63 um away with no
buffer after routing.

Fix
---

The new stage ``13_eco`` opens the routed database and, once, gives each clock
gate a copy of its enable gate beside it. The copy's reset input leaves the
reset tree at its root, at the input buffer, and the buffers and inverters that
then drive nothing are removed. Slew, setup and hold are then repaired on the
extracted routes. Cells that the repair leaves alone are locked while the new
ones are legalized, and only the nets that a new, resized or moved cell touches
are routed again. The stage repeats for up to three rounds until the extracted
layout meets timing. Hold is padded only where it misses, since each round
otherwise padded about 1,100 narrow ends again.

.. list-table::
   :header-rows: 1

   * - Try
     - Flow setup at SS
     - Sign-off setup at SS
     - Cells
   * - No repair after routing (74c6158)
     - -20.5 ps
     - -8.4 ps
     - 54,194
   * - One round of repair, hold padded
     - -15.0 ps
     - -0.04 ps
     - 55,337
   * - Three rounds, enable drivers moved beside the gates
     - -7.8 ps
     - -5.5 ps
     - 57,564
   * - Three rounds, hold padded only where it misses
     - -7.3 ps
     - not run
     - 54,208
   * - Enable gates copied, fed from the tree's root
     - +2.3 ps
     - +3.5 ps
     - 54,215

Moving the drivers alone did not help, since the repair buffered the OR's
long output again. Copies fed from the middle of the reset tree got four more
inverters from the repair and missed by 6.6 ps in the flow. That try also let setup repair
move cells, which changed 3,881 cells in its second round and left 47 router markers,
so the stage now repairs setup without moving cells.

Sign-off
--------

``signoff run signoff/book_partition.toml --only slack,electrical`` on the
kept layout (acdfa3b):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail pending/slew/func/SS: nothing fails under the pending row ...
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row ...
   figures: period_ns=0.8889 setup_slack_ns=0.003461 hold_slack_ns=0.004595

Both failed only on their pending rows, which were then removed. The stage's
three rounds took about 12 minutes on eight threads, and each round's detailed
route ended with no marker. Utilization stays at 62.7%.
