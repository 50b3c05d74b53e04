# ======================================================================
# trial.tcl    Block abstract placed and routed in a trial top
# ======================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set block_lef [file normalize $::env(TRIAL_LEF)]
set out       [file normalize $::env(TRIAL_OUT)]
file mkdir $out

# TRIAL_FAULT spoils the trial on purpose, so that each bar is seen to
# fail once: pin, strap, short, crowd, stub, over or open.
set fault ""
if {[info exists ::env(TRIAL_FAULT)]} {
  set fault $::env(TRIAL_FAULT)
}
if {$fault ni {"" pin strap short crowd stub over open}} {
  error "trial: unknown fault $fault"
}

# TRIAL_SUPPLY=regular lays the top's supply as one regular grid at the
# pitch of the block's M9 supply pins, and stops unless those pins are
# regular. The default, shapes, wires over each pin shape as drawn.
set supply_mode shapes
if {[info exists ::env(TRIAL_SUPPLY)]} {
  set supply_mode $::env(TRIAL_SUPPLY)
}
if {$supply_mode ni {shapes regular}} {
  error "trial: unknown supply mode $supply_mode"
}

# The block origin must lie a multiple of 0.96 um, the least common
# multiple of the M4 to M9 pitches, from the top's track origin. The
# platform's tracks in the top then fall on those of the block, and
# every block pin faces a track of its own layer. TRIAL_MARGIN moves the
# block. At 12.50 um, off the lattice, the router finds no access point
# on any block pin.
set margin 12.48
if {[info exists ::env(TRIAL_MARGIN)]} {
  set margin $::env(TRIAL_MARGIN)
}
if {![string is double -strict $margin] || $margin < 8.0} {
  error "trial: margin $margin is not a number of at least 8 um, which the supply rails need"
}

set_thread_count 4

# The open fault reads a copy of the abstract without its M1 to M7
# obstruction.
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
if {$fault eq "open"} {
  set source [open $block_lef]
  set lines [split [read -nonewline $source] \n]
  close $source
  set kept {}
  set obstruction {}
  set in_obs 0
  set skip 0
  set stripped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set obstruction [list $line]
      continue
    }
    if {!$in_obs} {
      lappend kept $line
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
      if {[llength $obstruction] > 1} {
        lappend kept {*}$obstruction $line
      }
      set in_obs 0
      set skip 0
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $obstructed_layers}]
      incr stripped $skip
    }
    if {!$skip} {
      lappend obstruction $line
    }
  }
  if {$stripped != [llength $obstructed_layers]} {
    error "trial: $block_lef has $stripped of the M1 to M7 obstructions, not [llength $obstructed_layers]"
  }
  set block_lef $out/[file rootname [file tail $block_lef]]_open.lef
  set copy [open $block_lef w]
  puts $copy [join $kept \n]
  close $copy
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $block_lef

set db   [ord::get_db]
set tech [$db getTech]

