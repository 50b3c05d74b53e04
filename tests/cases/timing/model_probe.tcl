# ======================================================================
# model_probe.tcl    Does a scan enable held high move a model's arc?
# ======================================================================
#
# The low-power build's shift-mode models read the setup arc of
# m_idx_tready about 15 ps worse than flat timing of the same netlist.
# This probe shows where that comes from. In one session it times the
# routed block with the functional-mode model constraints of one corner,
# writes a model, holds the scan enable pin PROBE_PIN at 1 by case
# analysis, times again and writes a second model. The probe passes only
# if the path report from PROBE_PORT is the same in both states while the
# models' setup arc on PROBE_PORT differs by more than PROBE_BAR ps: the
# model then moves with a constant that no timed path sees. Given a pin
# that does not move the arc, it fails.

set here    [file dirname [file normalize [info script]]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set results [file normalize $::env(PROBE_RESULTS)]
set corner  $::env(PROBE_CORNER)
set port    $::env(PROBE_PORT)
set pin     $::env(PROBE_PIN)
set bar     $::env(PROBE_BAR)
set output  [file normalize $::env(PROBE_OUT)]

if {$corner ni {SS TT FF}} {
  error "model_probe: corner $corner"
}
file mkdir $output
set_thread_count 4

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x32.lef} {
  read_lef $lef_dir/$lef
}
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $results/6_final.odb
read_spef $results/handoff/psd_top.spef

# The constraints from which the hand-off wrote the functional model
set constraints $results/handoff_work/psd_top.func.$corner.model.sdc
if {![file exists $constraints]} {
  error "model_probe: no $constraints, write the views first"
}
set ::clock_tree_built 1
read_sdc $constraints

if {[llength [get_ports -quiet $port]] != 1} {
  error "model_probe: no port $port"
}
if {[llength [get_pins -quiet $pin]] != 1} {
  error "model_probe: no pin $pin"
}

# First value of the setup_rising table of one input pin in a model
proc setup_arc {file port} {
  set input [open $file r]
  set text [read $input]
  close $input
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "model_probe: no pin $port in [file tail $file]"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set group [string range $text $start $end]
  set at [string first "timing_type : setup_rising;" $group]
  if {$at < 0 || ![regexp {values\("([-0-9.]+)} [string range $group $at end] -> value]} {
    error "model_probe: no setup arc on $port in [file tail $file]"
  }
  return $value
}

proc path_report {port} {
  with_output_to_variable text {
    report_checks -from [get_ports $port] -path_delay max -group_path_count 50 \
      -endpoint_path_count 4 -digits 2 -format end
    report_checks -from [get_ports $port] -path_delay max -digits 2 -fields slew
  }
  if {![regexp {slack \(MET\)|slack \(VIOLATED\)} $text]} {
    error "model_probe: no timed path from $port"
  }
  return $text
}

set before_report [path_report $port]
write_timing_model -library_name probe_before $output/before.lib
set before [setup_arc $output/before.lib $port]

set_case_analysis 1 [get_pins $pin]
set after_report [path_report $port]
write_timing_model -library_name probe_after $output/after.lib
set after [setup_arc $output/after.lib $port]

set same [expr {$before_report eq $after_report}]
set moved [expr {$after - $before}]
set file [open $output/paths.rpt w]
puts $file $before_report
puts $file "---- with $pin held at 1 ----"
puts $file $after_report
close $file

puts [format "model_probe: %s %s setup arc %.2f ps, with %s held at 1 %.2f ps (%+.2f ps); path report %s" \
  $corner $port $before $pin $after $moved [expr {$same ? "the same" : "changed"}]]
if {!$same} {
  error "model_probe: the path report from $port changed with $pin held at 1"
}
if {abs($moved) <= $bar} {
  error "model_probe: the model's arc moved by no more than $bar ps"
}
puts "model_probe: the model's arc moves with a constant that no timed path from $port sees"
