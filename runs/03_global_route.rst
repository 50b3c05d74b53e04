.. ----------------------------------------------------------------------
.. 03_global_route.rst    Global route of the first placement
.. ----------------------------------------------------------------------

=================================
Run 03: global route, congestion
=================================

One global route on M2 to M7 was run on the placement of run 02 to test the
review finding on the channel cut (R9). The router's summary from the clean
build of commit 72ff9d8 reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              780350        201291           25.79%             0 /  0 /  0
   M5             1232178        160016           12.99%             0 /  0 /  0
   M6              914709        266510           29.14%             0 /  0 /  0
   Total          5680568       1057924           18.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 704403 um

No gcell edge is left short of tracks after the router's repair passes, and
WNS at the global-route estimate is +61.9 ps at SS with ideal clocks. The
congestion picture (placed_congestion.png, drawn from a second global
route of the same DEF in the picture tool, so its figures are not the
flow's) shows heat only at the channel
mouths along the north and south edges of the macro rows and over the
macros, where M1 to M4 are blocked. The bands are mostly empty, so no
density change was made.

M6, which carries the mesh bus over the macros, is the most used layer at
29%, against the plan's estimate of 37% over the rows alone.
