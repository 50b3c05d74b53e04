# ======================================================================
# handoff.tcl    Abstract, timing models and copies for integration
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
set root     [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM
set design   psd_top

if {[info exists ::env(RESULTS_DIR)]} {
  set results [file normalize $::env(RESULTS_DIR)]
} else {
  set results $root/build/$design
}
set build frozen
if {[info exists ::env(HANDOFF_BUILD)]} {
  set build $::env(HANDOFF_BUILD)
}
if {$build ni {frozen eco recovery regrid fast spare tile_number lowpower compact}} {
  error "handoff: unknown build $build"
}

# Every build reads the same constraints but the speed grade and the two
# builds made from it, which have functional constraints of their own.
# The capture mode reads the shift mode's file and then its own.
set constraints(func)    [list $root/constraints/$design.func.sdc]
set constraints(shift)   [list $root/constraints/$design.shift.sdc]
set constraints(capture) [list $root/constraints/$design.shift.sdc $root/constraints/$design.capture.sdc]
if {$build in {fast spare tile_number}} {
  set constraints(func) [list $root/constraints/${design}_fast.func.sdc]
}

# The tile number drives m_idx_tdata[31:24] from registers on core_clk in
# the tile-number build. Every other build ties them low.
set tile_pins [lmap bit {24 25 26 27 28 29 30 31} {string cat m_idx_tdata\[$bit\]}]
set tied_pins [expr {$build eq "tile_number" ? {} : $tile_pins}]

set views $results/handoff
set work  $results/handoff_work
file mkdir $views $work

set_thread_count 4

# Each step runs in a session of its own, so that a timing model never
# sees a second corner's libraries and every constraint read starts from
# nothing.
set step $::env(HANDOFF_STEP)
set modes {func shift capture}
set sdc_modes $modes
if {[regexp {^model_(func|shift|capture)_(SS|TT|FF)$} $step -> mode corner]} {
  set kind model
} elseif {![regexp {^(drive|func|shift|capture|read_func|read_shift|read_capture)_(SS|TT|FF)$} $step -> kind corner]} {
  set kind $step
}
if {$kind ni {views model drive func shift capture read_func read_shift read_capture check}} {
  error "handoff: unknown step $step"
}

# ----------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------

proc read_physical_views {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/fakeram7_64x256.lef
  read_lef $lef_dir/fakeram7_256x32.lef
}

proc read_corner_libraries {corner} {
  global lib_dir
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_256x32.lib
}

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]]
}

# A constraint file must read without a single warning, since a name that
# matches nothing only warns and leaves its paths unconstrained.
proc read_constraints {files} {
  foreach file $files {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    set warnings [regexp -all -inline -nocase -line {^.*warning.*$} $messages]
    if {[llength $warnings] > 0} {
      error "handoff: [llength $warnings] warnings while reading $file"
    }
  }
}

# Real files, even where a build links to another's results
proc copy_view {source target} {
  while {[file type $source] eq "link"} {
    set source [file join [file dirname $source] [file readlink $source]]
  }
  file copy -force $source $target
}

proc save_figures {name figures} {
  global work
  set output [open $work/$name.figures w]
  puts $output $figures
  close $output
}

proc load_figures {name} {
  global work
  if {![file exists $work/$name.figures]} {
    error "handoff: no figures $name, run step $name first"
  }
  set input [open $work/$name.figures r]
  set figures [read $input]
  close $input
  return $figures
}

# One pin's group of a model, nested groups included
proc pin_group {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "handoff: no pin $pin in the model"
  }
  set depth 0
  set end [string first "\{" $text $start]
  while {$end >= 0} {
    if {[string index $text $end] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return [string range $text $start $end]
      }
    }
    set open  [string first "\{" $text [expr {$end + 1}]]
    set close [string first "\}" $text [expr {$end + 1}]]
    set end [expr {$open >= 0 && $open < $close ? $open : $close}]
  }
  error "handoff: pin $pin of the model has no end"
}

# Clock arrival at the flops, midway between early and late. The SRAM
# clock pins lead the flops on purpose, so they are counted apart.
proc clock_arrivals {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($late) > 1e6} {
      error "handoff: [get_full_name $pin] has no $clock arrival"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    error "handoff: $clock reaches no flop"
  }
  set figures [dict create flops [llength $flops] \
    min  [tcl::mathfunc::min {*}$flops] \
    mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
    max  [tcl::mathfunc::max {*}$flops]]
  if {[llength $macros] > 0} {
    dict set figures macros     [llength $macros]
    dict set figures macro_min  [tcl::mathfunc::min {*}$macros]
    dict set figures macro_max  [tcl::mathfunc::max {*}$macros]
  }
  return $figures
}

