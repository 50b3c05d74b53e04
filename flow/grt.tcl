# ======================================================================
# grt.tcl    Global route of the placed design
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set_routing_layers -signal M2-M7 -clock M2-M7

# The router writes its own file of overflowing gcells only when some are
# left, so the congestion table of every run is kept from its output.
with_output_to_variable route_report {
  global_route -verbose -allow_congestion \
    -congestion_report_file $reports/4_grt_overflow.rpt
}
puts -nonewline $route_report
set report [open $reports/4_grt_congestion.rpt w]
puts -nonewline $report $route_report
close $report

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_wire_length -summary

write_db     $results/4_grt.odb
write_guides $results/4_grt.guide
