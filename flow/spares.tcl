# ======================================================================
# spares.tcl    Spare cells placed in clusters after the tree
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file normalize $::env(SPARE_START)]

# ----------------------------------------------------------------------
# Mix and clusters
# ----------------------------------------------------------------------

# Each line of the mix gives a master, its synthesis twin, its count in
# an ordinary cluster and its count in the index cluster.
set mix {}
set mix_file [open [file join $flow_dir spare_cells.txt]]
foreach line [split [read $mix_file] \n] {
  regsub {#.*} $line {} line
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer [lindex $line 2]] || ![string is integer [lindex $line 3]]} {
    error "spares: unreadable mix line: $line"
  }
  lappend mix $line
}
close $mix_file

# Clusters sit where control logic sits, at the mean place of the
# registers that each pattern names, with one for the ingress and one for
# the occupancy map that steers its collisions. The index
# cluster sits at the stream register, so that the index stream's top byte
# can be built there.
set clusters {
  ingress    {u_ingress.*}                cluster  core_clk  any
  occupancy  {u_occupancy.*}              cluster  core_clk  any
  bank0      {u_bank0.*}                  cluster  core_clk  any
  bank1      {u_bank1.*}                  cluster  core_clk  any
  bank2      {u_bank2.*}                  cluster  core_clk  any
  bank3      {u_bank3.*}                  cluster  core_clk  any
  tilectl    {u_tilectl.*}                cluster  core_clk  any
  pool       {u_pool.*}                   cluster  core_clk  any
  index      {u_index.out_*}              index    core_clk  ungated
  registers  {u_regs.* u_cdc.*}           cluster  apb_pclk  any
}

# A tie cell drives at most this many spare inputs.
set tie_fanout 16

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Each row's occupied stretches, from every placed cell, placement
# blockage and fence. A spare keeps one free site on each side, so that
# its pins stay reachable when it is wired in.
set site_width [dbu 0.054]
set row_height [dbu 0.27]
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row_y [lindex [lsort -integer [dict keys $rows]] 0]

set taken {}
proc take {ylow yhigh xlow xhigh} {
  global taken rows first_row_y row_height
  set k [expr {max(0, ($ylow - $first_row_y) / $row_height)}]
  for {set y [expr {$first_row_y + $k * $row_height}]} {$y < $yhigh} {incr y $row_height} {
    if {$y + $row_height > $ylow && [dict exists $rows $y]} {
      dict lappend taken $y [list $xlow $xhigh]
    }
  }
}

foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# The free site nearest to (x, y) in which a cell of the given width fits
# with a free site on each side; returns {x y orient}.
proc nearest_site {x y width} {
  global taken rows site_width
  set best {}
  set best_cost inf
  set ys [lsort -integer [dict keys $rows]]
  foreach row_y [lsort -command [list by_distance $y] $ys] {
    if {abs($row_y - $y) >= $best_cost} {
      break
    }
    lassign [dict get $rows $row_y] row_low row_high orient
    set stretches [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    set gap_low $row_low
    foreach stretch [concat $stretches [list [list $row_high $row_high]]] {
      lassign $stretch low high
      # Sites from gap_low + one site to low - one site - width
      set first [expr {$gap_low + ($gap_low == $row_low ? 0 : $site_width)}]
      set last  [expr {$low - ($low == $row_high ? 0 : $site_width) - $width}]
      if {$last >= $first} {
        set want [expr {min(max($x, $first), $last)}]
        set want [expr {$row_low + (($want - $row_low) / $site_width) * $site_width}]
        if {$want < $first} {
          incr want $site_width
        }
        if {$want <= $last} {
          set cost [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $want $row_y $orient]
          }
        }
      }
      set gap_low [expr {max($gap_low, $high)}]
    }
  }
  if {$best eq {}} {
    error "spares: no free site near [microns $x] [microns $y]"
  }
  return $best
}

proc by_distance {y a b} {
  set first  [expr {abs($a - $y)}]
  set second [expr {abs($b - $y)}]
  return [expr {$first < $second ? -1 : ($first > $second ? 1 : ($a < $b ? -1 : 1))}]
}

