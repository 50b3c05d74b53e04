# ======================================================================
# scan_enable.tcl    Scan enable port buffer and hold delay
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set start_db    [file normalize $::env(SCAN_ENABLE_START)]
set capture_sdc $root/constraints/psd_top.capture.sdc

# A build with spare cells wires spare delay cells in metal alone. Every
# other build places new ones.
set spare_list ""
if {[info exists ::env(SCAN_ENABLE_SPARES)]} {
  set spare_list [file normalize $::env(SCAN_ENABLE_SPARES)]
}

# The capture mode alone: the shift mode's constraints with scan_en free
set ::clock_tree_built 1
read_db $start_db
read_constraints $shift_sdc_file
read_constraints $capture_sdc
source $rc_file
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------
# Scan enable paths
# ----------------------------------------------------------------------

# Worst slack of the paths from the scan_en port, in ps
proc enable_slack {check corner} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $check -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "scan_enable: no timed path from scan_en at the $corner corner"
  }
  return $worst
}

proc report_enable {stage} {
  foreach corner {slow fast} {
    puts [format "%s: scan_en %-4s setup %8.1f ps  hold %7.1f ps" $stage $corner \
      [enable_slack max $corner] [enable_slack min $corner]]
  }
}

proc extract_routed {name} {
  global rcx_rules results
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$name.spef
  }
}

