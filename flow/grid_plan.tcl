# ======================================================================
# grid_plan.tcl    Supply grid of the regular-grid build
# ======================================================================

# The figures of the specification's power grid plan (section 9.1). The
# grid script draws from them and stops when the drawn straps differ, and
# scripts/check_grid.py reads the same lines to judge a DEF. Each line is
# "set grid_plan(KEY) VALUE"; lengths are in um from the die's origin.

# M9: full-height straps of VDD and VSS alternate at half the pitch, so
# each net has one strap every pitch. The first strap is VDD.
set grid_plan(m9_width)     1.2
set grid_plan(m9_pitch)     5.04
set grid_plan(m9_first)     2.04
set grid_plan(m9_count)     47
set grid_plan(m9_first_net) VDD

# M8: narrow straps midway between two rails in the south and north
# bands, and over the macros midway between two supply bars. They join
# M9 only and are wiring, not pins.
set grid_plan(m8_width)     0.08
set grid_plan(m8_pitch)     10.8

# Via stacks from the rails (M2) to M9: one cut on each layer. A rail
# segment of each net reaches a stack of its net within this distance of
# each of its ends.
set grid_plan(stack_cuts)   1
set grid_plan(rail_reach)   5.04
