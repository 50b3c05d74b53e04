# ======================================================================
# pdn_grid.tcl    Regular supply grid: rails, M8 and M9 straps, stacks
# ======================================================================

# The regular-grid build's grid, drawn from flow/grid_plan.tcl as the
# specification's power grid plan gives it (section 9.1). The M9 straps
# of both nets are drawn by one call, in which the generator refuses a
# strap that breaks a spacing rather than leaving it out, and the drawn
# straps are then compared with the plan: the stage stops on any
# difference.

# A build with its own outline names its own plan.
if {![info exists grid_plan_file]} {
  set grid_plan_file [file join [file dirname [info script]] grid_plan.tcl]
}
source $grid_plan_file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set grid_core   [[block] getCoreArea]
set grid_left   [microns [$grid_core xMin]]
set grid_right  [microns [$grid_core xMax]]
set grid_bottom [microns [$grid_core yMin]]
set grid_top    [microns [$grid_core yMax]]
set grid_row    0.270

# The bank macros' rows, from their places
set grid_macro_bottom {}
set grid_macro_top    {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend grid_macro_bottom [microns [[$inst getBBox] yMin]]
    lappend grid_macro_top    [microns [[$inst getBBox] yMax]]
  }
}
if {[llength $grid_macro_bottom] != 8} {
  error "grid: [llength $grid_macro_bottom] bank macros placed, not 8"
}
set grid_macro_bottom [tcl::mathfunc::min {*}$grid_macro_bottom]
set grid_macro_top    [tcl::mathfunc::max {*}$grid_macro_top]

# ----------------------------------------------------------------------
# M9 straps of the plan
# ----------------------------------------------------------------------

set m9_width [expr {double($grid_plan(m9_width))}]
set m9_pitch [expr {double($grid_plan(m9_pitch))}]
set m9_half  [expr {$m9_pitch / 2}]
set m9_first [expr {double($grid_plan(m9_first))}]
set m9_count $grid_plan(m9_count)
if {$grid_plan(m9_first_net) ni {VDD VSS}} {
  error "grid: first M9 net $grid_plan(m9_first_net) is neither VDD nor VSS"
}
set m9_second [expr {$grid_plan(m9_first_net) eq "VDD" ? "VSS" : "VDD"}]

# Strap centres of each net, west to east
set planned($grid_plan(m9_first_net)) {}
set planned($m9_second) {}
for {set k 0} {$k < $m9_count} {incr k} {
  lappend planned($grid_plan(m9_first_net)) [expr {$m9_first + $k * $m9_pitch}]
  lappend planned($m9_second) [expr {$m9_first + $m9_half + $k * $m9_pitch}]
}
set m9_west [expr {$m9_first - $m9_width / 2}]
set m9_east [expr {[lindex $planned($m9_second) end] + $m9_width / 2}]
if {$m9_west < $grid_left || $m9_east > $grid_right} {
  error [format "grid: M9 straps span %.3f to %.3f um, outside the core %.3f to %.3f um" \
    $m9_west $m9_east $grid_left $grid_right]
}

# ----------------------------------------------------------------------
# M8 straps, as in the other builds
# ----------------------------------------------------------------------

# M8 runs parallel to the rails and to the macros' supply bars, and a
# strap that covered one of them would cut it off from the M9 stacks. So
# the M8 straps are narrow and lie midway between two rails, or between
# two bars over a macro, where they join only the M9 straps above them.
# Over the bands they stop short of the macro rows.
set m8_width    [expr {double($grid_plan(m8_width))}]
set m8_pitch    [expr {double($grid_plan(m8_pitch))}]
set core_height [expr {$grid_top - $grid_bottom}]
set m8_spacing  [expr {9 * $grid_row - $m8_width}]
set m8_south    [expr {6.5 * $grid_row}]
set north_band  [expr {$grid_macro_top - $grid_bottom}]
set m8_north    [expr {(ceil($north_band / $grid_row) + 6.5) * $grid_row}]
set band_height [expr {min($grid_macro_bottom - $grid_bottom, $core_height - $north_band)}]
set m8_pairs    [expr {int(($band_height - 2 * 6.5 * $grid_row - $m8_spacing) / $m8_pitch) + 1}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 \
  -starts_with [expr {$grid_plan(m9_first_net) eq "VDD" ? "POWER" : "GROUND"}]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach offset [list $m8_south $m8_north] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $offset -number_of_straps $m8_pairs -starts_with POWER
}
# The generator's offset is that of the first strap's centre.
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_half - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_first - $grid_left}] -number_of_straps $m9_count \
  -starts_with [expr {$grid_plan(m9_first_net) eq "VDD" ? "POWER" : "GROUND"}]

