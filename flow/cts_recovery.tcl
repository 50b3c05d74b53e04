# ======================================================================
# cts_recovery.tcl    Clock trees, scan chains, timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_tree.tcl

load_stage 3_place
set_routing_layers -signal M2-M7 -clock M2-M7

# The platform estimates clock wires with the M2/M3 resistance of about
# 51 ohm/um. The trunks are routed on M5 (19 ohm/um), so the tree is
# sized for that layer instead.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------

set clock_buffers {
  BUFx4_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
}
set root_buffer BUFx16f_ASAP7_75t_L

# The SRAM clock pins are sinks of the register tree, built ahead of the
# mean register so that the 50 ps SRAM hold on every macro input needs at
# most one hold buffer at the fast corner. The lead is asked for as a
# negative latency on each pin, which the tree builder turns into skew
# when the tool settings give CTS_ARGS for it. A request of 75 ps came
# out as a lead of 50 to 70 ps at the slow corner.
set sram_lead 75
set sram_clock_pins [get_pins -of_objects [get_cells {u_bank*.u_buf*.u_macro u_index.u_list*.u_macro}] -filter "name == clk"]
if {[llength $sram_clock_pins] != 10} {
  error "cts: [llength $sram_clock_pins] SRAM clock pins, not 10"
}
set_clock_latency -$sram_lead $sram_clock_pins

# Clock gates of a unit
#
# Paths between the gated stages of one unit, such as the issue, read and
# write stages of a bank, parted near the root of the tree, so that the 5%
# derates of most of their clock path stood against their hold. The gates
# of each unit are placed together at their mean place, so that the tree
# builder puts them on one leaf and the stages share most of their clock
# path.
set gates_of_unit {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates_of_unit [lindex [split [plain_name $inst] .] 0] $inst
  }
}
dict for {unit gates} $gates_of_unit {
  if {[llength $gates] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $gates]
  foreach gate $gates {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  puts "cts: $count clock gates of $unit placed together"
}
detailed_placement

set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer {*}$cts_args

# Mesh leaf buffers into the fences
#
# The mesh columns are exclusive and flanked by macros, so the tree
# builder stacks their leaf buffers at the two ends of each column, about
# 60 in a few rows, which made the worst static drop of the die there.
# Each leaf buffer whose loads are all in one fence joins that fence at
# the centre of its loads. With MESH_TREE_SPREAD set, further passes do
# the same for the buffers above the leaves, whose loads the pass before
# moved into the fence, until a pass moves none.
proc move_mesh_buffers {pass} {
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_*mesh_clk [$inst getName]]} {
      continue
    }
    if {$pass > 1 && [$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      lappend groups [$load getGroup]
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    set groups [lsort -unique $groups]
    if {$loads == 0 || [llength $groups] != 1 || $groups eq "NULL"} {
      continue
    }
    $groups addInst $inst
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
  return $moved
}

set moved [move_mesh_buffers 1]
detailed_placement
puts "cts: $moved mesh leaf buffers moved into the fences"
if {[info exists ::env(MESH_TREE_SPREAD)]} {
  for {set pass 2} {$pass <= 10} {incr pass} {
    set moved [move_mesh_buffers $pass]
    if {$moved == 0} {
      break
    }
    detailed_placement
    puts "cts: $moved mesh buffers above the leaves moved into the fences"
  }
}

set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------

# Late arrival of a rising clock edge at a pin, at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 [get_pins $pin]
  }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no rising clock arrival at $pin"
  }
  return $late
}

