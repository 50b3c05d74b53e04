# ======================================================================
# scan_tree.tcl    Scan chains stitched in clock tree order
# ======================================================================

source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------
# Clock arrival at FF
# ----------------------------------------------------------------------

# Rising-edge arrival at every register clock pin, midway between early
# and late, at the fast corner of the functional mode
proc fast_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "name == CLK"] {
    with_output_to_variable text {
      report_arrival -scene fast -digits 3 $pin
    }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set name [string map {\\ ""} [get_full_name $pin]]
      dict set arrivals [file dirname $name] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# ----------------------------------------------------------------------
# Tree order
# ----------------------------------------------------------------------

# Walks the tree below a clock net and returns {mean count registers}.
# The sinks of each net, registers on their own and buffers or gates with
# the mean arrival of all registers below them, are taken in ascending
# order of arrival, ties by name. A hop from one branch to the next then
# leaves the first at its latest register and enters the next at its
# earliest.
proc tree_order {net arrivals} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    set pin    [[$iterm getMTerm] getName]
    set name   [plain_name $inst]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* $cell] && $pin eq "CLK"} {
      if {![dict exists $arrivals $name]} {
        error "scan: no clock arrival at $name"
      }
      lappend sinks [list [dict get $arrivals $name] 1 [list $inst] $name]
      continue
    }
    if {[string match ICG* $cell]} {
      if {$pin ne "CLK"} {
        error "scan: clock net [$net getName] reaches $name/$pin"
      }
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      set below [[$inst findITerm Y] getNet]
    } else {
      error "scan: clock net [$net getName] reaches $name ($cell)"
    }
    if {$below ne "NULL"} {
      lassign [tree_order $below $arrivals] mean count order
      if {$count > 0} {
        lappend sinks [list $mean $count $order $name]
      }
    }
  }

  set order {}
  set count 0
  set sum 0.0
  foreach sink [lsort -real -index 0 [lsort -index 3 $sinks]] {
    lassign $sink mean number registers
    lappend order {*}$registers
    incr count $number
    set sum [expr {$sum + $mean * $number}]
  }
  set mean [expr {$count > 0 ? $sum / $count : 0.0}]
  return [list $mean $count $order]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Chains by clock port: six core chains, one mesh chain, one APB chain.
# Each clock's registers are cut into its chains in tree order, in equal
# shares. A synchronizer's second stage follows its first stage, so no
# chain ends on a first stage.
proc stitch_scan_chains_by_tree {} {
  set chains_of_clock {core_clk {0 1 2 3 4 5} mesh_clk {6} apb_pclk {7}}
  set arrivals [fast_clock_arrivals]

  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set pairs   [synchronizer_pairs $flops]
  set seconds [dict values $pairs]

  set placed 0
  dict for {clock chains} $chains_of_clock {
    set net [[[block] findBTerm $clock] getNet]
    lassign [tree_order $net $arrivals] mean count order

    # Units of one flop, or of a synchronizer's two
    set units {}
    foreach inst $order {
      if {[lsearch -exact $seconds $inst] >= 0} {
        continue
      }
      set members [list $inst]
      if {[dict exists $pairs $inst]} {
        set second [dict get $pairs $inst]
        if {[clock_root $second] ne $clock} {
          error "scan: synchronizer [plain_name $inst] spans two clocks"
        }
        lappend members $second
      }
      lappend units $members
    }
    set total 0
    foreach unit $units {
      incr total [llength $unit]
    }
    if {$total != $count} {
      error "scan: $clock tree holds $count flops, its units $total"
    }

    # Equal shares in tree order
    set share [expr {double($total) / [llength $chains]}]
    set parts {}
    set part {}
    set counted 0
    set index 0
    foreach unit $units {
      lappend part $unit
      incr counted [llength $unit]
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
      set later 0
      set earlier 0
      set last_time ""
      foreach unit $part {
        foreach flop $unit {
          [$flop findITerm SI] connect $previous
          set previous [output_net $flop]
          set time [dict get $arrivals [plain_name $flop]]
          if {$last_time ne "" && $time > $last_time + 5.0} {
            incr later
          }
          if {$last_time ne "" && $time < $last_time - 5.0} {
            incr earlier
          }
          set last_time $time
          incr length
        }
      }
      drive_scan_out "scan_out\[$chain\]" $previous
      incr placed $length
      puts [format "scan: chain %d on %-8s %5d flops, hops over 5 ps to a later clock %4d, to an earlier %4d" \
        $chain $clock $length $later $earlier]
    }
  }
  if {$placed != [llength $flops]} {
    error "scan: [llength $flops] scan flops, $placed in chains"
  }
}
