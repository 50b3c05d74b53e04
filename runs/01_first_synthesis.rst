.. ----------------------------------------------------------------------
.. 01_first_synthesis.rst    First synthesis and cell count
.. ----------------------------------------------------------------------

=====================================
Run 01: first synthesis, cell count
=====================================

The full RTL at 32 lanes was synthesized with the functional constraints,
LVT cells at the SS corner, flops restricted to types with a scan twin, and
registers kept in true polarity. The counts are from the synthesis report of
commit 72ff9d8.

The cell counts are given in the following table.

=================  =========
Item               Count
=================  =========
Cells              28,020
Flip-flops         9,098
Clock gates        33
Macros             10
Inverters          7,569
Other logic        11,293
Ties               17
Worst slack (est)  +106.6 ps
=================  =========

The inverters are mostly on register outputs. ASAP7 flops without reset
have only a QN output, and true polarity is kept so that equivalence and the
sign-off register match hold without retiming notes.

Placement of this netlist gave 38,158 instances (run 02), against the
plan's recount of about 37,500 and the mission's figure of about 50,000.
MERGE_LANES stays at 32, because 16 lanes gave 28,753 cells and 9,640 flops
with the same synthesis settings (the half-select muxes and the 128-bit low-half register of
each bank outweigh the 16 comparators that it saves). Nothing is added to
reach a size.

Not checked in this run: timing beyond the synthesis estimate.
