# ======================================================================
# tile_number.tcl    Metal-only ECO: tile number from spare cells
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set start_db [file normalize $::env(ECO_START)]
set plan     [file normalize $::env(ECO_PLAN)]

set ::clock_tree_built 1
read_db $start_db
read_constraints $sdc_file
source $rc_file
add_shift_mode
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# Every cell's master, place and orientation, to prove at the end that
# the ECO moved and resized none.
proc cell_record {} {
  set record {}
  foreach inst [[block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set start_cells [cell_record]

# Free spares by master, with their places. A spare whose output drives
# a load is in use already.
set free {}
foreach inst [[block] getInsts] {
  set name [plain_name $inst]
  if {![string match spare_* $name] || [string match spare_*_tie_* $name]} {
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set in_use 1
    }
  }
  if {!$in_use} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# The plan names the new flops and gates of the patched RTL, each pin on a
# new net (N:), a pin of a cell that the layout holds (I:) or an output
# port (P:), in order from the cone's inputs.
set anchor ""
set successor {}
set flops {}
set gates {}
set plan_file [open $plan]
foreach line [split [read $plan_file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    anchor         { set anchor [lindex $line 1] }
    scan_successor { set successor [lrange $line 1 2] }
    flop           { lappend flops [lrange $line 1 3] }
    gate           { lappend gates [lrange $line 1 3] }
    default        { error "eco: unreadable plan line: $line" }
  }
}
close $plan_file
if {$anchor eq "" || [llength $successor] != 2 || [llength $flops] == 0} {
  error "eco: the plan lacks its anchor, scan successor or flops"
}

set anchor_inst [[block] findInst $anchor]
if {$anchor_inst eq "NULL"} {
  error "eco: no instance $anchor"
}

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

set touched {}
set released {}
set freed_ties {}
set new_nets {}
set new_count 0

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# The net of a plan token
proc token_net {token} {
  global new_nets new_count
  set kind [string range $token 0 1]
  set name [string range $token 2 end]
  switch $kind {
    N: {
      if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [block] tile_number_n$new_count]
        incr new_count
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
    I: {
      set slash [string last / $name]
      set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        return [port_input $name]
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "eco: $name is on no net"
      }
      return $net
    }
    P: {
      global released
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: no port net $name"
      }
      # The tie cell that held the port low lets go of it, and stays.
      if {![dict exists $released $name]} {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            puts "eco: [plain_name [$iterm getInst]] no longer drives $name"
            touch $net
            $iterm disconnect
            lappend ::freed_ties [$iterm getInst]
          }
        }
        dict set released $name 1
      }
      return $net
    }
  }
  error "eco: unreadable token $token"
}

# An input port enters the new logic through a spare delay cell of its
# own. The port's minimum input delay is 0, and at FF the leaf of the new
# flops runs about 25 ps after the mean arrival that it counts from.
set port_inputs {}
proc port_input {name} {
  global port_inputs new_count anchor_x anchor_y
  if {[dict exists $port_inputs $name]} {
    return [dict get $port_inputs $name]
  }
  set port_net [[block] findNet $name]
  if {$port_net eq "NULL" || [$port_net getBTerms] eq {}} {
    error "eco: no pin or port $name"
  }
  set inst [take_spare HB4xp67_ASAP7_75t_L [list $anchor_x $anchor_y]]
  $inst setDoNotTouch 0
  lappend ::used $inst
  set net [odb::dbNet_create [block] tile_number_n$new_count]
  incr new_count
  wire_pin $inst A $port_net
  wire_pin $inst Y $net
  puts "eco: $name enters through [plain_name $inst]"
  dict set port_inputs $name $net
  return $net
}

# The new logic reads each output bit from a net of its own, driven by a
# NAND2x1 copy of the port's inverter. A port net that fed the logic would
# let the top's load on the pin slow the paths from m_idx_tready, and the
# timing models, timed at the pins' largest load, would read them 30 ps late.
set bit_nets {}
proc bit_net {name} {
  global bit_nets new_count
  if {![dict exists $bit_nets $name]} {
    dict set bit_nets $name [odb::dbNet_create [block] tile_number_n$new_count]
    incr new_count
  }
  return [dict get $bit_nets $name]
}