if {$grid_plan(stack_cuts) != 1} {
  error "grid: the plan asks for $grid_plan(stack_cuts) cuts a stack, and this script draws one"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width, which the
# M9 straps above reach by stacks through M5 to M8. The macros get no M8
# straps of their own: four M9 straps overhang a macro's edge, and M8
# straps drawn to their far side put V8 cuts beside the rail stacks there,
# closer than V8 spacing allows.
define_pdn_grid -macro -name rams -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram7_256x32} -halo {0 0 0 0}
add_pdn_connect -grid rams -layers {M4 M9} -max_columns 1 -max_rows 1

# The generator runs rails on into the pin-escape keep-outs to reach a
# strap, so M2 to M8 are blocked over every placement blockage while it
# draws, and freed afterwards. The blocks stop 0.1 um short of the
# keep-out's ends, so that the rails along the macros' edges keep their
# stacks.
set keepout_layers {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  foreach layer {M2 M3 M4 M5 M6 M7 M8} {
    lappend keepout_layers [odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + [dbu 0.1]}] [$box xMax] [expr {[$box yMax] - [dbu 0.1]}]]
  }
}

pdngen

foreach obstruction $keepout_layers {
  odb::dbObstruction_destroy $obstruction
}

# GRID_FAULT spoils the drawn grid on purpose, so that the read-back below
# is seen to fail once: drop removes the twelfth VDD strap, and piece adds a
# narrow VDD shape beside it.
if {[info exists ::env(GRID_FAULT)] && $::env(GRID_FAULT) ne ""} {
  set fault_centre [lindex $planned(VDD) 11]
  set fault_wire [lindex [[[block] findNet VDD] getSWires] 0]
  switch $::env(GRID_FAULT) {
    drop {
      foreach swire [[[block] findNet VDD] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
              && abs([$box xMin] - [dbu [expr {$fault_centre - $m9_width / 2}]]) <= 1} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
    piece {
      odb::dbSBox_create $fault_wire [[ord::get_db_tech] findLayer M9] \
        [dbu [expr {$fault_centre + 1.0}]] [$grid_core yMin] \
        [dbu [expr {$fault_centre + 1.3}]] [$grid_core yMax] STRIPE
    }
    default {
      error "grid: unknown fault $::env(GRID_FAULT)"
    }
  }
  puts "grid: fault $::env(GRID_FAULT) applied at x $fault_centre um"
}

# ----------------------------------------------------------------------
# The drawn M9 shapes against the plan
# ----------------------------------------------------------------------

# Every planned strap is drawn at its place and width over the core's
# height, and the nets have no other M9 shape.
set tolerance [dbu 0.001]
set faults {}
foreach net {VDD VSS} {
  set drawn {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend drawn [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set matched {}
  foreach centre $planned($net) {
    set x0 [dbu [expr {$centre - $m9_width / 2}]]
    set x1 [dbu [expr {$centre + $m9_width / 2}]]
    set found -1
    foreach index [lsearch -all $drawn *] {
      lassign [lindex $drawn $index] bx0 by0 bx1 by1
      if {abs($bx0 - $x0) <= $tolerance && abs($bx1 - $x1) <= $tolerance
          && $by0 <= [$grid_core yMin] && $by1 >= [$grid_core yMax]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend faults [format "%s strap at x %.3f um is not drawn over the core" $net $centre]
    } else {
      lappend matched $found
    }
  }
  foreach index [lsearch -all $drawn *] {
    if {$index ni $matched} {
      lassign [lindex $drawn $index] bx0 by0 bx1 by1
      lappend faults [format "%s has an M9 shape the plan lacks: %.3f %.3f %.3f %.3f" $net \
        [microns $bx0] [microns $by0] [microns $bx1] [microns $by1]]
    }
  }
  puts [format "grid: %s M9 straps drawn %d, planned %d, matched %d" $net \
    [llength $drawn] [llength $planned($net)] [llength $matched]]
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "grid: $fault"
  }
  if {[llength $faults] > 20} {
    puts "grid: ..."
  }
  foreach fault [lrange $faults [expr {max(10, [llength $faults] - 10)}] end] {
    puts "grid: $fault"
  }
  error "grid: [llength $faults] differences between the drawn M9 straps and the plan"
}
puts "grid: M9 straps drawn as planned"
