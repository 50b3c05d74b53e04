# ======================================================================
# route.tcl    Global route, repair and detailed route
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage 5_cts
add_shift_mode

# The tree is sized for trunks on M5. A build whose router takes them down
# to the thin layers, where their edges come later than the tree allowed
# for, keeps its clock nets higher (CLOCK_LAYERS).
set clock_layers M2-M7
if {[info exists ::env(CLOCK_LAYERS)]} {
  set clock_layers $::env(CLOCK_LAYERS)
}
set_routing_layers -signal M2-M7 -clock $clock_layers

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

global_route -verbose -congestion_report_file $reports/6_grt_overflow.rpt
estimate_parasitics -global_routing
report_corner_slacks route_estimate

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

set setup_margin 15
set hold_margin  5

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# Hold in both modes, with the scan enable released as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $hold_margin
}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_grt_overflow.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_wire_length -summary
report_checks -path_delay max -corner slow -digits 1 -group_path_count 5 > $reports/6_grt_setup.rpt

report_corner_slacks grt
write_db $results/6_grt.odb

# Detailed routing starts only from a global route without overflow,
# which global_route itself enforces, and with setup missed by no more
# than 2% of the core_clk period.
set setup_floor -19
set setup_slack [worst_slack -max -scene slow]
if {$setup_slack < $setup_floor} {
  error "route: setup slack $setup_slack ps at global route, below $setup_floor ps"
}

# ----------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------

# Decap cells take the empty rows before detailed routing, which then
# routes around their M1 shapes. Plain fillers alone would leave about
# 450,000 one- and two-site instances for sign-off to read. Each gap
# takes cells of its neighbours' threshold voltage, and gaps of an odd
# site count end in a one-site filler.
set fill_cells {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1

set report [open $reports/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations router violations"

write_db  $results/6_route.odb
write_def $results/6_route.def

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_route.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/6_route.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slacks route
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -corner slow -digits 1 -group_path_count 5 > $reports/6_route_setup.rpt
report_checks -path_delay min -corner fast -digits 1 -group_path_count 5 > $reports/6_route_hold.rpt
report_wire_length -summary