# The mean place of the cells that drive a gate's inputs
proc driver_place {pins} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin token} $pins {
    if {[string match P:* $token]} {
      continue
    }
    set net [token_net $token]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Takes the free spare of a master nearest to a place.
proc take_spare {master place} {
  global free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "eco: no free spare $master"
  }
  lassign $place x y
  set best ""
  set best_distance inf
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# Moves one pin of a spare from its tie net to a net.
proc wire_pin {inst pin net} {
  global tie_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [plain_name $inst] has no pin $pin"
  }
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    dict set tie_nets [$old getName] $old
  }
  $iterm disconnect
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set tie_nets [$net getName] $net
  }
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------

global_route -start_incremental

set used {}
set tie_nets {}
set retied {}
set leaf_clock  [[$anchor_inst findITerm CLK] getNet]
set scan_enable [[$anchor_inst findITerm SE] getNet]
set anchor_out  [[$anchor_inst findITerm QN] getNet]
lassign [$anchor_inst getLocation] anchor_x anchor_y

# New flops: on spare scan flops near the stream register, clocked from
# its leaf of the core tree, in its scan chain right after it
set chain_net $anchor_out
foreach flop $flops {
  lassign $flop name twin pins
  set inst [take_spare SDFHx1_ASAP7_75t_L [list $anchor_x $anchor_y]]
  $inst setDoNotTouch 0
  lappend used $inst
  wire_pin $inst CLK $leaf_clock
  wire_pin $inst SE  $scan_enable
  wire_pin $inst SI  $chain_net
  wire_pin $inst D   [token_net [dict get $pins D]]
  wire_pin $inst QN  [token_net [dict get $pins QN]]
  set chain_net [token_net [dict get $pins QN]]
  puts "eco: $name on [plain_name $inst]"
}

# The register that followed the stream register now follows the last
# new flop.
lassign $successor successor_name successor_pin
set successor_inst [[block] findInst $successor_name]
if {$successor_inst eq "NULL"} {
  error "eco: no instance $successor_name"
}
touch [[$successor_inst findITerm $successor_pin] getNet]
[$successor_inst findITerm $successor_pin] disconnect
[$successor_inst findITerm $successor_pin] connect $chain_net
touch $chain_net

# Gates, each on the free spare of its master nearest its drivers
foreach gate $gates {
  lassign $gate name master pins
  set place [driver_place $pins]
  if {$place eq {}} {
    set place [list $anchor_x $anchor_y]
  }
  set inst [take_spare $master $place]
  $inst setDoNotTouch 0
  lappend used $inst
  set port ""
  foreach {pin token} $pins {
    if {![string match P:* $token]} {
      wire_pin $inst $pin [token_net $token]
    } elseif {[[$inst findITerm $pin] isOutputSignal]} {
      wire_pin $inst $pin [token_net $token]
      set port [string range $token 2 end]
    } else {
      wire_pin $inst $pin [bit_net [string range $token 2 end]]
    }
  }

  # Copy of a port's inverter for the new logic
  if {$port ne ""} {
    if {$master ne "INVx2_ASAP7_75t_L"} {
      error "eco: $port is driven by $master, an inverter expected"
    }
    set input [[$inst findITerm A] getNet]
    set copy [take_spare NAND2x1_ASAP7_75t_L $place]
    $copy setDoNotTouch 0
    lappend used $copy
    wire_pin $copy A $input
    wire_pin $copy B $input
    wire_pin $copy Y [bit_net $port]
    puts "eco: the new logic reads $port from [plain_name $copy]"
  }
}