# A lead under 30 ps leaves the SRAM hold to chains of delay cells, and
# one over 100 ps takes that much from the merge loop, so either stops
# the stage. A build with a shorter period may ask for a lower bound in
# SRAM_LEAD_MAX.
set sram_lead_max 100
if {[info exists ::env(SRAM_LEAD_MAX)]} {
  set sram_lead_max $::env(SRAM_LEAD_MAX)
}
set register_mean [mean_clock_arrival core_clk slow]
puts [format "cts: core_clk mean register arrival %5.1f ps at the slow corner" $register_mean]
foreach pin $sram_clock_pins {
  set name [get_full_name $pin]
  set lead [expr {$register_mean - [slow_arrival $name]}]
  puts [format "cts: %-30s lead %5.1f ps" $name $lead]
  if {$lead < 30 || $lead > $sram_lead_max} {
    error "cts: SRAM clock lead of $lead ps at $name"
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

stitch_scan_chains_by_tree

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port that switches gets a buffer of its own between the pin and
# the logic. Timing repair removed one such buffer when it rebuilt the
# logic behind the port, so each net from a port to its buffer is marked
# dont_touch. A buffer on a mesh port joins the fence of its stage, since
# the fenced column and the macros beside it leave it no other room near
# the pin.
set ports_before [llength [[block] getInsts]]
buffer_ports -inputs -outputs
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set buffer [[lindex $pins 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[string match mesh_in_* $name]} {
    set fence mesh_west
  } elseif {[string match mesh_out_* $name]} {
    set fence mesh_east
  } else {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"
        && [string match BUF* [[$inst getMaster] getName]]} {
      [[block] findGroup $fence] addInst $inst
    }
  }
}
detailed_placement
puts "cts: [expr {[llength [[block] getInsts]] - $ports_before}] port buffers"

# ----------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------

# Port delays count from the mean register arrival, which is known only
# now, so the constraints are read again. The test inputs carry a delay
# on each of the three clocks, and the first of these would oust the
# other two when read again, so all three are dropped first.
foreach clock {core_clk mesh_clk apb_pclk} {
  unset_input_delay -clock $clock [get_ports {scan_en test_mode}]
}
read_constraints $sdc_file
add_shift_mode
estimate_parasitics -placement

# With the chains stitched, every endpoint must be constrained. The two
# byte-offset address bits are read by nothing, so their port buffers
# end at no register and are the only endpoints left open.
with_output_to_variable setup_report { check_setup -verbose }
puts -nonewline $setup_report
set unread {apb_paddr[0] apb_paddr[1]}
set faults 0
foreach line [split $setup_report \n] {
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $line -> count]} {
    if {$count != [llength $unread]} {
      incr faults
    }
  } elseif {[regexp -nocase {warning} $line]} {
    incr faults
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $unread} {
    incr faults
  }
}
if {$faults > 0} {
  error "constraints: check_setup is not clean"
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

report_corner_slacks tree

set setup_margin 20
set hold_margin  5

# The scan enable is constant in both modes and so escapes the slew and
# load limits. It is released for repair_design, which then mends its
# tree into the fenced mesh columns.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin

# A build may bound its scan enable tree (SCAN_ENABLE_BUDGET, in ps from
# the pin to every SE pin), where the buffering above strings the loads
# on chains too long for the settle time that a top is given. The pin is
# then timed from the tester's edge alone against the bound, with its hold
# cut, and only the tree's own buffers and inverters may change; every
# other cell is held while repair sizes and restructures the tree. The
# stage stops if the bound is missed, and the constraints are read again.
proc scan_enable_tree {} {
  set tree {}
  set nets [list [[block] findNet scan_en]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]
            || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $tree
}

proc scan_enable_slack {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -scene slow]
  if {[llength $paths] == 0} {
    error "cts: no timed path from scan_en"
  }
  return [get_property [lindex $paths 0] slack]
}

if {[info exists ::env(SCAN_ENABLE_BUDGET)]} {
  unset_case_analysis [get_ports scan_en]
  foreach clock {core_clk mesh_clk apb_pclk} {
    unset_input_delay -clock $clock [get_ports scan_en]
  }
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set_max_delay -ignore_clock_latency $::env(SCAN_ENABLE_BUDGET) -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  set tree_cells [scan_enable_tree]
  set held {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && $inst ni $tree_cells} {
      lappend held [plain_name $inst]
    }
  }
  set held_nets {}
  set tree_nets [list scan_en]
  foreach inst $tree_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend tree_nets [[$iterm getNet] getName]
      }
    }
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getName] ni $tree_nets} {
      lappend held_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets $held_nets]
  puts [format "cts: scan enable tree %d cells, %d cells held, slack %.1f ps before repair" \
    [llength $tree_cells] [llength $held] [scan_enable_slack]]
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  unset_dont_touch [get_nets $held_nets]
  unset_dont_touch [get_cells $held]
  set slack [scan_enable_slack]
  puts [format "cts: scan enable tree %d cells, slack %.1f ps against %s ps after repair" \
    [llength [scan_enable_tree]] $slack $::env(SCAN_ENABLE_BUDGET)]
  if {$slack < 0} {
    error "cts: the scan enable tree misses its bound of $::env(SCAN_ENABLE_BUDGET) ps"
  }

  unset_path_exceptions -from [get_ports scan_en]
  foreach clock {core_clk mesh_clk apb_pclk} {
    unset_input_delay -clock $clock [get_ports {scan_en test_mode}]
  }
  read_constraints $sdc_file
  estimate_parasitics -placement
}

# Hold is repaired in both modes. The shift mode alone leaves the scan
# flops behind clock gates untimed, since a gate whose test enable is
# held high passes no edge in the timer. So the scan enable is also
# released in the functional mode, where the hold checks on SI, which the
# cells condition on SE, then count for every flop. Its own paths need no
# hold repair, as it is constant in both modes, so they are cut for this
# step alone.
#
# The kit's LVT delay cells serve this step alone, where one takes the
# place of two or three buffers. Everywhere else they stay barred.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
if {[info exists ::env(PORT_HOLD_TCL)]} {
  source $::env(PORT_HOLD_TCL)
}
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $hold_margin
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_corner_slacks cts
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -digits 1 -group_path_count 5 > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -digits 1 -group_path_count 5 > $reports/5_cts_hold.rpt

# Hold cells in front of each SRAM input, which the clock lead keeps to
# one at most
set most_hold_cells 0
foreach macro [[block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set chain 0
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      incr chain
      set net [[$driver findITerm A] getNet]
    }
    set most_hold_cells [expr {max($most_hold_cells, $chain)}]
  }
}
puts "cts: at most $most_hold_cells hold cells in front of an SRAM input"
if {$most_hold_cells > 1} {
  error "cts: $most_hold_cells hold cells in front of an SRAM input"
}

set tree_cells 0
foreach inst [[block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
puts "cts: $tree_cells clock tree buffers"
puts "cts: [llength [[block] getInsts]] instances"
report_design_area

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $results/5_cts.odb
write_def $results/5_cts.def
