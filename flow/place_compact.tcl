# ======================================================================
# place_compact.tcl    Global placement, repair, legalization
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The channels' own cells fill about 0.61 of their rows in the compact
# outline, so the local density cap stands a little above that and keeps
# each bank's datapath in its channel rather than spilt into the bands.
set placement_density 0.65

global_placement -timing_driven -density $placement_density

# The scan chains are stitched after the clock tree, in its order.

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# A port held by case analysis keeps all its loads through repair, so the
# scan enable is released while repair builds its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_macros
global_connect
check_supplies

# Unconstrained endpoints, unclocked registers and ports without delay
# all stop the flow here, except the scan inputs of the flops, which the
# chains reach only after the tree. The tree stage checks again.
with_output_to_variable setup_report { check_setup -verbose }
puts -nonewline $setup_report
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
set faults 0
foreach line [split $setup_report \n] {
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $line -> count]} {
    if {$count != $scan_flops} {
      incr faults
    }
  } elseif {[regexp -nocase {warning} $line]} {
    incr faults
  } elseif {[regexp {^\s+\S+/(\S+)$} $line -> pin] && $pin ne "SI"} {
    incr faults
  }
}
if {$faults > 0} {
  error "constraints: check_setup is not clean"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 1 > $reports/3_place_setup.rpt

set instances [llength [[block] getInsts]]
puts "place: $instances instances"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/3_place.v