# The tie cells that held the ports low stay where they are. Each takes
# over one input of the nearest unused spare from its cluster's tie cell,
# so that no cell of the layout is left without a connection.
set tie_count 0
foreach tie $freed_ties {
  lassign [$tie getLocation] tie_x tie_y
  set best ""
  set best_distance inf
  dict for {master insts} $free {
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      if {$distance < $best_distance && ![dict exists $retied [plain_name $inst]]} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare left for [plain_name $tie]"
  }
  dict set retied [plain_name $best] 1
  set pin ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie_*_low [[$iterm getNet] getName]]} {
      set pin [[$iterm getMTerm] getName]
      break
    }
  }
  if {$pin eq ""} {
    error "eco: [plain_name $best] has no tied input"
  }
  set net [odb::dbNet_create [block] tile_number_tie$tie_count]
  incr tie_count
  [$tie findITerm L] connect $net
  $best setDoNotTouch 0
  wire_pin $best $pin $net
  $best setDoNotTouch 1
  dict set tie_nets [$net getName] $net
  puts "eco: [plain_name $tie] now ties [plain_name $best]/$pin"
}

# Every spare, tie net and port net keeps its dont_touch, used or not.
foreach inst $used {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $used] spares used, [expr {[dict size $new_nets] + [dict size $bit_nets]}] new nets"

# Each changed net has exactly one driver: a cell output or an input port.
set faults 0
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers != 1 && !($drivers == 0 && $loads == 0)} {
    puts "eco: net $name has $drivers drivers"
    incr faults
  }
}
if {$faults > 0} {
  error "eco: $faults changed nets without exactly one driver"
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco: supply net $name touched"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/tile_number_grt.rpt

detailed_route -output_drc $reports/tile_number_drc.rpt -verbose 1
set report [open $reports/tile_number_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations router violations"

# ----------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------

set end_cells [cell_record]
set changed 0
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $record} {
    puts "eco: cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [dict size $end_cells] != [dict size $start_cells]} {
  error "eco: $changed cells changed, [dict size $end_cells] against [dict size $start_cells]"
}
puts "eco: every cell kept its master, place and orientation"

# Change record for the hand-off: spares used by master, and the nets
# whose wiring was removed and routed again
set by_master {}
foreach inst $used {
  dict incr by_master [[$inst getMaster] getName]
}
set changes [open $results/eco_changes.txt w]
puts $changes "# Tile-number ECO on the spare build: spares wired in, nets routed again"
puts $changes "cells_added 0"
puts $changes "cells_removed 0"
puts $changes "cells_resized 0"
puts $changes "cells_moved 0"
puts $changes "spares_used [llength $used]"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
  puts $changes "spares_used $master $count"
}
puts $changes "nets_new [expr {$new_count + $tie_count}]"
puts $changes "nets_rerouted $rerouted"
foreach inst $used {
  puts $changes "spare [plain_name $inst] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $changes "net $name"
}
close $changes

# The spare list of the spare build, with the tie cells that the ports
# freed, which now tie spare inputs
set spare_list [file join [file dirname $start_db] spares.txt]
file copy -force $spare_list $results/spares.txt
set list_file [open $results/spares.txt a]
foreach tie $freed_ties {
  lassign [$tie getLocation] x y
  puts $list_file [format "%s %s index %.3f %.3f" [plain_name $tie] [[$tie getMaster] getName] [microns $x] [microns $y]]
}
close $list_file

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

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/6_final.spef
}
report_corner_slacks tile_number
report_check_types -max_slew -max_capacitance -max_fanout -violators
set new_flops {}
foreach inst $used {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops [get_pins [plain_name $inst]/D]
  }
}
report_checks -path_delay max -corner slow -to $new_flops -digits 1 > $reports/tile_number_setup.rpt
report_checks -path_delay min -corner fast -to $new_flops -digits 1 > $reports/tile_number_hold.rpt
report_checks -path_delay max -corner slow -to [get_ports {m_idx_tdata[2*] m_idx_tdata[3*]}] -digits 1 \
  > $reports/tile_number_ports.rpt
