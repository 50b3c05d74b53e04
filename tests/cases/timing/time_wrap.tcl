# ======================================================================
# time_wrap.tcl    Slack at every block pin of the trial top
# ======================================================================

set here     [file dirname [file normalize [info script]]]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view     $::env(WRAP_VIEW)
set corner   $::env(WRAP_CORNER)
set mode     $::env(WRAP_MODE)
set views    [file normalize $::env(WRAP_VIEWS)]
set output   $::env(WRAP_OUT)

if {$view ni {flat model} || $corner ni {SS TT FF} || $mode ni {func shift capture}} {
  error "time_wrap: view $view, corner $corner, mode $mode"
}

set_thread_count 4

# Libraries of one corner
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Block as netlist or as model
if {$view eq "flat"} {
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_verilog $views/psd_top.v
} else {
  set model $views/psd_top_${mode}_$corner.lib
  with_output_to_variable messages { read_liberty $model }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning} $line]} {
      puts "time_wrap: model warning: $line"
    }
  }
}
set wrapper $here/psd_wrap.v
if {[info exists ::env(WRAP_NETLIST)]} {
  set wrapper $::env(WRAP_NETLIST)
}
read_verilog $wrapper
link_design psd_wrap
read_spef $::env(WRAP_SPEF)
if {$view eq "flat"} {
  read_spef -path u_block $views/psd_top.spef
}

set top_sdc $here/psd_wrap.$mode.sdc
if {[info exists ::env(WRAP_SDC)]} {
  set top_sdc $::env(WRAP_SDC)
}
with_output_to_variable messages {
  read_sdc $top_sdc
  if {[info exists ::env(WRAP_EXTRA_SDC)]} {
    read_sdc $::env(WRAP_EXTRA_SDC)
  }
}
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp -nocase {warning} $line]} {
    puts "time_wrap: constraint warning: $line"
  }
}

# Flat, the block's own exceptions between its registers apply too, with
# their objects under u_block, and no path inside the block may fail.
if {$view eq "flat"} {
  set input [open $views/psd_top_${mode}_$corner.sdc r]
  set exceptions 0
  foreach line [split [read $input] \n] {
    if {![regexp {^set_(max_delay|false_path)\s} $line] || ![regexp {get_(cells|pins)} $line]} {
      continue
    }
    foreach {match query patterns} [regexp -all -inline {\[get_(cells|pins) (\{[^\}]*\}|[^\s\]]+)\]} $line] {
      set scoped [lmap pattern [string trim $patterns "{}"] {string cat u_block/ $pattern}]
      set line [string map [list $match "\[get_$query {$scoped}\]"] $line]
    }
    with_output_to_variable messages { eval $line }
    if {[regexp -nocase {warning} $messages]} {
      error "time_wrap: $line: $messages"
    }
    incr exceptions
  }
  close $input
  if {$exceptions == 0} {
    error "time_wrap: no exception of the block in psd_top_${mode}_$corner.sdc"
  }
  set registers [all_registers]
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -from $registers -to $registers -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "time_wrap: no $check path between the block's registers"
    }
    puts [format "time_wrap: flat %s %s, %d exceptions, worst %s inside the block %.2f ps at %s" \
      $mode $corner $exceptions $check $worst $end]
    if {$worst < 0} {
      error "time_wrap: $check fails inside the block in the top"
    }
  }
}

# Slack at each block pin: inputs at their driver's output, outputs at the
# top port that they drive.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

set clocks {core_clk mesh_clk apb_pclk}
set csv [open $output w]
puts $csv "pin,direction,setup,hold"
set pins 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clocks} {
    puts $csv "$name,clock,none,none"
    incr pins
    continue
  }
  if {$direction eq "input"} {
    set label [string map {[ _ ] {}} $name]
    set vertex [get_pins u_drive_$label/Y]
  } else {
    set vertex $port
  }
  set setup [slack_text [get_property $vertex slack_max]]
  set hold  [slack_text [get_property $vertex slack_min]]
  puts $csv "$name,$direction,$setup,$hold"
  incr pins
}
close $csv
puts "time_wrap: $view $mode $corner, $pins block pins written to [file tail $output]"
