# ======================================================================
# port_hold.tcl    Delay cells as the buffers of input ports
# ======================================================================

# Every input port's hold is timed against the mean register arrival
# with no common clock path, so the tree's 5% derates alone leave each
# port about one delay cell short at the fast corner. Where a port
# misses hold, has setup to spare and its buffer drives at most two
# pins, that buffer becomes the delay cell, and hold repair adds only
# what is still missing. The cell is weak, so a swap that leaves the
# port less setup slack than the room asked for, or a slower edge than
# the slew bound, is taken back.
set port_delay_cell HB4xp67_ASAP7_75t_L
set port_setup_room 100
set port_slew_bound 200
set port_fanout     2

proc port_of {bterm} {
  return [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
}

set delay_master [[ord::get_db] findMaster $port_delay_cell]
set swapped {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [[$bterm getNet] getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set buffer [[lindex $pins 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]
      || [llength [[[$buffer findITerm Y] getNet] getITerms]] > $port_fanout + 1} {
    continue
  }
  set hold_slack  [get_property [port_of $bterm] slack_min]
  set setup_slack [get_property [port_of $bterm] slack_max]
  if {$hold_slack ne "" && $setup_slack ne ""
      && $hold_slack < $hold_margin && $setup_slack > $port_setup_room} {
    lappend swapped [list $bterm $buffer $master]
    $buffer swapMaster $delay_master
  }
}
detailed_placement
estimate_parasitics -placement

set restored 0
foreach swap $swapped {
  lassign $swap bterm buffer master
  set output [get_pins [string map {[ \\[ ] \\]} [plain_name $buffer]]/Y]
  if {[get_property [port_of $bterm] slack_max] < $port_setup_room
      || [get_property $output slew_max] > $port_slew_bound} {
    $buffer swapMaster $master
    incr restored
  }
}
if {$restored > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [expr {[llength $swapped] - $restored}] input port buffers made $port_delay_cell, $restored taken back"
