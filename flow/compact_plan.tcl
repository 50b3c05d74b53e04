# ======================================================================
# compact_plan.tcl    Outline and columns of the compact build
# ======================================================================

# The figures of the specification's compact floorplan. The floorplan
# script places from them and scripts/check_floorplan.py --plan reads the
# same lines. Each line is "set compact_plan(KEY) VALUE", lengths in um.

# Die from the origin, 1.6:1, on whole rows and sites
set compact_plan(die_width)          224.208
set compact_plan(die_height)         140.130
set compact_plan(die_area_max)       31500.0
set compact_plan(core_margin)        1.080

# Starting utilization of the low-power netlist's cells and macros
set compact_plan(utilization)        57.7

# Columns, west to east: mesh fence, bank, channel, bank, center (list
# macros with their keep-out), bank, channel, bank, mesh fence
set compact_plan(mesh_column)        5.130
set compact_plan(center_column)      13.32
set compact_plan(keepout)            4.0
set compact_plan(macro_gap)          0.48

# The frozen outline's core and the marks along its north edge: die edge,
# APB stretch, channel A, center column, channel B, die edge (section 8)
set compact_plan(frozen_core_left)   1.080
set compact_plan(frozen_core_width)  235.926
set compact_plan(frozen_north_marks) {0.0 2.0 38.324 40.324 76.788 110.038 128.034 161.284 197.748 238.086}
