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
set views   $results/handoff
set scratch $root/build/handoff
file mkdir $views $scratch

set_thread_count 8

# Each step runs in a session of its own, so that a timing model never
# sees a second corner's libraries.
set step $::env(HANDOFF_STEP)
if {$step ni {views SS TT FF check}} {
  error "handoff: unknown step $step"
}

proc read_physical_views {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/fakeram7_64x256.lef
  read_lef $lef_dir/fakeram7_256x32.lef
}

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]]
}

# ----------------------------------------------------------------------
# Copies and abstract
# ----------------------------------------------------------------------

if {$step eq "views"} {
  file copy -force $results/6_final.gds  $views/$design.gds
  file copy -force $results/6_final.v    $views/$design.v
  file copy -force $results/6_final.spef $views/$design.spef
  foreach mode {func shift} {
    file copy -force $root/constraints/$design.$mode.sdc $views/$design.$mode.sdc
  }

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
    puts [format "handoff: %s straps  M8 %4d  M9 %4d" $net \
      [llength $straps($net,M8)] [llength $straps($net,M9)]]
  }

  # Every layer that the block uses is blocked whole, rather than shape
  # by shape, so that the top routes nothing through the block.
  set raw_lef $scratch/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # The raw abstract blocks M8 and M9 over the whole die and carries the
  # grid's pins on M9 only. The blockages above M7 and on the implant
  # layers are dropped, and the M8 straps join the supply pins, so that
  # the top grid can land on either layer.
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
      set section ""
      set keep 1
    }

    if {$section eq "OBS" && $word eq "LAYER"} {
      set keep [expr {$argument in $signal_layers}]
    }
    if {!$keep} {
      continue
    }

    if {$section in {VDD VSS} && $word eq "LAYER"} {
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
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

if {$step in {SS TT FF}} {
  read_physical_views
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${step}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${step}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${step}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${step}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${step}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_256x32.lib

  read_db $results/6_final.odb
  read_spef $results/6_final.spef

  # The models are timed from a copy of the functional constraints
  # without set_driving_cell. A driving cell on the clock ports is
  # counted into every arc of the model (about 25 ps), and the top would
  # then read hold at this block better than it is.
  set model_sdc $scratch/$design.func.$step.sdc
  set input  [open $root/constraints/$design.func.sdc r]
  set output [open $model_sdc w]
  foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output

  # Port budgets are taken against the clock tree as built.
  set ::clock_tree_built 1
  with_output_to_variable messages { read_sdc $model_sdc }
  puts -nonewline $messages
  if {[regexp -nocase {warning} $messages]} {
    error "handoff: warnings while reading $model_sdc"
  }

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${design}_$step $views/${design}_$step.lib
}

# ----------------------------------------------------------------------
# Read back and summary
# ----------------------------------------------------------------------

if {$step eq "check"} {
  set files {}
  foreach name {gds lef v spef func.sdc shift.sdc} {
    lappend files $views/$design.$name
  }
  foreach corner {SS TT FF} {
    lappend files $views/${design}_$corner.lib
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
        set library [file rootname $name]
        read_liberty $file
        set cell [get_lib_cells $library/$design]
        set pins [llength [get_lib_pins $library/$design/*]]
        set arcs [llength [$cell timing_arc_sets]]
        if {$pins != $signal_pins || $arcs == 0} {
          error "handoff: $name has $pins pins and $arcs arcs, the abstract $signal_pins pins"
        }
        puts [format "handoff: %-22s %11d bytes  %5d pins  %5d arcs" $name $size $pins $arcs]
      }
      default {
        puts [format "handoff: %-22s %11d bytes" $name $size]
      }
    }
  }
}