# Places an instance on the nearest free site to (x, y) and fixes it.
proc place_spare {inst x y} {
  set master [$inst getMaster]
  lassign [nearest_site $x $y [$master getWidth]] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# ----------------------------------------------------------------------
# Leaves of the clock trees
# ----------------------------------------------------------------------

# A spare flop with its clock pin tied would be a register without a
# clock, which sign-off refuses. Each one is hung on one of the nearest
# leaf nets of its cluster's clock, at most two spares a leaf, so that the
# tree built before stays as it is and an ECO finds the flop clocked. The
# index cluster's flops take leaves that no clock gate feeds, since the
# logic planned there must see every edge.
# Returns {root gated} of a clock net, or {} off the trees.
proc clock_leaf_root {net} {
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set leaves {}
foreach net [[block] getNets] {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    set root [clock_leaf_root $net]
    if {$root ne {}} {
      dict set leaves [$net getName] [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] 0 {*}$root]
    }
  }
}
puts "spares: [dict size $leaves] leaves"

# The nearest leaf of a clock with room for another spare
proc nearest_leaf {clock kind x y} {
  global leaves
  set best ""
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y spares root gated
    if {$root ne $clock || ($kind eq "ungated" && $gated)} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$spares < 2 && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no leaf left near [microns $x] [microns $y]"
  }
  lassign [dict get $leaves $best] net leaf_x leaf_y spares root gated
  dict set leaves $best [list $net $leaf_x $leaf_y [incr spares] $root $gated]
  puts [format "spares: clock of a spare at %.2f %.2f um from %s, whose sinks centre %.1f um away" \
    [microns $x] [microns $y] $best [microns $best_distance]]
  return $net
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set std_cells 0
set std_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr std_cells
    set std_area [expr {$std_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set untouched {}
set spare_list [open $results/spares.txt w]
puts $spare_list "# instance master cluster x_um y_um"
set spare_count 0
set spare_area 0.0
set tie_count 0
foreach {cluster patterns column clock kind} $clusters {
  # Centre at the registers' mean place
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[block] getInsts] {
    set name [plain_name $inst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no register matches $patterns"
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]

  # Cells of the cluster, one master after another
  set cells {}
  foreach line $mix {
    lassign $line master_name twin cluster_count index_count
    set number [expr {$column eq "index" ? $index_count : $cluster_count}]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set base [lindex [split $master_name _] 0]
    for {set i 0} {$i < $number} {incr i} {
      lappend cells [list spare_${cluster}_${base}_$i $master]
    }
  }

  # Tie cells first, then their loads around them
  set reach 0
  set tie_net ""
  set tie_loads $tie_fanout
  set tie_index 0
  foreach cell $cells {
    lassign $cell name master
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    set tied [llength [lsearch -all -inline -not -exact $inputs CLK]]
    if {$tie_loads + $tied > $tie_fanout} {
      set tie_name spare_${cluster}_tie_$tie_index
      set tie [odb::dbInst_create [block] $tie_master $tie_name]
      place_spare $tie $center_x $center_y
      lappend untouched $tie
      set tie_net [odb::dbNet_create [block] ${tie_name}_low]
      $tie_net setSigType SIGNAL
      [$tie findITerm L] connect $tie_net
      lappend untouched $tie_net
      lassign [$tie getLocation] x y
      puts $spare_list [format "%s %s %s %.3f %.3f" $tie_name TIELOx1_ASAP7_75t_L $cluster [microns $x] [microns $y]]
      incr tie_index
      incr tie_count
      set tie_loads 0
    }
    set inst [odb::dbInst_create [block] $master $name]
    place_spare $inst $center_x $center_y
    lassign [$inst getLocation] x y
    set reach [expr {max($reach, abs($x - $center_x) + abs($y - $center_y))}]
    foreach pin $inputs {
      if {$pin eq "CLK"} {
        lassign [$inst getLocation] x y
        [$inst findITerm CLK] connect [nearest_leaf $clock $kind $x $y]
      } else {
        [$inst findITerm $pin] connect $tie_net
      }
    }
    incr tie_loads $tied
    lappend untouched $inst
    lassign [$inst getLocation] x y
    puts $spare_list [format "%s %s %s %.3f %.3f" $name [$master getName] $cluster [microns $x] [microns $y]]
    incr spare_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "spares: %-10s at %7.2f %7.2f um, %3d cells, %2d ties, %5.1f um at most from the centre" \
    $cluster [microns $center_x] [microns $center_y] [llength $cells] $tie_index [microns $reach]]
}
close $spare_list

# Repair and resizing leave the spares and their tie nets alone.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
check_placement -verbose

puts [format "spares: %d spare cells and %d tie cells, %.2f%% of %d standard cells, %.2f%% of their %.1f um2" \
  $spare_count $tie_count [expr {100.0 * $spare_count / $std_cells}] $std_cells \
  [expr {100.0 * $spare_area / $std_area}] $std_area]

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $results/5_cts.odb
write_def $results/5_cts.def
