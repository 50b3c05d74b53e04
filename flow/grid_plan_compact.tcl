# ======================================================================
# grid_plan_compact.tcl    Supply grid of the compact build
# ======================================================================

# The regular grid of the power grid plan (section 9.1) on the compact
# outline: the same straps, pitch and stacks, fewer of them. The
# grid script draws from them and stops when the drawn straps differ, and
# scripts/check_grid.py reads the same lines to judge a DEF. Each line is
# "set grid_plan(KEY) VALUE"; lengths are in um from the die's origin.

# M9: full-height straps of VDD and VSS alternate at half the pitch, so
# each net has one strap every pitch. The first strap is VDD. Its place
# puts a strap of each net wholly inside both mesh fence columns; with a
# VDD strap over the east column's edge, the generator added a stray M9
# piece to reach the rails between the macro rows there.
set grid_plan(m9_width)     1.2
set grid_plan(m9_pitch)     5.04
set grid_plan(m9_first)     2.484
set grid_plan(m9_count)     44
set grid_plan(m9_first_net) VDD

# M8: narrow straps midway between two rails in the south and north
# bands only. They join M9 only and are wiring, not pins.
set grid_plan(m8_width)     0.08
set grid_plan(m8_pitch)     10.8

# Via stacks from the rails (M2) to M9: one cut on each layer. A rail
# segment of each net reaches a stack of its net within this distance of
# each of its ends.
set grid_plan(stack_cuts)   1
set grid_plan(rail_reach)   5.04