proc dbu {um} {
  return [expr {round($um * [[ord::get_db] getDbuPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Common area of two boxes {xMin yMin xMax yMax}, empty if none
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------
# Top with the block at its centre
# ----------------------------------------------------------------------

set master [$db findMaster psd_top]
if {$master eq "NULL" || ![$master isBlock]} {
  error "trial: $block_lef holds no block psd_top"
}
set chip  [odb::dbChip_create $db $tech psd_trial]
set block [odb::dbBlock_create $chip psd_trial]
set die_width  [expr {[$master getWidth] + 2 * [dbu $margin]}]
set die_height [expr {[$master getHeight] + 2 * [dbu $margin]}]
$block setDieArea [odb::Rect 0 0 $die_width $die_height]

set inst [odb::dbInst_create $block $master u_block]
$inst setOrient R0
$inst setLocation [dbu $margin] [dbu $margin]
$inst setPlacementStatus FIRM
set outline [box_list [$inst getBBox]]
lassign $outline block_left block_bottom block_right block_top

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# One net and port for each signal pin
# ----------------------------------------------------------------------

set signal_nets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name  [$mterm getName]
  set net   [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  $bterm setSigType SIGNAL
  [$inst findITerm $name] connect $net
  lappend signal_nets $net
}

foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  $net setSpecial
  [$inst findITerm $name] connect $net
  set supply($name) $net
}

# ----------------------------------------------------------------------
# Ports on the die edge
# ----------------------------------------------------------------------

# The single shape of a block pin, as {layer xMin yMin xMax yMax}
proc block_pin {net} {
  global inst
  set iterm [$inst findITerm [$net getName]]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$inst getTransform] apply $rect
      lappend shapes [list [[$box getTechLayer] getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    error "trial: block pin [$net getName] has [llength $shapes] shapes"
  }
  return [lindex $shapes 0]
}

proc block_side {shape} {
  global block_left block_bottom block_right block_top
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == $block_left} {
    return west
  } elseif {$x1 == $block_right} {
    return east
  } elseif {$y0 == $block_bottom} {
    return south
  } elseif {$y1 == $block_top} {
    return north
  }
  error "trial: pin shape $shape is not on the block edge"
}

# Each port takes the layer and size of its block pin, on a die edge.
# Most ports face their pin straight out from it, as integration aligns
# buses, so that their wires need no bend. The APB bus (81 pins without
# its clock and reset) is moved 9.6 um west along the north edge, ten
# steps of the lattice, so that each of its nets must bend and change
# layers in the margin. The scan ports of chains 2 and 3, whose pins lie
# near the middle of the north edge, are on the south edge opposite
# their pins, so that their nets must go round the block. Only the
# abstract's obstruction keeps those four from the short way across it.
set apb_offset  [dbu -9.6]
set round_names {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set opposite    {west east east west south north north south}

set offset_nets {}
set round_nets  {}
set by_edge [dict create]
foreach net $signal_nets {
  set name  [$net getName]
  set shape [block_pin $net]
  lassign $shape layer x0 y0 x1 y1
  set side [block_side $shape]
  if {[regexp {^apb_p(addr|wdata|rdata|sel|enable|write|ready|slverr)(\[|$)} $name]} {
    incr x0 $apb_offset
    incr x1 $apb_offset
    lappend offset_nets $net
  }
  if {$name in $round_names} {
    set side [dict get $opposite $side]
    lappend round_nets $net
  }
  switch $side {
    west  { set x1 [expr {$x1 - $x0}]; set x0 0 }
    east  { set x0 [expr {$die_width - ($x1 - $x0)}]; set x1 $die_width }
    south { set y1 [expr {$y1 - $y0}]; set y0 0 }
    north { set y0 [expr {$die_height - ($y1 - $y0)}]; set y1 $die_height }
  }
  set planned($name) [list $layer $x0 $y0 $x1 $y1]
  dict lappend by_edge "$side $layer" [list $name $x0 $y0 $x1 $y1]
}
if {[llength $offset_nets] == 0 || [llength $round_nets] != [llength $round_names]} {
  error "trial: [llength $offset_nets] APB pins and [llength $round_nets] of the scan pins found"
}

# Ports of one edge and layer keep the layer's spacing
dict for {key ports} $by_edge {
  lassign $key side layer
  set spacing [[$tech findLayer $layer] getSpacing]
  set low  [expr {$side in {north south} ? 1 : 2}]
  set high [expr {$low + 2}]
  set ports [lsort -integer -index $low $ports]
  foreach first [lrange $ports 0 end-1] second [lrange $ports 1 end] {
    if {[lindex $second $low] - [lindex $first $high] < $spacing} {
      error "trial: ports [lindex $first 0] and [lindex $second 0] on $layer are closer than [microns $spacing] um"
    }
  }
}

foreach net $signal_nets {
  set name [$net getName]
  lassign $planned($name) layer x0 y0 x1 y1
  set x [expr {[microns [expr {$x0 + $x1}]] / 2}]
  set y [expr {[microns [expr {$y0 + $y1}]] / 2}]
  if {$fault eq "pin" && $name eq "mesh_in_data\[100\]"} {
    set y [expr {$y + 0.96}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# ----------------------------------------------------------------------
# Supply wiring on M8 and M9
# ----------------------------------------------------------------------

# The grid is drawn as special wires by odb rather than by pdngen,
# because its M9 straps must lie exactly on the block's pin shapes,
# which are irregular in the frozen, ECO and recovery builds (two missing
# VDD straps, two narrow pieces).
#
# Each block M9 strap gets a top M9 strap of the same width over it,
# run out through the north and south margins to the net's M8 rails
# there. Each M8 strap of the block gets a top M8 strap of the same
# shape, joined to the top M9 straps that it crosses. The cut arrays
# there are centred with a 0.114 um pitch, the block grid's own, so that
# they fall on the block's cuts. The M8 shapes 0.04 um tall are the
# landings of the block's stacks under its own M9 straps; the top
# reaches them through those straps and draws nothing on them.
set rail_width  1.6
set rail_offset(VSS) 3.0
set rail_offset(VDD) 5.8
set cut_size  [dbu 0.04]
set cut_pitch [dbu 0.114]

set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# A V8 array filling the overlap of an M8 and an M9 shape, centred
proc add_cuts {swire rect} {
  global block tech cut_size cut_pitch
  lassign $rect x0 y0 x1 y1
  set columns [expr {($x1 - $x0 - $cut_size) / $cut_pitch + 1}]
  set rows    [expr {($y1 - $y0 - $cut_size) / $cut_pitch + 1}]
  set x_enclosure [expr {($x1 - $x0 - ($columns - 1) * $cut_pitch - $cut_size) / 2}]
  set y_enclosure [expr {($y1 - $y0 - ($rows - 1) * $cut_pitch - $cut_size) / 2}]
  set name trial_v8_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via    [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M8]
    $params setCutLayer    [$tech findLayer V8]
    $params setTopLayer    [$tech findLayer M9]
    $params setXCutSize    $cut_size
    $params setYCutSize    $cut_size
    $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setNumCutCols  $columns
    $params setNumCutRows  $rows
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure    $x_enclosure
    $params setYTopEnclosure    $y_enclosure
    $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Block supply shapes by net and kind, in top coordinates
foreach name {VDD VSS} {
  foreach kind {m9 m8 landing} {
    set pin_shapes($name,$kind) {}
  }
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$inst getTransform] apply $rect
      set shape [box_list $rect]
      switch -- [[$box getTechLayer] getName] {
        M9 { set kind m9 }
        M8 { set kind [expr {[$rect dy] >= [dbu 0.08] ? "m8" : "landing"}] }
        default { error "trial: $name pin shape on [[$box getTechLayer] getName]" }
      }
      lappend pin_shapes($name,$kind) $shape
    }
  }
}

# Supply port on an M8 rail or row
proc supply_port {net box} {
  global m8
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m8 {*}$box
  $bpin setPlacementStatus FIRM
}

# The strap fault leaves out the top strap over the twelfth VDD strap of
# the block from the west (x 101.011 um in the recovery build).
set missing_strap [lindex [lsort -integer -index 0 $pin_shapes(VDD,m9)] 11]
if {$supply_mode eq "shapes"} {
  foreach name {VDD VSS} {
    set swire [odb::dbSWire_create $supply($name) ROUTED]
    set low   [dbu $rail_offset($name)]
    set high  [expr {$low + [dbu $rail_width]}]
    set rails [list \
      [list $block_left $low $block_right $high] \
      [list $block_left [expr {$die_height - $high}] $block_right [expr {$die_height - $low}]]]
    foreach rail $rails {
      odb::dbSBox_create $swire $m8 {*}$rail STRIPE
    }

    set straps {}
    foreach shape $pin_shapes($name,m9) {
      if {$fault eq "strap" && $shape eq $missing_strap} {
        continue
      }
      lassign $shape x0 y0 x1 y1
      set strap [list $x0 $low $x1 [expr {$die_height - $low}]]
      odb::dbSBox_create $swire $m9 {*}$strap STRIPE
      foreach rail $rails {
        add_cuts $swire [overlap $strap $rail]
      }
      lappend straps $strap
    }

    foreach shape $pin_shapes($name,m8) {
      odb::dbSBox_create $swire $m8 {*}$shape STRIPE
      foreach strap $straps {
        set cross [overlap $shape $strap]
        if {$cross ne ""} {
          add_cuts $swire $cross
        }
      }
    }

    # Supply ports on the south rails
    supply_port $supply($name) [lindex $rails 0]
  }
}

# ----------------------------------------------------------------------
# Regular supply grid on M8 and M9
# ----------------------------------------------------------------------

# Starts of a strap pattern along a span from 0 to length, with one
# strap starting at origin
proc pattern_starts {origin pitch width length} {
  set starts {}
  for {set start [expr {$origin % $pitch}]} {$start + $width <= $length} {incr start $pitch} {
    lappend starts $start
  }
  return $starts
}

# The block's M9 pins must repeat one VDD and VSS pair at a single pitch,
# all of one width and each net's of one height. The two nets' straps
# may end at different heights (0.031 um apart in the regrid build). The
# pattern is measured from the block origin, so that it holds for any
# margin on the lattice.
if {$supply_mode eq "regular"} {
  set pins {}
  foreach name {VDD VSS} {
    foreach shape $pin_shapes($name,m9) {
      lassign $shape x0 y0 x1 y1
      lappend pins [list $name [expr {$x0 - $block_left}] [expr {$x1 - $block_left}] \
        [expr {$y0 - $block_bottom}] [expr {$y1 - $block_bottom}]]
    }
  }
  set pins [lsort -integer -index 1 $pins]
  if {[llength $pins] < 4} {
    error "trial: [llength $pins] M9 supply pin shapes, too few to measure a pattern"
  }
  lassign [lindex $pins 0] first_net first first_end
  set order [list $first_net [lindex $pins 1 0]]
  foreach pin [lrange $pins 0 1] {
    lassign $pin name x0 x1 y0 y1
    set pin_low($name)  $y0
    set pin_high($name) $y1
  }
  set width [expr {$first_end - $first}]
  set gap   [expr {[lindex $pins 1 1] - $first}]
  set pitch [expr {[lindex $pins 2 1] - $first}]
  if {[lindex $order 0] eq [lindex $order 1] || $gap <= $width || $pitch - $gap <= $width} {
    error "trial: the M9 supply pins are not regular: the first three start at\
      [join [lmap pin [lrange $pins 0 2] {microns [lindex $pin 1]}] {, }] um\
      ([join [lmap pin [lrange $pins 0 2] {lindex $pin 0}] {, }]), [microns $width] um wide"
  }
  set index 0
  foreach pin $pins {
    lassign $pin name x0 x1 y0 y1
    set expected_net [lindex $order [expr {$index % 2}]]
    set expected [expr {$first + $index / 2 * $pitch + $index % 2 * $gap}]
    if {$name ne $expected_net || $x0 != $expected || $x1 - $x0 != $width
        || $y0 != $pin_low($expected_net) || $y1 != $pin_high($expected_net)} {
      error "trial: the M9 supply pins are not regular: pin shape [expr {$index + 1}] from the west\
        is $name at x [microns $x0] to [microns $x1], y [microns $y0] to [microns $y1] um, where the\
        pattern has $expected_net at x [microns $expected] to [microns [expr {$expected + $width}]],\
        y [microns $pin_low($expected_net)] to [microns $pin_high($expected_net)] um"
    }
    incr index
  }
  set offset([lindex $order 0]) $first
  set offset([lindex $order 1]) [expr {$first + $gap}]
  foreach name {VDD VSS} {
    set count [expr {[llength $pin_shapes($name,m8)] + [llength $pin_shapes($name,landing)]}]
    if {$count > 0} {
      error "trial: the regular grid takes supply pins on M9 alone, and $name has $count pin shapes on M8"
    }
    set pin_count($name) [llength $pin_shapes($name,m9)]
  }
  set pattern_text [join [list \
    "[llength $pins] M9 pin shapes, each [microns $width] um wide: $pin_count(VDD) VDD from y" \
    "[microns $pin_low(VDD)] to [microns $pin_high(VDD)] um and $pin_count(VSS) VSS from y" \
    "[microns $pin_low(VSS)] to [microns $pin_high(VSS)] um; [lindex $order 0] at [microns $first] um" \
    "from the block origin, [lindex $order 1] [microns $gap] um after it, [microns $pitch] um" \
    "from a strap to the next of its net"]]
  puts "trial: regular supply pattern of $pattern_text"

  # Block M8 obstructions in top coordinates
  set m8_obstructions {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M8"} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    [$inst getTransform] apply $rect
    lappend m8_obstructions [box_list $rect]
  }

  # The top's M9 straps continue the pattern over the whole die, full
  # height, so that each one over a block pin strap lies exactly on it.
  # The M8 rows repeat the pattern across the die from the block
  # origin. A row that would come within the M8 spacing of a wide strap
  # of a block M8 obstruction is cut at the block's outline and at every
  # such obstruction, and only its pieces that cross a whole M9 strap of
  # their net are drawn. In a margin of 12.48 um these are the rows of the
  # north and south margins and the pieces beside the block.
  set clearance [$m8 getSpacing $width $die_width]
  foreach name {VDD VSS} {
    set swire [odb::dbSWire_create $supply($name) ROUTED]
    set top_straps($name) {}
    foreach x [pattern_starts [expr {$block_left + $offset($name)}] $pitch $width $die_width] {
      if {$fault eq "strap" && $name eq "VDD" && $x == [lindex $missing_strap 0]} {
        continue
      }
      set strap [list $x 0 [expr {$x + $width}] $die_height]
      odb::dbSBox_create $swire $m9 {*}$strap STRIPE
      lappend top_straps($name) $strap
    }

    set full_rows($name) {}
    set side_pieces($name) 0
    foreach y [pattern_starts [expr {$block_bottom + $offset($name)}] $pitch $width $die_height] {
      set y1 [expr {$y + $width}]
      set blocked {}
      foreach obstruction $m8_obstructions {
        lassign $obstruction ox0 oy0 ox1 oy1
        if {$oy0 < $y1 + $clearance && $oy1 > $y - $clearance} {
          lappend blocked [list [expr {$ox0 - $clearance}] [expr {$ox1 + $clearance}]]
        }
      }
      if {[llength $blocked]} {
        lappend blocked [list $block_left $block_right]
      }
      set free {}
      set start 0
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span bx0 bx1
        if {$bx0 > $start} {
          lappend free [list $start $bx0]
        }
        set start [expr {max($start, $bx1)}]
      }
      if {$start < $die_width} {
        lappend free [list $start $die_width]
      }

      foreach span $free {
        lassign $span x0 x1
        set row [list $x0 $y $x1 $y1]
        set crossings {}
        set crossed 0
        foreach strap $top_straps($name) {
          set cross [overlap $row $strap]
          if {$cross ne ""} {
            lappend crossings $cross
            incr crossed [expr {[lindex $strap 0] >= $x0 && [lindex $strap 2] <= $x1}]
          }
        }
        if {$crossed == 0} {
          continue
        }
        odb::dbSBox_create $swire $m8 {*}$row STRIPE
        foreach cross $crossings {
          add_cuts $swire $cross
        }
        if {$x0 == 0 && $x1 == $die_width} {
          lappend full_rows($name) $row
        } else {
          incr side_pieces($name)
        }
      }
    }
    if {[llength $full_rows($name)] == 0} {
      error "trial: no $name M8 row of the regular grid runs clear across the die"
    }

    # Supply port on the southmost full row
    supply_port $supply($name) [lindex $full_rows($name) 0]
  }
}

# ----------------------------------------------------------------------
# Faults for the router
# ----------------------------------------------------------------------

# A blockage over one port, which no route can clear
if {$fault eq "short"} {
  set box [lindex [[lindex [[$block findBTerm mesh_in_data\[200\]] getBPins] 0] getBoxes] 0]
  odb::dbObstruction_create $block [$box getTechLayer] {*}[box_list $box]
}

# Blockages over most of the west margin on the mesh layers
if {$fault eq "crowd"} {
  foreach layer {M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [dbu 2] [dbu 30] [expr {$block_left - [dbu 2]}] [dbu 130]
  }
}

# ----------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------

set_routing_layers -signal M4-M7

with_output_to_variable global_log {
  global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
}
puts -nonewline $global_log
set overflow_line ""
set overflow ""
regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ */ *\d+ */ *(\d+)[ \t]*$} $global_log \
  overflow_line overflow

# Detailed routing starts only from a global route without overflow. A
# router error, such as no access to a pin, is kept for the report so
# that the other bars are still written.
set detail_log ""
set detail_stop ""
if {$overflow eq "0"} {
  if {[catch {
    with_output_to_variable detail_log {
      detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M4 \
        -top_routing_layer M7 -verbose 1
    }
  } detail_stop]} {
    regexp -line {^\[ERROR .*$} $detail_log detail_stop
  } else {
    set detail_stop ""
  }
  puts -nonewline $detail_log
}

# ----------------------------------------------------------------------
# Faults on the routed top
# ----------------------------------------------------------------------

proc first_net {side layer} {
  global signal_nets
  foreach net $signal_nets {
    set shape [block_pin $net]
    if {[block_side $shape] eq $side && [lindex $shape 0] eq $layer} {
      return $net
    }
  }
  error "trial: no $side pin on $layer"
}

# One wire cut back to end short of its block pin
if {$fault eq "stub"} {
  set net [first_net west M4]
  lassign [block_pin $net] layer x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [expr {($x1 - $x0) / 2}] $y
  $encoder addPoint [expr {$block_left - [dbu 0.2]}] $y
  $encoder end
}

# One wire run on into the block on M5
if {$fault eq "over"} {
  set net [first_net south M5]
  lassign [block_pin $net] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x [expr {($y0 + $y1) / 2}]
  $encoder addPoint $x [expr {$block_bottom + [dbu 5]}]
  $encoder end
}

write_db  $out/psd_trial.odb
write_def $out/psd_trial.def

# ======================================================================
# Bars
# ======================================================================

set report [open $out/trial.rpt w]
set failures 0

proc bar {name passed text} {
  global report failures
  set line [format "trial: %-11s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
  puts $line
  puts $report $line
  if {!$passed} {
    incr failures
  }
}

proc names {nets} {
  set shown [lmap net [lrange $nets 0 4] {$net getName}]
  if {[llength $nets] > 5} {
    lappend shown "[expr {[llength $nets] - 5}] more"
  }
  return [join $shown ", "]
}

# ----------------------------------------------------------------------
# Shapes and pieces
# ----------------------------------------------------------------------

# A shape is {layer xMin yMin xMax yMax}. An element is a list of shapes
# that are joined by themselves, such as the metal of a via on both of
# its layers.
proc touches {a b} {
  lassign $a alayer ax0 ay0 ax1 ay1
  lassign $b blayer bx0 by0 bx1 by1
  if {$alayer ne $blayer} {
    return 0
  }
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)}]
}

proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
      [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

proc wire_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set elements {}
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      lappend elements [via_shapes $via [expr {[$shape xMin] - [$bbox xMin]}] \
        [expr {[$shape yMin] - [$bbox yMin]}]]
    } else {
      lappend elements [list [list [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $elements
}

proc special_elements {net} {
  set elements {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend elements [via_shapes $via {*}[$box getViaXY]]
      } else {
        lappend elements [list [list [[$box getTechLayer] getName] {*}[box_list $box]]]
      }
    }
  }
  return $elements
}

# The piece of each element, as the index of one element in it. The
# shapes of each layer are swept in order of xMin.
proc pieces {elements} {
  set count [llength $elements]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set by_layer [dict create]
  set i 0
  foreach element $elements {
    foreach shape $element {
      dict lappend by_layer [lindex $shape 0] [list $i $shape]
    }
    incr i
  }
  dict for {layer items} $by_layer {
    set items [lsort -integer -index {1 1} $items]
    set total [llength $items]
    for {set a 0} {$a < $total} {incr a} {
      lassign [lindex $items $a] first shape
      set right [lindex $shape 3]
      for {set b [expr {$a + 1}]} {$b < $total} {incr b} {
        lassign [lindex $items $b] second other
        if {[lindex $other 1] > $right} {
          break
        }
        if {[touches $shape $other]} {
          set i $first
          set j $second
          while {$parent($i) != $i} { set i $parent($i) }
          while {$parent($j) != $j} { set j $parent($j) }
          set parent($j) $i
        }
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} { set root $parent($root) }
    lappend roots $root
  }
  return $roots
}

proc port_shape {net} {
  global block
  set shapes {}
  foreach bpin [[$block findBTerm [$net getName]] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The planned box has the block pin's layer and span, on the edge and at
# the offset given above. The layer's least area is given in square
# database units.
set total [llength $signal_nets]
set facing 0
set astray {}
foreach net $signal_nets {
  set shapes [port_shape $net]
  set ok [expr {[llength $shapes] == 1 && [lindex $shapes 0] eq $planned([$net getName])}]
  if {$ok} {
    lassign [lindex $shapes 0] layer px0 py0 px1 py1
    set tech_layer [$tech findLayer $layer]
    set width [expr {min($px1 - $px0, $py1 - $py0)}]
    set area  [expr {($px1 - $px0) * ($py1 - $py0)}]
    set ok [expr {$width >= [$tech_layer getWidth] && $area >= [$tech_layer getArea]}]
  }
  if {$ok} {
    incr facing
  } else {
    lappend astray $net
  }
}
set in_line [expr {$total - [llength $offset_nets] - [llength $round_nets]}]
bar ports [expr {$facing == $total}] [join [list \
  "$facing of $total ports placed with their block pin's layer and span:" \
  "$in_line in line with it, [llength $offset_nets] APB [microns [expr {-$apb_offset}]] um west of it" \
  "along the north edge, [llength $round_nets] scan on the opposite edge[expr {[llength $astray] ? "; not: [names $astray]" : ""}]"]]

# ----------------------------------------------------------------------
# Global route overflow
# ----------------------------------------------------------------------

if {$overflow eq ""} {
  bar overflow 0 "no congestion table in the global route's log"
} else {
  bar overflow [expr {$overflow == 0}] "$overflow, from the congestion table's line: $overflow_line"
}

# ----------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------

set counted ""
regexp -line {Number of violations = (\d+)\.[ \t]*$} [lindex [regexp -all -inline -line \
  {^.*Number of violations = \d+\.[ \t]*$} $detail_log] end] -> counted
if {$detail_stop ne ""} {
  bar violations 0 "the router stopped: [string range $detail_stop 0 299]"
} elseif {$counted eq "" || ![file exists $out/route_drc.rpt]} {
  bar violations 0 "the router left no violation count or report"
} else {
  set file [open $out/route_drc.rpt]
  set listed [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  bar violations [expr {$counted == 0 && $listed == 0}] \
    "$counted at the router's last iteration, $listed in route_drc.rpt"
}

# The whole top, supply wiring included, against the rules
if {[catch {drt::check_drc -output_file $out/drc.rpt} message] || ![file exists $out/drc.rpt]} {
  bar drc 0 "the rule check did not run: $message"
} else {
  set file [open $out/drc.rpt]
  set listed [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  bar drc [expr {$listed == 0}] "$listed violations of the whole top in drc.rpt"
}

# ----------------------------------------------------------------------
# Nets routed and block pins reached
# ----------------------------------------------------------------------

set wired 0
set routed 0
set reached 0
set unrouted {}
set open {}
set unreached {}
foreach net $signal_nets {
  set elements [wire_elements $net]
  if {[llength $elements] == 0} {
    lappend unrouted $net
    lappend unreached $net
    continue
  }
  incr wired
  lappend elements [port_shape $net] [list [block_pin $net]]
  set roots [pieces $elements]
  if {[llength [lsort -unique $roots]] == 1} {
    incr routed
  } else {
    lappend open $net
  }
  if {[lindex $roots end] == [lindex $roots end-1]} {
    incr reached
  } else {
    lappend unreached $net
  }
}
set faults {}
if {[llength $unrouted]} {
  lappend faults "unrouted: [names $unrouted]"
}
if {[llength $open]} {
  lappend faults "open: [names $open]"
}
bar routed [expr {$routed == $total}] \
  "$routed of $total nets routed in one piece from port to block pin, $wired with wires[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
bar reached [expr {$reached == $total}] \
  "$reached of $total block pins touched by their net's wire from the port[expr {[llength $unreached] ? "; not: [names $unreached]" : ""}]"

# ----------------------------------------------------------------------
# Bends of the APB nets
# ----------------------------------------------------------------------

proc via_count {net} {
  set count 0
  foreach element [wire_elements $net] {
    if {[llength [lsort -unique [lmap shape $element {lindex $shape 0}]]] > 1} {
      incr count
    }
  }
  return $count
}

# Each APB net needs at least two vias, out of its pin's layer and back.
set vias {}
set straight {}
foreach net $offset_nets {
  set count [via_count $net]
  lappend vias $count
  if {$count < 2} {
    lappend straight $net
  }
}
set vias [lsort -integer $vias]
bar bends [expr {[llength $straight] == 0}] [join [list \
  "[expr {[llength $offset_nets] - [llength $straight]}] of [llength $offset_nets] APB nets" \
  "change layer in the margin, with [lindex $vias 0] to [lindex $vias end] vias each and" \
  "[tcl::mathop::+ {*}$vias] in all[expr {[llength $straight] ? "; not: [names $straight]" : ""}]"]]

# ----------------------------------------------------------------------
# Nothing of the top on M1 to M7 over the block
# ----------------------------------------------------------------------

# A wire may enter the outline only within its own block pin.
set low_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}
set checked 0
set over {}
set over_nets {}
foreach net [$block getNets] {
  set pin {}
  if {[$net getSigType] eq "SIGNAL"} {
    set pin [block_pin $net]
  }
  foreach element [concat [wire_elements $net] [special_elements $net]] {
    foreach shape $element {
      incr checked
      if {[lindex $shape 0] ni $low_layers} {
        continue
      }
      set inside [overlap [lrange $shape 1 4] $outline]
      if {$inside eq ""} {
        continue
      }
      if {$pin ne "" && [lindex $pin 0] eq [lindex $shape 0]
          && [overlap $inside [lrange $pin 1 4]] eq $inside} {
        continue
      }
      lappend over "[$net getName] [lindex $shape 0]"
      if {$net ni $over_nets} {
        lappend over_nets $net
      }
    }
  }
}

# What the abstract obstructs, and how far the scan nets went round
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in $obstructed_layers && [$box xMin] <= 0 && [$box yMin] <= 0
      && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend obstructed $layer
  }
}
set lengths {}
foreach net $round_nets {
  set wire [$net getWire]
  lappend lengths [expr {$wire eq "NULL" ? 0 : round([microns [$wire getLength]])}]
}
set lengths [lsort -integer $lengths]
set text [join [list \
  "[llength $over] top shapes of [llength $over_nets] nets on M1 to M7 over the block" \
  "beyond its pins, of $checked;" \
  "the abstract obstructs [llength [lsort -unique $obstructed]] of M1 to M7 over its outline;" \
  "the [llength $round_nets] scan nets with ports opposite their pins have" \
  "[lindex $lengths 0] to [lindex $lengths end] um of wire in a die [microns $die_height] um tall"]]
if {[llength $over]} {
  set round_over 0
  foreach net $round_nets {
    incr round_over [expr {$net in $over_nets}]
  }
  append text "; $round_over of the scan nets among them; nets: [names $over_nets]"
}
bar over_block [expr {[llength $over] == 0}] $text

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

if {$supply_mode eq "regular"} {
  set line "trial: pattern     regular supply grid from $pattern_text"
  puts $line
  puts $report $line

  # Block M8 obstructions by bands of 1 um in y
  set band_height [dbu 1]
  set m8_bands [dict create]
  foreach obstruction $m8_obstructions {
    lassign $obstruction ox0 oy0 ox1 oy1
    for {set band [expr {$oy0 / $band_height}]} {$band <= $oy1 / $band_height} {incr band} {
      dict lappend m8_bands $band $obstruction
    }
  }
}

# The platform gives M8 and M9 no resistance, which the grid check needs.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc joined_to {shape elements roots piece} {
  foreach element $elements root $roots {
    if {$root != $piece} {
      continue
    }
    foreach other $element {
      if {[touches $shape $other]} {
        return 1
      }
    }
  }
  return 0
}

foreach name {VDD VSS} {
  set elements [special_elements $supply($name)]
  set roots    [pieces $elements]
  set piece    [lindex $roots 0]
  set top_pieces [llength [lsort -unique $roots]]

  # Pin shapes joined by the top wiring itself
  set m9_elements {}
  set m9_roots {}
  set m8_elements {}
  set m8_roots {}
  foreach element $elements root $roots {
    foreach shape $element {
      switch [lindex $shape 0] {
        M9 { lappend m9_elements [list $shape]; lappend m9_roots $root }
        M8 { lappend m8_elements [list $shape]; lappend m8_roots $root }
      }
    }
  }
  set m9_joined {}
  foreach shape $pin_shapes($name,m9) {
    if {[joined_to [list M9 {*}$shape] $m9_elements $m9_roots $piece]} {
      lappend m9_joined $shape
    }
  }
  set m8_joined 0
  foreach shape $pin_shapes($name,m8) {
    if {[joined_to [list M8 {*}$shape] $m8_elements $m8_roots $piece]} {
      incr m8_joined
    }
  }
  set landings_joined 0
  foreach shape $pin_shapes($name,landing) {
    foreach strap $m9_joined {
      if {[overlap $shape $strap] ne ""} {
        incr landings_joined
        break
      }
    }
  }

  # Narrow pieces are the M9 pin shapes below the net's widest
  set widest 0
  foreach shape $pin_shapes($name,m9) {
    set widest [expr {max($widest, [lindex $shape 2] - [lindex $shape 0])}]
  }
  set narrow_count 0
  set narrow_joined 0
  foreach shape $pin_shapes($name,m9) {
    if {[lindex $shape 2] - [lindex $shape 0] < $widest} {
      incr narrow_count
      incr narrow_joined [expr {$shape in $m9_joined}]
    }
  }

  set m9_count      [llength $pin_shapes($name,m9)]
  set m8_count      [llength $pin_shapes($name,m8)]
  set landing_count [llength $pin_shapes($name,landing)]
  if {$supply_mode eq "shapes"} {
    set joined [expr {$top_pieces == 1 && [llength $m9_joined] == $m9_count
                      && $m8_joined == $m8_count && $landings_joined == $landing_count}]
    bar $name $joined [join [list \
      "carries the supply bar: the top's own wiring, walked shape by shape, is" \
      "$top_pieces piece of [llength $elements] shapes and vias and joins block M9 pin shapes" \
      "[llength $m9_joined] of $m9_count ($narrow_joined of $narrow_count narrow pieces among them)," \
      "M8 straps $m8_joined of $m8_count and M8 stack landings under joined M9 shapes" \
      "$landings_joined of $landing_count"]]
  } else {
    # Pin straps with a top M9 strap of the same span over their height
    set covered 0
    foreach shape $pin_shapes($name,m9) {
      lassign $shape x0 y0 x1 y1
      foreach element $m9_elements {
        lassign [lindex $element 0] layer sx0 sy0 sx1 sy1
        if {$sx0 == $x0 && $sx1 == $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
          incr covered
          break
        }
      }
    }

    # The block's M8 is no pin here, so the top's M8 must keep clear of
    # it instead. The gap is the larger of the x and y gaps, which never
    # exceeds the true distance.
    set reach [expr {2 * $clearance}]
    set nearest ""
    foreach element $m8_elements {
      lassign [lindex $element 0] layer sx0 sy0 sx1 sy1
      for {set band [expr {($sy0 - $reach) / $band_height}]} \
          {$band <= ($sy1 + $reach) / $band_height} {incr band} {
        if {![dict exists $m8_bands $band]} {
          continue
        }
        foreach obstruction [dict get $m8_bands $band] {
          lassign $obstruction ox0 oy0 ox1 oy1
          set distance [expr {max($ox0 - $sx1, $sx0 - $ox1, $oy0 - $sy1, $sy0 - $oy1)}]
          if {$distance < $reach && ($nearest eq "" || $distance < $nearest)} {
            set nearest $distance
          }
        }
      }
    }
    set clear [expr {$nearest eq "" || $nearest >= $clearance}]
    set joined [expr {$top_pieces == 1 && [llength $m9_joined] == $m9_count
                      && $covered == $m9_count && $clear}]
    bar $name $joined [join [list \
      "carries the supply bar: the top's own wiring, walked shape by shape, is" \
      "$top_pieces piece of [llength $elements] shapes and vias and joins block M9 pin shapes" \
      "[llength $m9_joined] of $m9_count ($covered of them under a top strap of their own span);" \
      "the block's M8 is no pin but [llength $m8_obstructions] obstruction shapes, and the top's" \
      "M8 ([llength $full_rows($name)] rows across the die, $side_pieces($name) pieces beside the block)" \
      "keeps [expr {$nearest eq "" ? "more than [microns $reach]" : "at least [microns $nearest]"}] um" \
      "from them, [microns $clearance] um needed"]]
  }

  # The grid check takes the block's pin shapes as joined inside the
  # block, so it cannot see a strap left out. It stays as a second check
  # of the top's own wiring.
  set grid_file $out/grid_$name.rpt
  file delete $grid_file
  set grid_ok [expr {![catch {check_power_grid -net $name -error_file $grid_file} result]
                     && $result == 1 && ![file exists $grid_file]}]
  bar ${name}_grid $grid_ok [join [list \
    "second check, blind to a missing strap as it takes the block's pin shapes as joined" \
    "inside: check_power_grid on $name: [expr {$grid_ok ? "all shapes connected" : $result}]"]]
}

if {$failures > 0} {
  close $report
  error "trial: $failures bars failed"
}
puts $report "trial: every bar passed"
close $report
puts "trial: every bar passed"
