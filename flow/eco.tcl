# ======================================================================
# eco.tcl    Kit-update ECO on the frozen routed database
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set kit_dir  [file normalize $::env(KIT_DIR)]
set start_db [file normalize $::env(ECO_START)]
set rules    $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# The ban joins the frozen build's list, and the updated layer values
# replace the platform's. Nothing else differs from the frozen build.
# The list covers every threshold voltage of the kit, of which only LVT
# and SLVT are read.
source $kit_dir/dont_use.tcl
set banned_cells {}
foreach name $kit_update_dont_use {
  if {[llength [get_lib_cells -quiet */$name]] > 0} {
    lappend banned_cells $name
  }
}
set_dont_use $banned_cells

set ::clock_tree_built 1
read_db $start_db
read_constraints $sdc_file
source $kit_dir/setRC.tcl
add_shift_mode
set_routing_layers -signal M2-M7 -clock M2-M7

# Reads the routed wires back through the updated rules
proc extract_updated {name} {
  global rules results
  extract_parasitics -ext_model_file $rules
  write_spef $results/$name.spef
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $results/$name.spef
  }
}

# ----------------------------------------------------------------------
# Start database under the updated kit
# ----------------------------------------------------------------------

extract_updated 6_start
report_corner_slacks eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 1 -group_path_count 5 > $reports/eco_start_setup.rpt
report_checks -path_delay min -corner fast -digits 1 -group_path_count 5 > $reports/eco_start_hold.rpt

# ----------------------------------------------------------------------
# Banned instances
# ----------------------------------------------------------------------

# A drive-1 SLVT cell takes its LVT twin, which has the same footprint
# and pins, so its wires stay. A wide AOI or OAI cell is banned in every
# threshold voltage and has no twin; it stops the stage.
set banned_masters {}
foreach name $kit_update_dont_use {
  dict set banned_masters $name 1
}
set swapped 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned_masters $master]} {
    continue
  }
  set twin_name [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin_name eq $master || $twin eq "NULL" || [dict exists $banned_masters $twin_name]
      || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: no replacement for [plain_name $inst] ($master)"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "eco: $swapped banned instances replaced"

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# The margins are those of the frozen build's routing stage. Slew,
# capacitance and setup are repaired with the scan enable held low.
set setup_margin 15
set hold_margin  5

remove_fillers
set repair_pass design
source $::env(ECO_REPAIR_TCL)

# A build may ask for the design pass again with the scan enable released
# and its paths cut (ECO_SCAN_ENABLE_SLEW), so that the slews of its tree,
# which case analysis holds constant above, are judged on the extracted
# wires as sign-off judges them.
if {[info exists ::env(ECO_SCAN_ENABLE_SLEW)]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  report_check_types -max_slew -violators
  set repair_pass design
  source $::env(ECO_REPAIR_TCL)
  report_check_types -max_slew -violators
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}

# Hold in both modes with the scan enable released, as in the frozen
# build. Its own paths are left out meanwhile, because a released enable
# is timed against the APB clock's registers as functional data.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set repair_pass hold
source $::env(ECO_REPAIR_TCL)
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Fill, as in the frozen build
# ----------------------------------------------------------------------

set fill_cells {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# The router checks the filled rows again and mends any spacing that a
# decap cell in a new gap breaks.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set report [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations router violations"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $results/6_finish.odb
write_def $results/6_finish.def

set physical_only {TAPCELL_ASAP7_75t_L}
foreach vt {L SL} {
  lappend physical_only DECAPx*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $results/6_finish.v

extract_updated 6_finish
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_corner_slacks eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 1 -group_path_count 5 > $reports/eco_final_setup.rpt
report_checks -path_delay min -corner fast -digits 1 -group_path_count 5 > $reports/eco_final_hold.rpt
puts "eco: [llength [[block] getInsts]] instances"
