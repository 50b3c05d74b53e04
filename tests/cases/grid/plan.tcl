# ======================================================================
# plan.tcl    Grid plan of the grid check's cases
# ======================================================================

# Two straps of each net over a core 9.72 um wide
set grid_plan(m9_width)     1.2
set grid_plan(m9_pitch)     5.04
set grid_plan(m9_first)     2.04
set grid_plan(m9_count)     2
set grid_plan(m9_first_net) VDD

set grid_plan(m8_width)     0.08
set grid_plan(m8_pitch)     10.8

set grid_plan(stack_cuts)   1
set grid_plan(rail_reach)   5.04
