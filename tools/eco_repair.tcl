# ----------------------------------------------------------------------
# eco_repair.tcl    ECO repair hook run with laypnr
# ----------------------------------------------------------------------

# repair_routed_timing repairs on wires extracted with the updated rules,
# routes what it changed, extracts again and takes back a round that
# ends worse. The design pass repairs slew, capacitance and setup, the
# hold pass hold alone.
set extract_args [list -ext_model_file $rules]
if {$repair_pass eq "design"} {
  repair_routed_timing -skip_hold -setup_margin $setup_margin -extract_args $extract_args
} elseif {$repair_pass eq "hold"} {
  repair_routed_timing -skip_design -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args -hold_missed_only \
    -extract_args $extract_args
} else {
  error "eco_repair: unknown pass $repair_pass"
}
