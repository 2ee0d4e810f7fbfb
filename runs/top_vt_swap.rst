Giving SLVT back on the routed top
==================================

The top rebuilt from the frozen RTL (layout 3d3eb11) had 11,955 SLVT cells of
40,749, 29.3% against the limit of 28%. The SLVT pass of setup repair before
detailed routing resizes cells across the whole design, and most of them stood
on paths that already met. At the end of the repair stage on the routed layout,
half of the SLVT cells had more than 88 ps of setup slack at SS.

The repair stage now ends by swapping SLVT cells with at least 60 ps of setup
slack to their LVT flavor, most slack first, until a quarter of the cells are
SLVT. The flavors share outline and pins, so every wire stays and only the
GDS changes. The cells swapped had about 120 ps of slack or more.

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT cells
     - Share
     - Flow setup at SS
     - Flow hold at FF
   * - Before the swap (3d3eb11)
     - 11,955
     - 29.3%
     - -4.0 ps
     - +9.3 ps
   * - After the swap (01ea492)
     - 10,187
     - 25.0%
     - -4.0 ps
     - +9.3 ps

``make targets`` passes on the new layout. The flow's own figure of -4.0 ps is
on two ends from ``trd_data[6]``, where the flow reads about 7 ps worse than
sign-off. A trial that limited the SLVT pass of setup repair to a few cells at
a time reached 7.0% but lost 20 ps of setup, and was not kept.