# Ports by interface, clocks aside
set interfaces {
  ingress {s_pil_*}
  egress  {m_bev_* m_idx_*}
  mesh    {mesh_in_* mesh_out_*}
  apb     {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  scan    {scan_in* scan_out*}
  control {core_rst_n apb_presetn scan_en test_mode}
}

# Worst port slacks by interface, and of all ports
proc port_slacks {} {
  global interfaces
  set grouped 0
  set figures {}
  dict for {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    incr grouped [llength $ports]
    set inputs  {}
    set outputs {}
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    foreach side {inputs outputs} {
      if {[llength [set $side]] == 0} {
        continue
      }
      set ends [expr {$side eq "inputs" ? "-from" : "-to"}]
      foreach check {setup hold} delay {max min} {
        set paths [find_timing_paths $ends [set $side] -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
          set slack [get_property $path slack]
          set path_figures [list $slack \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
          foreach key [list $interface,$side,$check all,$side,$check] {
            if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
              dict set figures $key $path_figures
            }
          }
        }
      }
    }
  }
  set ports [llength [all_inputs -no_clocks]]
  incr ports [llength [all_outputs]]
  if {$grouped != $ports} {
    error "handoff: $grouped ports in the interfaces, $ports in the design"
  }
  foreach key {all,inputs,setup all,inputs,hold all,outputs,setup all,outputs,hold} {
    if {![dict exists $figures $key]} {
      error "handoff: no path for [join [lrange [split $key ,] 1 2]] at the ports"
    }
  }
  return $figures
}

# All ports, then each interface at the corner's own check
proc print_port_slacks {label corner figures} {
  global interfaces
  foreach interface [concat all [dict keys $interfaces]] {
    foreach side {inputs outputs} {
      foreach check {setup hold} {
        if {![dict exists $figures $interface,$side,$check]} {
          continue
        }
        if {$interface ne "all" && !($check eq "setup" && $corner eq "SS")
            && !($check eq "hold" && $corner eq "FF")} {
          continue
        }
        lassign [dict get $figures $interface,$side,$check] slack start end
        puts [format "handoff: %-20s %-5s %-7s %-7s %8.1f ps  %s to %s" \
          $label $check $side $interface $slack $start $end]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Scan enable network
# ----------------------------------------------------------------------

# Loads and buffers of the scan_en tree, its latency and slew at the SE
# pins, and the window in which a top must hold scan_en at the pin. The
# window counts from the tester's clock edge at the clock pins: scan_en
# may change no earlier than the hold figure after the capture edge, and
# must be settled the setup figure before it.
proc scan_enable_figures {corner arrivals} {
  set buffers {}
  set loads {}
  set nets [list [[[[ord::get_db] getChip] getBlock] findNet scan_en]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        dict incr buffers [regsub {_ASAP7_75t_.*} $master {}]
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict incr loads "[regsub {_ASAP7_75t_.*} $master {}]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set load_count [tcl::mathop::+ {*}[dict values $loads]]
  set buffer_count [tcl::mathop::+ {*}[dict values $buffers]]
  puts "handoff: scan_en $corner $load_count loads: [lsort -stride 2 -index 0 $loads]"
  puts "handoff: scan_en $corner $buffer_count buffers and inverters: [lsort -stride 2 -index 0 $buffers]"

  # Each path counts from the mean arrival of the clock that its input
  # delay names, at half a tester period for setup and at 0 for hold.
  set worst(max) ""
  set worst(min) ""
  set latest ""
  set earliest ""
  set slowest 0
  set first ""
  set last ""
  foreach check {max min} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $check \
                    -group_path_count 100000 -endpoint_path_count 3] {
      set clock [get_name [get_property $path startpoint_clock]]
      set period [get_property [get_clocks $clock] period]
      set mean [dict get $arrivals $clock mean]
      set slack [get_property $path slack]
      set arrival [get_property $path arrival]
      set pin [get_property $path endpoint]
      if {$worst($check) eq "" || $slack < [lindex $worst($check) 0]} {
        set worst($check) [list $slack [get_full_name $pin] $clock]
      }
      if {$check eq "max"} {
        set budget [expr {$mean + 0.5 * $period}]
        set window [expr {$period - ($budget + $slack)}]
        if {$latest eq "" || $window > [lindex $latest 0]} {
          set latest [list $window [get_full_name $pin] $clock]
        }
        set delay [expr {$arrival - $budget}]
        if {$last eq "" || $delay > $last} {
          set last $delay
        }
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
          set slowest $slew
        }
      } else {
        set window [expr {$mean - $slack}]
        if {$earliest eq "" || $window > [lindex $earliest 0]} {
          set earliest [list $window [get_full_name $pin] $clock]
        }
        set delay [expr {$arrival - $mean}]
        if {$first eq "" || $delay < $first} {
          set first $delay
        }
      }
    }
  }
  if {$latest eq "" || $earliest eq ""} {
    error "handoff: no timed path from scan_en at $corner"
  }
  puts [format "handoff: scan_en %s latency %.1f to %.1f ps from the pin, slew at most %.1f ps at the SE pins" \
    $corner $first $last $slowest]
  foreach check {max min} name {setup hold} {
    lassign $worst($check) slack pin clock
    puts [format "handoff: scan_en %s worst %s slack %.1f ps at %s (input delay on %s)" \
      $corner $name $slack $pin $clock]
  }
  lassign $latest window pin clock
  puts [format "handoff: scan_en %s must settle %.1f ps before the capture edge (%s, input delay on %s)" \
    $corner $window $pin $clock]
  lassign $earliest window pin clock
  puts [format "handoff: scan_en %s must hold %.1f ps after the capture edge (%s, input delay on %s)" \
    $corner $window $pin $clock]
}

# ----------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------

# The project's constraints count the port budgets from the mean clock
# arrival at the registers through a helper of the sign-off installation.
# The hand-off copy is that file run through a child interpreter that
# writes each constraint back out with its values resolved. A port delay
# taken from the mean arrival gets this build's figure instead: the SS
# mean for -max and the FF mean for -min, added on inputs and subtracted
# on outputs, as a reference pin would move the clock edge.

# A constraint file of the project, which another may read
proc project_constraint {file} {
  global root
  set path [file normalize [file join $root $file]]
  if {[file dirname $path] ne [file normalize $root/constraints] || ![file exists $path]} {
    return ""
  }
  return $path
}

# The text of constraint files with every project file that they source
# written in its place
proc flat_constraints {files} {
  set text ""
  foreach file $files {
    set input [open $file r]
    foreach line [split [string trimright [read $input] \n] \n] {
      if {[regexp {^\s*source\s+(\S+)} $line -> name] && [project_constraint $name] ne ""} {
        append text [flat_constraints [list [project_constraint $name]]]
      } else {
        append text $line \n
      }
    }
    close $input
  }
  return $text
}

proc sdc_number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

proc sdc_word {word} {
  if {[string match {\[*\]} $word] && [info complete $word]} {
    return $word
  }
  if {[string is double -strict $word]} {
    return [sdc_number $word]
  }
  if {$word ne "" && ![regexp {[][\s${}"\\;]} $word]} {
    return $word
  }
  return "{[regsub -all {\s+} [string trim $word] { }]}"
}

proc sdc_command {name words} {
  return [join [concat [list $name] [lmap word $words {sdc_word $word}]]]
}

proc sdc_query {name args} {
  return "\[[sdc_command $name $args]\]"
}

proc sdc_source {file} {
  global sdc_child
  if {[project_constraint $file] ne ""} {
    sdc_read_file $sdc_child [project_constraint $file] 1
  } elseif {![string match */signoff/sdc.tcl $file]} {
    error "handoff: the constraints source $file"
  }
}

# Blank lines wait for the next line written. One that would part a
# comment from its constraints, where only dropped variables stood
# between them, is left out.
proc sdc_emit {line} {
  global sdc_state
  if {[dict get $sdc_state pending]} {
    set last [lindex [dict get $sdc_state lines] end]
    if {!([dict get $sdc_state silent] && [string match #* $last] && ![string match #* $line])} {
      dict lappend sdc_state lines ""
    }
    dict set sdc_state pending 0
  }
  dict lappend sdc_state lines $line
  dict set sdc_state silent 0
}

proc sdc_mean_arrival {clock} {
  global sdc_state
  set figures [dict get $sdc_state arrivals $clock]
  set mean  [format %.2f [dict get $figures mean]]
  set flops [dict get $figures flops]
  set corner [dict get $sdc_state corner]
  foreach line [list \
      "# $clock reaches its $flops flops at a mean of $mean ps at $corner in this" \
      "# build. The port budgets count from that mean, so each input delay below" \
      "# is the budget plus $mean ps, and each output delay the budget less it."] {
    sdc_emit $line
  }
  return [list -clock $clock -reference_pin MEAN_ARRIVAL]
}

proc sdc_record {name args} {
  global sdc_state
  # A later file that frees a pin takes out the case analysis set before,
  # with the comment above it.
  if {$name eq "unset_case_analysis"} {
    set lines [dict get $sdc_state lines]
    set target [lsearch -exact $lines [sdc_command set_case_analysis [concat 1 $args]]]
    if {$target < 0} {
      set target [lsearch -exact $lines [sdc_command set_case_analysis [concat 0 $args]]]
    }
    if {$target < 0} {
      error "handoff: unset_case_analysis $args frees no case analysis written before"
    }
    set first $target
    while {$first > 0 && [string match #* [lindex $lines [expr {$first - 1}]]]} {
      incr first -1
    }
    if {$first > 0 && [lindex $lines [expr {$first - 1}]] eq ""} {
      incr first -1
    }
    dict set sdc_state lines [lreplace $lines $first $target]
    if {[dict get $sdc_state last_clock] > $first} {
      dict set sdc_state last_clock [expr {[dict get $sdc_state last_clock] - ($target - $first + 1)}]
    }
    return ""
  }
  if {$name in {set_input_delay set_output_delay}} {
    set options {}
    set values  {}
    set mean 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-clock -reference_pin}} {
        incr i
        if {[lindex $args $i] eq "MEAN_ARRIVAL"} {
          set mean 1
        } else {
          lappend options $word [lindex $args $i]
        }
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend options $word
      } else {
        lappend values $word
      }
    }
    if {$mean} {
      set clock [lindex $options [expr {[lsearch -exact $options -clock] + 1}]]
      set figures [dict get $sdc_state arrivals $clock]
      set delay [lindex $values 0]
      if {!("-max" in $options) && !("-min" in $options)} {
        error "handoff: a port delay from the mean arrival needs -max or -min"
      }
      set arrival [dict get $figures mean]
      if {$name eq "set_output_delay"} {
        set arrival [expr {-$arrival}]
      }
      lset values 0 [format %.2f [expr {$delay + $arrival}]]
    }
    set args [concat $options $values]
  }
  sdc_emit [sdc_command $name $args]
  if {$name eq "create_clock"} {
    dict set sdc_state last_clock [llength [dict get $sdc_state lines]]
  }
  return ""
}

# One constraint file into the stand-alone copy. A file read after the
# first, or sourced by it, leaves out its title block and what precedes
# its first section, since the copy has a title of its own.
proc sdc_read_file {child source nested} {
  global sdc_state sdc_title
  set input [open $source r]
  set text [read $input]
  close $input
  set chunk ""
  set header $nested
  set line_number 0
  foreach line [split [string trimright $text \n] \n] {
    incr line_number
    if {$header} {
      if {$line_number > 3 && [regexp {^\s*#\s*-{10,}\s*$} $line]} {
        set header 0
        if {[llength [dict get $sdc_state lines]] > 0} {
          dict set sdc_state pending 1
        }
      } elseif {[regexp {^\s*(#.*)?$} $line]} {
        continue
      } else {
        error "handoff: [file tail $source] line $line_number holds a constraint before its first section"
      }
    }
    append chunk $line \n
    if {![info complete $chunk]} {
      continue
    }
    if {[regexp {^\s*#\s+\S+\.sdc\s{2,}} $chunk]} {
      sdc_emit "# $sdc_title"
    } elseif {[regexp {^\s*\n$} $chunk]} {
      if {[llength [dict get $sdc_state lines]] > 0} {
        dict set sdc_state pending 1
      }
    } elseif {[regexp {^\s*#[^\n]*\n$} $chunk]} {
      sdc_emit [string trimright $chunk \n]
    } else {
      dict set sdc_state silent 1
      $child eval $chunk
    }
    set chunk ""
  }
}

proc write_standalone_sdc {sources target title corner arrivals} {
  global sdc_state sdc_title sdc_child
  set sdc_state [dict create arrivals $arrivals corner $corner lines {} last_clock 0 pending 0 silent 0]
  set sdc_title "[file tail $target]    $title"

  set child [interp create]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_inputs all_outputs all_clocks all_registers} {
    interp alias $child $query {} sdc_query $query
  }
  interp alias $child source           {} sdc_source
  interp alias $child at_mean_arrival  {} sdc_mean_arrival
  interp alias $child unknown          {} sdc_record
  set sdc_child $child

  set nested 0
  foreach source $sources {
    sdc_read_file $child $source $nested
    set nested 1
  }
  interp delete $child

  set lines [dict get $sdc_state lines]
  set lines [linsert $lines [dict get $sdc_state last_clock] "" \
    "# Port delays count from the clock trees of this build at $corner. Each" \
    "# corner has a file of its own, to be read with that corner's libraries." \
    "set_propagated_clock \[all_clocks\]"]

  set output [open $target w]
  puts $output [join $lines \n]
  close $output
}

# ----------------------------------------------------------------------
# Copies, abstract and pins
# ----------------------------------------------------------------------

if {$kind eq "views"} {
  # Models and constraints of an earlier run go, since later steps write
  # them anew.
  file delete {*}[glob -nocomplain $views/*.lib $views/*.sdc] $views/eco_changes.txt
  if {$build in {eco tile_number}} {
    if {![file exists $results/eco_changes.txt]} {
      error "handoff: the [dict get {eco ECO tile_number tile-number} $build] build has no eco_changes.txt"
    }
    copy_view $results/eco_changes.txt $views/eco_changes.txt
  }
  copy_view $results/6_final.gds  $views/$design.gds
  copy_view $results/6_final.v    $views/$design.v
  # The parasitics are sign-off's own extraction. It writes one file a
  # corner, and one copy serves only while the three are equal.
  set spef $::env(HANDOFF_SPEF)
  foreach corner {TT FF} {
    set other [file join [file dirname $spef] $corner.spef]
    if {[catch {exec cmp -s $spef $other}]} {
      error "handoff: sign-off's parasitics differ between SS and $corner"
    }
  }
  copy_view $spef $views/$design.spef

  read_physical_views
  read_db $results/6_final.odb
  set block [[[ord::get_db] getChip] getBlock]

  # Supply straps on M8 and M9, by net
  foreach net {VDD VSS} {
    foreach layer {M8 M9} {
      set straps($net,$layer) {}
    }
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          lappend straps($net,$layer) \
            [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
    set widths [lsort -unique -real [lmap rect $straps($net,M9) {
      format %.3f [expr {[lindex $rect 2] - [lindex $rect 0]}]}]]
    set bottom [tcl::mathfunc::min {*}[lmap rect $straps($net,M9) {lindex $rect 1}]]
    set top    [tcl::mathfunc::max {*}[lmap rect $straps($net,M9) {lindex $rect 3}]]
    puts [format "handoff: %s strap shapes  M8 %4d  M9 %4d, %s um wide, y %s to %s" $net \
      [llength $straps($net,M8)] [llength $straps($net,M9)] [join $widths /] $bottom $top]
  }

  # Every layer that the block uses is blocked whole, rather than shape
  # by shape, so that the top routes nothing through the block.
  set raw_lef $work/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # The raw abstract blocks M8 and M9 over the whole die and carries the
  # grid's pins on M9 only. The blockages above M7 and on the implant
  # layers are dropped, and the M8 straps join the supply pins, so that
  # the top grid can land on either layer. The supply pins of the regrid
  # build, of the builds that drop in for it and of the compact build are
  # their M9 straps alone, as their GDS labels them, and their M8 straps
  # are obstructions.
  set m8_pins [expr {$build ni {regrid fast spare tile_number lowpower compact}}]
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set input  [open $raw_lef r]
  set output [open $views/$design.lef w]
  set section ""
  set keep 1
  while {[gets $input line] >= 0} {
    regexp {^\s*(\S*)\s*(\S*)} $line -> word argument
    if {$word eq "PIN"} {
      set section $argument
    } elseif {$word eq "OBS"} {
      set section OBS
    } elseif {$word eq "END" && $section eq "OBS"} {
      if {!$m8_pins} {
        puts $output "    LAYER M8 ;"
        foreach net {VDD VSS} {
          foreach rect $straps($net,M8) {
            puts $output "      RECT  [join $rect] ;"
          }
        }
      }
      set section ""
      set keep 1
    }

    if {$section eq "OBS" && $word eq "LAYER"} {
      set keep [expr {$argument in $signal_layers}]
    }
    if {!$keep} {
      continue
    }

    if {$m8_pins && $section in {VDD VSS} && $word eq "LAYER"} {
      puts $output "      LAYER M8 ;"
      foreach rect $straps($section,M8) {
        puts $output "        RECT  [join $rect] ;"
      }
      set section done
    }
    puts $output $line
  }
  close $input
  close $output

  # Pins by bus, with the stretches of the edge they take
  set die [$block getDieArea]
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set along $x
        } else {
          set edge north
          set along $x
        }
        dict lappend buses $bus [list $edge [[$box getTechLayer] getName] [microns $along]]
      }
    }
  }
  foreach bus [lsort [dict keys $buses]] {
    set pins   [dict get $buses $bus]
    set edges  [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set stretches {}
    set from ""
    foreach along [lsort -real [lmap pin $pins {lindex $pin 2}]] {
      if {$from eq ""} {
        set from $along
      } elseif {$along - $to > 10.0} {
        lappend stretches "$from-$to"
        set from $along
      }
      set to $along
    }
    lappend stretches "$from-$to"
    puts [format "handoff: pins %-14s %4d  %-11s %-6s %s" $bus [llength $pins] \
      [join $edges /] [join $layers /] [join $stretches {, }]]
  }
}

# ----------------------------------------------------------------------
# Timing model of one mode and corner
# ----------------------------------------------------------------------

# Edits of a written model, pin by pin. Each pin's value is a dict of
# attribute and new line. A function is added after the pin's direction,
# any other attribute replaces the pin's own. An edit that finds no place
# fails.
proc edit_model {file edits comment} {
  set input [open $file r]
  set lines [split [read $input] \n]
  close $input
  set output {}
  set pin ""
  set done {}
  foreach line $lines {
    if {[regexp {^(\s*)comment : ".*";$} $line -> indent]} {
      lappend output "${indent}comment : \"$comment\";"
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      lappend output $line
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set pin ""
    }
    if {$pin eq "" || ![dict exists $edits $pin]
        || ![regexp {^(\s*)([a-z_]+)\s*[:(]} $line -> indent attribute]} {
      lappend output $line
      continue
    }
    set pin_edits [dict get $edits $pin]
    if {$attribute ne "function" && [dict exists $pin_edits $attribute]} {
      lappend output "$indent[dict get $pin_edits $attribute]"
      dict lappend done $pin $attribute
      continue
    }
    if {$attribute eq "function"} {
      error "handoff: pin $pin of [file tail $file] has a function already"
    }
    lappend output $line
    if {$attribute eq "direction" && [dict exists $pin_edits function]} {
      lappend output "$indent[dict get $pin_edits function]"
      dict lappend done $pin function
    }
  }
  dict for {pin pin_edits} $edits {
    foreach attribute [dict keys $pin_edits] {
      if {![dict exists $done $pin] || $attribute ni [dict get $done $pin]} {
        error "handoff: [file tail $file] has no $attribute on pin $pin to edit"
      }
    }
  }
  set target [open $file w]
  puts -nonewline $target [join $output \n]
  close $target
}

# The writer puts the constraints' derates into the setup and hold arcs
# but not into the clock to output and clock tree arcs. Those are scaled
# here by the early and late derate, so that every arc holds them and the
# top leaves the model cell underated.
proc derate_model {file early late} {
  set input [open $file r]
  set lines [split [read $input] \n]
  close $input
  set output {}
  set group {}
  set depth 0
  set scaled 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend output $line
      continue
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    set factor ""
    if {[regexp {timing_type : rising_edge;} $text]} {
      set factor [expr {[regexp {sdf_cond :} $text] ? $early : $late}]
    } elseif {[regexp {timing_type : max_clock_tree_path;} $text]} {
      set factor $late
    } elseif {[regexp {timing_type : min_clock_tree_path;} $text]} {
      set factor $early
    }
    set table ""
    foreach entry $group {
      if {[regexp {^\s*([a-z_]+)\(} $entry -> name] && $name ne "values"} {
        set table $name
      }
      if {$factor ne "" && $table in {cell_rise cell_fall}
          && [regexp {^(.*?")([^"]*)(".*)$} $entry -> head values tail]} {
        set values [join [lmap value [split $values ,] {
          format %.2f [expr {$value * $factor}]}] ,]
        set entry "$head$values$tail"
      }
      lappend output $entry
    }
    if {$factor ne ""} {
      incr scaled
    }
  }
  if {$scaled == 0} {
    error "handoff: no clock to output or clock tree arc in [file tail $file]"
  }
  set target [open $file w]
  puts -nonewline $target [join $output \n]
  close $target
  return $scaled
}

# The global cell derates of a constraint file, which must equal its net
# derates, since one factor scales each arc.
proc global_derates {file} {
  set input [open $file r]
  set text [read $input]
  close $input
  set derates {}
  foreach kind {cell_delay net_delay} {
    foreach side {early late} {
      if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s+-$kind\\s*$" $text -> value]} {
        error "handoff: no global $side $kind derate in [file tail $file]"
      }
      dict set derates $kind $side $value
    }
  }
  if {[dict get $derates cell_delay] ne [dict get $derates net_delay]} {
    error "handoff: cell and net derates differ in [file tail $file]"
  }
  return [dict get $derates cell_delay]
}

if {$kind eq "model"} {
  read_physical_views
  read_corner_libraries $corner
  read_db $results/6_final.odb
  read_spef $views/$design.spef

  # The models are timed from a copy of the mode's constraints without
  # set_driving_cell. A driving cell on the clock ports is counted into
  # every arc of the model (about 25 ps), and the top would then read hold
  # at this block better than it is. The resets are made false paths: their
  # bound ignores the clock latency, which a setup arc cannot express.
  set resets {core_rst_n apb_presetn}
  set model_sdc $work/$design.$mode.$corner.model.sdc
  set output [open $model_sdc w]
  set dropped 0
  foreach line [split [flat_constraints $constraints($mode)] \n] {
    set text [string trimleft $line]
    if {[string match "set_driving_cell *" $text]} {
      continue
    }
    if {[regexp {^set_(max_delay|false_path)\s.*-from \[get_ports (\S+)\]\s*$} $text -> command port]
        && $port in $resets} {
      incr dropped
      continue
    }
    puts $output $line
  }
  puts $output "set_false_path -from \[get_ports {$resets}\]"
  close $output
  if {$dropped != 4} {
    error "handoff: $dropped reset bounds found in the $mode constraints, 4 expected"
  }

  # Port budgets are taken against the clock tree as built.
  set ::clock_tree_built 1
  read_constraints $model_sdc

  # Insertion delay from an ideal edge at each clock pin
  foreach clock {core_clk mesh_clk apb_pclk} {
    set figures [clock_arrivals $clock]
    puts [format "handoff: insertion %-8s %-5s %s %5d flops  min %6.1f  mean %6.1f  max %6.1f ps" \
      $clock $mode $corner [dict get $figures flops] [dict get $figures min] \
      [dict get $figures mean] [dict get $figures max]]
    if {[dict exists $figures macros]} {
      puts [format "handoff: insertion %-8s %-5s %s %5d SRAMs  min %6.1f  max %6.1f ps" \
        $clock $mode $corner [dict get $figures macros] [dict get $figures macro_min] \
        [dict get $figures macro_max]]
    }
  }

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set model $views/${design}_${mode}_$corner.lib
  write_timing_model -library_name ${design}_${mode}_$corner $model

  # Outputs driven by a tie cell get its constant as their function, so
  # that a top propagates it.
  set edits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match TIE* [$master getName]]} {
        set constant [expr {[string match TIEHI* [$master getName]] ? 1 : 0}]
        dict set edits [$bterm getName] function "function : \"$constant\";"
      }
    }
  }
  if {[lsort [dict keys $edits]] ne [lsort $tied_pins]} {
    error "handoff: outputs tied to a constant {[dict keys $edits]}, {$tied_pins} expected in the $build build"
  }
  edit_model $model $edits "Clock pin loads are set by the drive step."
  set derates [global_derates $model_sdc]
  set scaled [derate_model $model [dict get $derates early] [dict get $derates late]]
  puts "handoff: [file tail $model] $scaled clock to output and clock tree arcs derated\
    [dict get $derates early] early and [dict get $derates late] late"
  puts "handoff: [file tail $model] written, [dict size $edits] outputs tied to a constant"
}

# ----------------------------------------------------------------------
# Clock pin loads of the models of one corner
# ----------------------------------------------------------------------

# A model gives each clock pin the total capacitance of the clock net, but
# a driver in the top sees the net's resistance shield part of it, and at
# the lumped load it places the block's clock late. The models take the
# effective capacitance that a BUFx12f sees on the routed net instead.
set clock_driver BUFx12f_ASAP7_75t_L

if {$kind eq "drive"} {
  # Every block port is joined to a top wire, since the block's networks
  # are read under u_block only where their port leads somewhere.
  set clocks {core_clk mesh_clk apb_pclk}
  set input [open $views/$design.v r]
  set ports {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\w+);} $line -> direction range port]} {
      dict set ports $port [string trim $range]
    }
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $input
  if {[llength [dict keys $ports]] < 30} {
    error "handoff: [dict size $ports] ports read from $design.v"
  }
  set netlist [open $work/drive.v w]
  puts $netlist "module psd_drive ([join $clocks {, }]);"
  foreach clock $clocks {
    puts $netlist "  input $clock;"
    puts $netlist "  $clock_driver u_clock_$clock (.A($clock), .Y(${clock}_block));"
  }
  dict for {port range} $ports {
    puts $netlist "  wire $range ${port}_block;"
  }
  puts $netlist "  $design u_block ("
  puts $netlist [join [lmap port [dict keys $ports] {format "    .%s(%s_block)" $port $port}] ",\n"]
  puts $netlist "  );"
  puts $netlist "endmodule"
  close $netlist

  # A stub resistor joins each driver to the block's own network.
  set stubs [open $work/drive.spef w]
  puts $stubs "*SPEF \"ieee 1481-1999\"\n*DESIGN \"psd_drive\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"handoff\"\n*VERSION \"1\""
  puts $stubs "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $stubs "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach clock $clocks {
    puts $stubs "*D_NET ${clock}_block 0\n*CONN\n*I u_clock_$clock:Y O\n*I u_block:$clock I"
    puts $stubs "*RES\n1 u_clock_$clock:Y u_block:$clock 0.1\n*END\n"
  }
  close $stubs

  read_corner_libraries $corner
  read_verilog $views/$design.v
  read_verilog $work/drive.v
  link_design psd_drive
  read_spef $work/drive.spef
  read_spef -path u_block $views/$design.spef

  set edits {}
  foreach clock $clocks {
    with_output_to_variable report {
      report_dcalc -from [get_pins u_clock_$clock/A] -to [get_pins u_clock_$clock/Y] -digits 4
    }
    set loads [regexp -all -inline {Ceff=([0-9.]+)} $report]
    if {[llength $loads] != 4} {
      error "handoff: no effective load of $clock_driver on $clock"
    }
    set rise [lindex $loads 1]
    set fall [lindex $loads 3]
    puts [format "handoff: clock load %-8s %s  rise %.3f fF  fall %.3f fF  behind %s" \
      $clock $corner $rise $fall $clock_driver]
    dict set edits $clock [dict create \
      capacitance            [format "capacitance : %.4f;" [expr {max($rise, $fall)}]] \
      rise_capacitance       [format "rise_capacitance : %.4f;" $rise] \
      rise_capacitance_range [format "rise_capacitance_range (%.4f, %.4f);" $rise $rise] \
      fall_capacitance       [format "fall_capacitance : %.4f;" $fall] \
      fall_capacitance_range [format "fall_capacitance_range (%.4f, %.4f);" $fall $fall]]
  }
  foreach mode $modes {
    set model $views/${design}_${mode}_$corner.lib
    if {![file exists $model]} {
      error "handoff: no model [file tail $model], run step model_${mode}_$corner first"
    }
    edit_model $model $edits \
      "Clock pin loads are the effective capacitance behind $clock_driver."
    puts "handoff: [file tail $model] clock pin loads set"
  }
}

# ----------------------------------------------------------------------
# Clock arrival and port slack of one mode and corner
# ----------------------------------------------------------------------

# Project constraints, driving cells included
if {$kind in {func shift capture}} {
  read_physical_views
  read_corner_libraries $corner
  read_db $results/6_final.odb
  read_spef $views/$design.spef
  set ::clock_tree_built 1
  read_constraints $constraints($kind)

  set figures {}
  foreach clock {core_clk mesh_clk apb_pclk} {
    set arrivals [clock_arrivals $clock]
    dict set figures arrivals $clock $arrivals
    puts [format "handoff: mean arrival %-5s %s %-8s %6.2f ps over %d flops" $kind $corner \
      $clock [dict get $arrivals mean] [dict get $arrivals flops]]
  }
  dict set figures ports [port_slacks]
  print_port_slacks "$kind $corner" $corner [dict get $figures ports]
  save_figures ${kind}_$corner $figures

  # The models carry no arc on the resets, so the top takes each reset's
  # budget from here: the bound's slack from the pin to the synchronizer.
  foreach reset {core_rst_n apb_presetn} {
    set paths [find_timing_paths -from [get_ports $reset] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "handoff: no bounded path from $reset"
    }
    set path [lindex $paths 0]
    puts [format "handoff: reset %-5s %s %-11s arrival %7.1f ps  slack %7.1f ps  at %s" $kind $corner \
      $reset [get_property $path arrival] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }

  # Paths from an input straight to an output
  set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] \
    -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  puts "handoff: $kind $corner [llength $through] paths from an input port to an output port"
  foreach path $through {
    puts "handoff:   [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }

  if {$kind eq "capture"} {
    scan_enable_figures $corner [dict get $figures arrivals]
  }

  # Stand-alone constraints of this corner
  set arrivals {}
  foreach clock {core_clk mesh_clk apb_pclk} {
    dict set arrivals $clock mean  [dict get $figures arrivals $clock mean]
    dict set arrivals $clock flops [dict get $figures arrivals $clock flops]
  }
  set title [dict get {func "Functional mode" shift "Scan shift mode" capture "Scan capture mode"} $kind]
  set build_name [dict get {frozen frozen eco ECO recovery recovery regrid regrid fast {speed grade}
                            spare spare tile_number tile-number lowpower low-power compact compact} $build]
  write_standalone_sdc $constraints($kind) $views/${design}_${kind}_$corner.sdc \
    "$title constraints, $build_name build, $corner" $corner $arrivals
  puts "handoff: wrote ${design}_${kind}_$corner.sdc"
}

# ----------------------------------------------------------------------
# Read back the stand-alone constraints
# ----------------------------------------------------------------------

# Fresh session, as a top would start one
if {$kind in {read_func read_shift read_capture}} {
  set mode [string range $kind 5 end]
  set sdc $views/${design}_${mode}_$corner.sdc
  set input [open $sdc r]
  set text [read $input]
  close $input
  if {[regexp -line {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $text found]} {
    error "handoff: [file tail $sdc] still depends on the sign-off helper ($found)"
  }

  read_physical_views
  read_corner_libraries $corner
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  read_constraints $sdc
  puts "handoff: [file tail $sdc] read at $corner in a fresh session, no warnings"

  # Port slacks against the project's constraints
  set reference [dict get [load_figures ${mode}_$corner] ports]
  set figures [port_slacks]
  print_port_slacks "$mode $corner hand-off" $corner $figures
  foreach side {inputs outputs} {
    foreach check {setup hold} {
      set handoff [lindex [dict get $figures all,$side,$check] 0]
      set project [lindex [dict get $reference all,$side,$check] 0]
      puts [format "handoff: %s %s %s %s slack %.1f ps, %.1f ps with the project's constraints" \
        [file tail $sdc] $corner $side $check $handoff $project]
    }
  }
  save_figures ${kind}_$corner [dict create sdc_mtime [file mtime $sdc] ports $figures]
}

# ----------------------------------------------------------------------
# Read back and summary
# ----------------------------------------------------------------------

if {$kind eq "check"} {
  set files {}
  foreach name {gds lef v spef} {
    lappend files $views/$design.$name
  }
  foreach mode $modes {
    foreach corner {SS TT FF} {
      lappend files $views/${design}_${mode}_$corner.lib
    }
  }
  foreach mode $sdc_modes {
    foreach corner {SS TT FF} {
      lappend files $views/${design}_${mode}_$corner.sdc
    }
  }
  if {$build in {eco tile_number}} {
    lappend files $views/eco_changes.txt
  }
  set missing 0
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      puts "handoff: [file tail $file] is missing or empty"
      incr missing
    }
  }
  if {$missing > 0} {
    error "handoff: $missing views missing or empty"
  }

  # Read-back since the last write of each constraint file
  foreach mode $sdc_modes {
    foreach corner {SS TT FF} {
      set sdc ${design}_${mode}_$corner.sdc
      set figures [load_figures read_${mode}_$corner]
      if {[dict get $figures sdc_mtime] != [file mtime $views/$sdc]} {
        error "handoff: $sdc changed after its read-back"
      }
    }
  }

  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "handoff: $design.lef holds no macro $design"
  }
  set signal_pins 0
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      incr signal_pins
    }
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    error "handoff: $design.lef has supply pins {$supply_pins}"
  }

  foreach file $files {
    set name [file tail $file]
    set size [file size $file]
    switch -glob $name {
      *.lef {
        puts [format "handoff: %-22s %11d bytes  %5d signal pins  VDD VSS" $name $size $signal_pins]
      }
      *.lib {
        set input [open $file r]
        set text [read $input]
        close $input
        if {![string match "*comment : \"Clock pin loads are the effective capacitance*" $text]} {
          error "handoff: $name has no clock pin loads from the drive step"
        }
        foreach reset {core_rst_n apb_presetn} {
          if {![regexp "pin\\(\"$reset\"\\) \\{\[^\}\]*\\}" $text group]
              || [string match "*timing()*" $group]} {
            error "handoff: $name has no pin $reset or an arc on it"
          }
        }
        foreach pin $tile_pins {
          set group [pin_group $text $pin]
          set constant [regexp {\n\s*function : "[01]";} $group]
          set clocked [regexp {related_pin : "core_clk";\s*timing_type : rising_edge;} $group]
          if {$pin in $tied_pins && (!$constant || [string match "*timing()*" $group])} {
            error "handoff: $name gives $pin no constant or an arc, a tie expected in the $build build"
          }
          if {$pin ni $tied_pins && ($constant || !$clocked)} {
            error "handoff: $name gives $pin no clock to output arc from core_clk"
          }
        }
        # Counted from the text: the six models hold one cell, and a top
        # reads one model a session (section 13 of the integration notes).
        set pins [regexp -all -line {^\s*pin\("[^"]+"\)\s*\{} $text]
        set arcs [regexp -all -line {^\s*timing\(\)\s*\{} $text]
        if {$pins != $signal_pins || $arcs == 0} {
          error "handoff: $name has $pins pins and $arcs arcs, the abstract $signal_pins pins"
        }
        puts [format "handoff: %-22s %11d bytes  %5d pins  %5d arcs" $name $size $pins $arcs]
      }
      *.sdc {
        puts [format "handoff: %-22s %11d bytes  read back at its corner without warnings" $name $size]
      }
      eco_changes.txt {
        set input [open $file r]
        set first [string trim [lindex [split [read $input] \n] 0]]
        close $input
        puts [format "handoff: %-22s %11d bytes  %s" $name $size $first]
      }
      default {
        puts [format "handoff: %-22s %11d bytes" $name $size]
      }
    }
  }
}
