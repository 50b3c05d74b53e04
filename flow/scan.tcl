# ======================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ======================================================================

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------

# SDFH has the same QN output as DFFHQN, so the swap keeps every
# register's polarity. The masters differ in pin count, so each flop is
# rebuilt under its own name rather than swapped in place.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set scan_enable [[[block] findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [[block] getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  set plain 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      incr plain
    }
  }
  if {$plain > 0} {
    error "scan: $plain registers have no scan twin"
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# ----------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------

# Follows the clock pin back through clock gates and single-input cells
# to the clock port, so that gated registers count in their root domain.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------

# The flop, if any, whose QN reaches this flop's D directly or through
# one buffer or inverter.
proc feeding_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Returns a dictionary from each synchronizer's first stage to its
# second. Synchronizer flops are those below an instance named u_*sync*.
proc synchronizer_pairs {flops} {
  set members {}
  foreach inst $flops {
    if {[regexp {^(.*u_[^./]*sync[^./]*)[./]} [plain_name $inst] -> prefix]} {
      dict lappend members $prefix $inst
    }
  }
  set pairs {}
  dict for {prefix insts} $members {
    set seconds 0
    foreach inst $insts {
      set first [feeding_flop $inst]
      if {$first ne "" && [lsearch -exact $insts $first] >= 0} {
        dict set pairs $first $inst
        incr seconds
      }
    }
    if {2 * $seconds != [llength $insts]} {
      error "scan: $prefix has [llength $insts] flops, of which $seconds follow a first stage"
    }
  }
  return $pairs
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Orders units {x y flops} down the western half of their set in
# serpentine strips and back up the eastern half, so that a chain starts
# and ends at the north edge.
proc serpentine {units} {
  set count [llength $units]
  if {$count == 0} {
    return {}
  }
  set by_x  [lsort -real -index 0 $units]
  set half  [expr {($count + 1) / 2}]
  set west  [lrange $by_x 0 [expr {$half - 1}]]
  set east  [lrange $by_x $half end]
  set order {}
  foreach part [list $west $east] direction {down up} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lmap unit $part {lindex $unit 0}]
    set ys [lmap unit $part {lindex $unit 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set strip  [expr {max(0.54, 2.0 * sqrt($width * $height / [llength $part]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach unit $part {
      lassign $unit x y
      set band [expr {int(($y - $bottom) / $strip)}]
      set along [expr {$band % 2 == 0 ? $x : -$x}]
      set band_key [expr {$direction eq "down" ? -$band : $band}]
      lappend keyed [list $band_key $along $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc scan_net {port} {
  set bterm [[block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[plain_name $inst]"]
    $iterm connect $net
  }
  return $net
}

# Drives the scan output port from the last flop of its chain. The port's
# old net only carried a tie-off, which goes with it.
proc drive_scan_out {port net} {
  set bterm [[block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $old
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Chains by clock root: six core chains, one mesh chain, one APB chain.
# A synchronizer's two stages travel as one unit, so a first stage is
# always followed by its own second stage and never ends a chain.
proc stitch_scan_chains {} {
  set chains_of_clock {core_clk {0 1 2 3 4 5} mesh_clk {6} apb_pclk {7}}

  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set pairs [synchronizer_pairs $flops]
  set seconds [dict values $pairs]

  set units {}
  foreach inst $flops {
    if {[lsearch -exact $seconds $inst] >= 0} {
      continue
    }
    set root [clock_root $inst]
    if {![dict exists $chains_of_clock $root]} {
      error "scan: [plain_name $inst] is clocked from '$root', not a clock port"
    }
    set members [list $inst]
    if {[dict exists $pairs $inst]} {
      set second [dict get $pairs $inst]
      if {[clock_root $second] ne $root} {
        error "scan: synchronizer [plain_name $inst] spans two clocks"
      }
      lappend members $second
    }
    set box [$inst getBBox]
    dict lappend units $root [list [microns [$box xMin]] [microns [$box yMin]] $members]
  }

  dict for {root chains} $chains_of_clock {
    if {![dict exists $units $root]} {
      error "scan: no flops on $root"
    }
    set domain [lsort -real -index 0 [dict get $units $root]]
    set total 0
    foreach unit $domain {
      incr total [llength [lindex $unit 2]]
    }

    # Equal shares of the domain's flops, west to east
    set share [expr {double($total) / [llength $chains]}]
    set parts {}
    set part {}
    set counted 0
    set index 0
    foreach unit $domain {
      lappend part $unit
      incr counted [llength [lindex $unit 2]]
      if {$counted >= ($index + 1) * $share && $index < [llength $chains] - 1} {
        lappend parts $part
        set part {}
        incr index
      }
    }
    lappend parts $part

    foreach chain $chains part $parts {
      set previous [scan_net "scan_in\[$chain\]"]
      set length 0
      foreach unit [serpentine $part] {
        foreach flop [lindex $unit 2] {
          [$flop findITerm SI] connect $previous
          set previous [output_net $flop]
          incr length
        }
      }
      drive_scan_out "scan_out\[$chain\]" $previous
      puts [format "scan: chain %d on %-8s %5d flops" $chain $root $length]
    }
  }
}
