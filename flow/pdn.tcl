# ======================================================================
# pdn.tcl    Rails, M8 and M9 straps, macro connections
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------

set m9_width   1.2
set m9_spacing 1.6
set m8_width   0.08
set m8_pitch   10.8
set bar_pitch  0.768

# One VDD and VSS pair of M9 straps runs down the middle of every column
# of the floorplan, so that each macro and each strip of rows between
# macros has both nets above it. Further pairs go between them so that no
# two are more than 10 um apart, because a rail segment of 35 um between
# stacks already dropped 47 mV at the slow corner.
set m9_columns [list \
  [expr {$core_left + $mesh_column / 2}] \
  [expr {$column_a0 + $bank_width / 2}] \
  [expr {($channel_a_left + $channel_a_right) / 2}] \
  [expr {$column_a1 + $bank_width / 2}] \
  [expr {($center_left + $column_list - $keepout) / 2}] \
  [expr {$column_list + $list_width / 2}] \
  [expr {$column_b0 + $bank_width / 2}] \
  [expr {($channel_b_left + $channel_b_right) / 2}] \
  [expr {$column_b1 + $bank_width / 2}] \
  [expr {$core_right - $mesh_column / 2}] \
]
set m9_gap   10.0
set m9_pairs {}
foreach west [lrange $m9_columns 0 end-1] east [lrange $m9_columns 1 end] {
  set steps [expr {int(ceil(($east - $west) / $m9_gap))}]
  for {set step 0} {$step < $steps} {incr step} {
    lappend m9_pairs [expr {$west + ($east - $west) * $step / $steps}]
  }
}
lappend m9_pairs [lindex $m9_columns end]

# M8 runs parallel to the rails and to the macros' supply bars, and a
# strap that covered one of them would cut it off from the M9 stacks. So
# the M8 straps are narrow and lie midway between two rails, or between
# two bars over a macro, where they join only the M9 straps above them.
# Over the bands they stop short of the macro rows.
set m8_spacing  [expr {9 * $row_height - $m8_width}]
set m8_south    [expr {6.5 * $row_height}]
set north_band  [expr {$macro_bottom + $rows_height - $core_bottom}]
set m8_north    [expr {(ceil($north_band / $row_height) + 6.5) * $row_height}]
set band_height [expr {min($macro_bottom - $core_bottom, $core_height - $north_band)}]
set m8_pairs    [expr {int(($band_height - 2 * 6.5 * $row_height - $m8_spacing) / $m8_pitch) + 1}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach offset [list $m8_south $m8_north] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $offset -number_of_straps $m8_pairs -starts_with POWER
}
foreach center $m9_pairs {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $core_width -number_of_straps 1 -starts_with POWER \
    -offset [expr {$center - ($m9_spacing + $m9_width) / 2 - $core_left}]
}

# Single cuts between the rails and M9 are enough for the current of a
# rail segment and keep each stack to about one track on M3 to M7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width, which the
# M9 straps above reach by stacks through M5 to M8.
define_pdn_grid -macro -name rams -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram7_256x32} -halo {0 0 0 0}
add_pdn_stripe -grid rams -layer M8 -width $m8_width \
  -spacing [expr {2.5 * $bar_pitch - $m8_width}] -pitch [expr {8 * $bar_pitch}] \
  -offset [expr {0.3125 * $bar_pitch}] -starts_with POWER
add_pdn_connect -grid rams -layers {M4 M9} -max_columns 1 -max_rows 1
add_pdn_connect -grid rams -layers {M8 M9} -cut_pitch 0.114

pdngen
