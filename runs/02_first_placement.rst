.. ----------------------------------------------------------------------
.. 02_first_placement.rst    First floorplan and placement
.. ----------------------------------------------------------------------

==================================
Run 02: first floorplan, placement
==================================

The floorplan follows the specification's section on the floorplan: two
rows of bank macros facing across channels A and B, the list macros in the
center column, the mesh stages fenced at the west and east edges, and pins
by edge. The die is sized from the synthesized area for 51% starting
utilization at 1.6:1.

The figures of the clean build of commit 72ff9d8 are given in the following
table.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Die                                    237.924 x 148.770 um (1.599:1)
Starting utilization                   50.97 %
After scan flop swap                   52.89 %
Placed utilization                     54.5 %
Placed instances                       38,158
WNS / TNS at SS, ideal clocks          +110.8 ps / 0
Worst mesh_clk path                    +126.7 ps (west to east stage)
Scan chains                            6 x 1,321 core, 1,088 mesh, 79 APB
=====================================  ===============================

Cause and fix found while iterating. In the first floorplan the two macro
rows abutted and the list macros stood 0.01 um from the bank columns. The
router's rule check then gave 228 M4 spacing faults between a macro's supply
bars and its neighbour's obstruction. Every macro now keeps 0.48 um (ten M4
pitches) from the next, so the rows measure 94.08 um together instead of the
plan's 93.6 um, and the floorplan check refuses macros closer than 0.2 um.

=============================  ===========  ==================  ==========
Floorplan                      Rule faults  WNS place / grt     Mesh worst
=============================  ===========  ==================  ==========
Abutting rows, M9 gap 12 um    228          +24.3 / +58.3 ps    +24.3 ps
Abutting rows, M9 gap 10 um    228          +94.5 / +71.2 ps    +140 ps
0.48 um macro gaps             0            +72.4 / +77.9 ps    +131 ps
=============================  ===========  ==================  ==========

The three rows above were taken on the netlist of an earlier synthesis of
the same units, before the counters were split. The mesh middle segment is
repeated by the placer with about seven small inverters per wire, 780 to
900 ps of the 970 ps available, so the clock-tree stage must size these
repeaters and hold the skew between the two fence columns.

Not checked: clock tree, hold, routed timing.
