# ======================================================================
# macros_compact.tcl    Macro columns of the compact outline
# ======================================================================

set core        [[block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]

set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set list_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set list_width  [microns [$list_master getWidth]]
set list_height [microns [$list_master getHeight]]

# Macro pins sit on every M4 track, so a macro's y must be a multiple of
# the M4 pitch for them to stay on track, and a multiple of the row height
# from the core's bottom so that rows are cut cleanly.
set m4_pitch [dbu 0.048]

proc snap_x {x} {
  global core_left site_width
  set step [dbu $site_width]
  set left [dbu $core_left]
  return [microns [expr {$left + round(([dbu $x] - $left) / double($step)) * $step}]]
}

proc snap_y {y} {
  global core_bottom row_height m4_pitch
  set step   [dbu $row_height]
  set bottom [dbu $core_bottom]
  set rows   [expr {round(([dbu $y] - $bottom) / double($step))}]
  for {set offset 0} {$offset < 64} {incr offset} {
    foreach candidate [list [expr {$rows - $offset}] [expr {$rows + $offset}]] {
      set position [expr {$bottom + $candidate * $step}]
      if {$position % $m4_pitch == 0} {
        return [microns $position]
      }
    }
  }
  error "macros: no row boundary on the M4 grid near $y"
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Columns, west to east
# ----------------------------------------------------------------------

set mesh_column   $compact_plan(mesh_column)
set center_column $compact_plan(center_column)
set keepout       $compact_plan(keepout)
set channel [expr {($core_width - 2 * $mesh_column - 4 * $bank_width - $center_column) / 2}]

set column_a0 [snap_x [expr {$core_left + $mesh_column}]]
set column_a1 [snap_x [expr {$column_a0 + $bank_width + $channel}]]
set column_b0 [snap_x [expr {$column_a1 + $bank_width + $center_column}]]
set column_b1 [snap_x [expr {$column_b0 + $bank_width + $channel}]]
set channel_a_left  [expr {$column_a0 + $bank_width}]
set channel_a_right $column_a1
set channel_b_left  [expr {$column_b0 + $bank_width}]
set channel_b_right $column_b1
set center_left     [expr {$column_a1 + $bank_width}]
set center_right    $column_b0

# The center column holds only the list macros and their pin keep-out,
# so the list pins face west across the keep-out to the bank macros'
# edge without pins. Macros never abut, since the supply bars of one
# would meet the M4 obstruction of the other.
set macro_gap   $compact_plan(macro_gap)
set column_list [snap_x [expr {$center_right - $list_width - $macro_gap}]]

puts [format "macros: channel A %.3f um, center %.3f um, channel B %.3f um" \
  [expr {$channel_a_right - $channel_a_left}] \
  [expr {$center_right - $center_left}] \
  [expr {$channel_b_right - $channel_b_left}]]

# ----------------------------------------------------------------------
# Rows, centred between the south and north bands
# ----------------------------------------------------------------------

# The two rows stand one macro gap apart. The macro height and the gap
# are whole numbers of M4 pitches but not of rows, so only the south
# row's bottom edge is on a row boundary.
set rows_height  [expr {2 * $bank_height + $macro_gap}]
set macro_bottom [snap_y [expr {$core_bottom + ($core_height - $rows_height) / 2}]]
set row_south    $macro_bottom
set row_north    [expr {$macro_bottom + $bank_height + $macro_gap}]
set list_south   [snap_y [expr {$row_south + ($bank_height - $list_height) / 2}]]
set list_north   [snap_y [expr {$row_north + ($bank_height - $list_height) / 2}]]

puts [format "macros: rows at %.3f and %.3f um, south band %.3f um, north band %.3f um" \
  $row_south $row_north [expr {$row_south - $core_bottom}] \
  [expr {$core_top - $macro_bottom - $rows_height}]]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each bank's buf0 is mirrored so that its pins face east, across its
# channel, to the pins of its buf1.
set macro_places [list \
  {u_bank0[./]u_buf0[./]u_macro}  $column_a0   $row_north MY \
  {u_bank0[./]u_buf1[./]u_macro}  $column_a1   $row_north R0 \
  {u_bank2[./]u_buf0[./]u_macro}  $column_a0   $row_south MY \
  {u_bank2[./]u_buf1[./]u_macro}  $column_a1   $row_south R0 \
  {u_bank1[./]u_buf0[./]u_macro}  $column_b0   $row_north MY \
  {u_bank1[./]u_buf1[./]u_macro}  $column_b1   $row_north R0 \
  {u_bank3[./]u_buf0[./]u_macro}  $column_b0   $row_south MY \
  {u_bank3[./]u_buf1[./]u_macro}  $column_b1   $row_south R0 \
  {u_index[./]u_list0[./]u_macro} $column_list $list_north R0 \
  {u_index[./]u_list1[./]u_macro} $column_list $list_south R0 \
]

foreach {pattern x y orientation} $macro_places {
  set inst [find_macro $pattern]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-26s %8.3f %8.3f %s" [plain_name $inst] $x $y $orientation]
}

# ----------------------------------------------------------------------
# Pin escape keep-outs
# ----------------------------------------------------------------------

# Rows are cut back from each keep-out as well as blocked, so that the tap
# and end cells land at its edge and not under the blockage.
# The list macros' keep-out runs on to the bank macros' edge, so that the
# gap between them leaves no sliver of row.
proc cut_rows_under {left bottom right top} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top
        || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$x0 + (($right - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x1 - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create [block] ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left  [$box xMax]
    set right [expr {[$box xMax] + [dbu $keepout]}]
  } elseif {[[$inst getMaster] getName] eq [$list_master getName]} {
    set left  [dbu $center_left]
    set right [$box xMin]
  } else {
    set left  [expr {[$box xMin] - [dbu $keepout]}]
    set right [$box xMin]
  }
  odb::dbBlockage_create [block] $left [$box yMin] $right [$box yMax]
  cut_rows_under $left [$box yMin] $right [$box yMax]
}

# The gap between the macro rows leaves a sliver of row across the center
# column whose supply rail has no stack within reach of its east end, as
# the bank macros beside it keep the stacks off. The sliver holds no
# useful cell, so it is cut and blocked like a keep-out.
set gap_bottom [dbu [expr {$row_south + $bank_height}]]
set gap_top    [dbu $row_north]
odb::dbBlockage_create [block] [dbu $center_left] $gap_bottom [dbu $center_right] $gap_top
cut_rows_under [dbu $center_left] $gap_bottom [dbu $center_right] $gap_top