proc cell_record {} {
  set record {}
  foreach inst [[block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

extract_routed 6_scan_enable_start
report_enable start

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# The tester may move scan_en at the mean clock arrival of any domain.
# The APB tree is the shortest, so scan_en can reach a core or mesh flop
# before that flop's own clock edge. A chain of delay cells between the
# port and the tree holds every SE pin until its clock has passed, and
# its first cell is the port's buffer. Setup has half a tester period
# to spare, so the chain costs nothing there.
set delay_cell   HB4xp67_ASAP7_75t_L
set hold_target  15
set chain_limit  12

set port_net  [[block] findNet scan_en]
set port_pins [$port_net getITerms]
set existing  [expr {[llength $port_pins] == 1
                     && [[[lindex $port_pins 0] getInst] getMaster] eq [[ord::get_db] findMaster $delay_cell]}]

set bterm   [lindex [$port_net getBTerms] 0]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set start_cells [cell_record]
set chain {}
set touched [dict create scan_en $port_net]

set slow_start [enable_slack min slow]
set fast_start [enable_slack min fast]
if {$existing || min($slow_start, $fast_start) >= $hold_target} {
  puts "scan_enable: the port is buffered and hold is met, nothing to change"
} else {
  # Placement estimates steer the chain's length, corrected by their
  # difference from the extracted start at each corner.
  estimate_parasitics -placement
  set offset(slow) [expr {$slow_start - [enable_slack min slow]}]
  set offset(fast) [expr {$fast_start - [enable_slack min fast]}]

  if {$spare_list eq ""} {
    # ----------------------------------------------------------------------
    # Room at the port
    # ----------------------------------------------------------------------

    # Fill and decap cells within reach of the pin make way, and the gaps
    # are filled again before routing. Every other instance is locked, so
    # only the new cells are placed.
    set core   [[block] getCoreArea]
    set room_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set room_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    set reach  [dbu 6.0]
    set cleared 0
    set locked {}
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      if {[regexp {^(FILLER|DECAP)} $master]
          && abs([$box xMin] - $room_x) < $reach && abs([$box yMin] - $room_y) < $reach} {
        odb::dbInst_destroy $inst
        incr cleared
        continue
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "scan_enable: $cleared fill and decap cells cleared within [microns $reach] um of the pin"
    set location [list [microns $room_x] [microns $room_y]]
  } else {
    # ----------------------------------------------------------------------
    # Free spare delay cells
    # ----------------------------------------------------------------------

    # A listed spare is free while its output drives nothing.
    set free {}
    set list_file [open $spare_list]
    foreach line [split [read $list_file] \n] {
      set words [split [string trim [lindex [split $line #] 0]]]
      if {[llength $words] != 5 || [lindex $words 1] ne $delay_cell} {
        continue
      }
      set inst [[block] findInst [lindex $words 0]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $delay_cell} {
        error "scan_enable: spare [lindex $words 0] is not a $delay_cell in the layout"
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend free [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    close $list_file
    set free [lsort -real -index 0 $free]
    puts "scan_enable: [llength $free] free spare $delay_cell cells"
  }

  # ----------------------------------------------------------------------
  # Chain
  # ----------------------------------------------------------------------

  global_route -start_incremental

  # A build whose tree starts at loads far from the pin gives them a
  # buffer of their own behind the chain (SCAN_ENABLE_DRIVER), since the
  # last delay cell's edge over that wire would pass the cells' slew limit.
  if {[info exists ::env(SCAN_ENABLE_DRIVER)] && $spare_list eq ""} {
    set driver [insert_buffer -buffer_cell $::env(SCAN_ENABLE_DRIVER) -net [get_nets [$port_net getName]] \
                  -location $location -buffer_name scan_enable_driver -net_name scan_enable_tree]
    detailed_placement
    puts "scan_enable: [get_full_name $driver] drives the tree"
  }

  set net $port_net
  while {1} {
    if {$spare_list eq ""} {
      set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
                    -location $location -buffer_name scan_enable_delay -net_name scan_enable]
      set inst [[block] findInst [get_full_name $buffer]]
      set net [[$inst findITerm Y] getNet]
      detailed_placement
    } else {
      # The tail's loads move to a new net behind the nearest free spare,
      # whose input leaves its tie net for the tail.
      if {[llength $free] == 0} {
        error "scan_enable: no free spare $delay_cell left"
      }
      set inst [lindex $free 0 1]
      set free [lrange $free 1 end]
      $inst setDoNotTouch 0
      set next [odb::dbNet_create [block] scan_enable_n[llength $chain]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $next
        }
      }
      foreach {pin target} [list A $net Y $next] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $old setDoNotTouch 0
          dict set touched [$old getName] $old
        }
        $iterm disconnect
        $iterm connect $target
      }
      dict set touched [$next getName] $next
      set net $next
    }
    lappend chain $inst
    estimate_parasitics -placement
    set slow_hold [expr {[enable_slack min slow] + $offset(slow)}]
    set fast_hold [expr {[enable_slack min fast] + $offset(fast)}]
    puts [format "scan_enable: %2d cells, estimated hold %6.1f ps slow  %6.1f ps fast" \
      [llength $chain] $slow_hold $fast_hold]
    if {min($slow_hold, $fast_hold) >= $hold_target} {
      break
    }
    if {[llength $chain] >= $chain_limit} {
      error "scan_enable: $chain_limit delay cells leave scan_en hold short"
    }
  }

  if {$spare_list eq ""} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set fill_cells {}
    foreach vt {L SL} {
      foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
      }
      lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fill_cells
    check_placement -verbose
  }

  # ----------------------------------------------------------------------
  # Routing
  # ----------------------------------------------------------------------

  # The port net kept its old wires to loads that are now behind the
  # chain, so they go with those of every other net whose pins changed,
  # and the router draws them again with the chain's nets. It also mends
  # any spacing that a decap cell in a new gap breaks.
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/scan_enable_grt.rpt
  detailed_route -output_drc $reports/scan_enable_drc.rpt -verbose 1
  set report [open $reports/scan_enable_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "scan_enable: $violations router violations"
  if {$violations > 0} {
    error "scan_enable: the router left $violations violations"
  }
  global_connect
  check_supplies
}

foreach inst $chain {
  lassign [$inst getLocation] x y
  puts [format "scan_enable: %s %s at %.3f %.3f" [plain_name $inst] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}

# A metal-only change keeps every cell's master, place and orientation.
if {$spare_list ne ""} {
  set end_cells [cell_record]
  if {$end_cells ne $start_cells} {
    error "scan_enable: a cell changed in a metal-only change"
  }
  puts "scan_enable: every cell kept its master, place and orientation"
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $results/6_final.odb
write_def $results/6_final.def

set physical_only {TAPCELL_ASAP7_75t_L}
foreach vt {L SL} {
  lappend physical_only DECAPx*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $results/6_final.v

extract_routed 6_final
report_enable final
foreach corner {slow fast} {
  if {[enable_slack min $corner] < 0 || [enable_slack max $corner] < 0} {
    error "scan_enable: scan_en paths miss at the $corner corner"
  }
}
report_checks -from [get_ports scan_en] -path_delay min -corner fast -digits 1 -group_path_count 3 \
  > $reports/scan_enable_hold.rpt
report_checks -from [get_ports scan_en] -path_delay max -corner slow -digits 1 -group_path_count 3 \
  > $reports/scan_enable_setup.rpt
puts "scan_enable: [llength $chain] delay cells, [llength [[block] getInsts]] instances"
