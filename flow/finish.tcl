# ======================================================================
# finish.tcl    Fill, supplies, final views and reports
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_route
add_shift_mode

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# The rows were filled before detailed routing. Any gap that a later
# edit opened takes plain fillers, since decap cells placed after routing
# can break the spacing to wires already drawn.
set fillers {
  FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which would drop
# the router's patches.
write_db  $results/6_finish.odb
write_def $results/6_finish.def

set physical_only {TAPCELL_ASAP7_75t_L}
foreach vt {L SL} {
  lappend physical_only DECAPx*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $results/6_finish.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_finish.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/6_finish.spef
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slacks final
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -digits 1 -group_path_count 5 > $reports/6_finish_setup.rpt
report_checks -path_delay min -corner fast -digits 1 -group_path_count 5 > $reports/6_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "final: [llength [[block] getInsts]] instances"

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
