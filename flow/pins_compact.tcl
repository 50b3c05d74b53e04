# ======================================================================
# pins_compact.tcl    Port placement on the compact outline
# ======================================================================

set die        [[block] getDieArea]
set die_left   [microns [$die xMin]]
set die_right  [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top    [microns [$die yMax]]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc edge_location {edge along} {
  global die_left die_right die_bottom die_top
  switch $edge {
    west  { return [list $die_left $along] }
    east  { return [list $die_right $along] }
    south { return [list $along $die_bottom] }
    north { return [list $along $die_top] }
  }
}

# Spreads the ports evenly over a stretch of one edge, in list order,
# taking the layers in turn.
proc place_edge {names edge from to layers} {
  set step [expr {double($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [edge_location $edge $along] \
      -force_to_die_boundary
    incr i
  }
}

set horizontal {M4 M6}
set vertical   {M5 M7}
set rows_bottom $macro_bottom
set rows_top    [expr {$macro_bottom + $rows_height}]

# ----------------------------------------------------------------------
# Mesh bus, west to east
# ----------------------------------------------------------------------

place_pin -pin_name mesh_clk -layer M4 \
  -location [list $die_left [expr {($rows_bottom + $rows_top) / 2}]] -force_to_die_boundary

# Bit k enters and leaves at the same height, so that its wire between
# the two fenced columns runs straight along one M6 or M4 track.
set mesh_in  [concat [bits mesh_in_data 512]  [bits mesh_in_ctrl 32]]
set mesh_out [concat [bits mesh_out_data 512] [bits mesh_out_ctrl 32]]
place_edge $mesh_in  west $rows_bottom $rows_top $horizontal
place_edge $mesh_out east $rows_bottom $rows_top $horizontal

# ----------------------------------------------------------------------
# Pillar ingress, south edge
# ----------------------------------------------------------------------

set pillar_data [bits s_pil_tdata 256]
place_edge [lrange $pillar_data 0 127]   south $channel_a_left $channel_a_right $vertical
place_edge [lrange $pillar_data 128 255] south $channel_b_left $channel_b_right $vertical
place_edge [concat [bits s_pil_tuser 25] s_pil_tvalid s_pil_tlast s_pil_tready] \
  south $center_left $center_right $vertical

# ----------------------------------------------------------------------
# Egress, index stream, clocks and test, north edge
# ----------------------------------------------------------------------

set bev_data [bits m_bev_tdata 256]
place_edge [lrange $bev_data 0 127]   north $channel_a_left $channel_a_right $vertical
place_edge [lrange $bev_data 128 255] north $channel_b_left $channel_b_right $vertical

set center_pins [concat \
  m_bev_tvalid m_bev_tready m_bev_tlast [bits m_bev_tuser 1] \
  core_clk core_rst_n scan_en test_mode \
  [bits m_idx_tdata 32] [bits m_idx_tuser 1] m_idx_tvalid m_idx_tready m_idx_tlast]
place_edge $center_pins north $center_left $center_right $vertical

# ----------------------------------------------------------------------
# APB, north edge above the western band
# ----------------------------------------------------------------------

set apb_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  [bits apb_paddr 12] [bits apb_pwdata 32] [bits apb_prdata 32] apb_pready apb_pslverr]
place_edge $apb_pins north [expr {$die_left + 2.0}] [expr {$channel_a_left - 2.0}] $vertical

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Core chains 0 to 5 each take one sixth of the frozen outline's core
# from west to east. Their pins are placed where that outline had them,
# carried over stretch by stretch to this outline's north edge, so that
# each keeps its place in the edge's order among the APB and egress pins.
# The mesh chain runs down the west column and up the east one, and the
# APB chain stays in the western band beside its registers.
proc north_map {x} {
  global compact_plan die_left die_right channel_a_left channel_a_right
  global center_left center_right channel_b_left channel_b_right
  set from $compact_plan(frozen_north_marks)
  set to [list $die_left [expr {$die_left + 2.0}] [expr {$channel_a_left - 2.0}] $channel_a_left \
    $channel_a_right $center_left $center_right $channel_b_left $channel_b_right $die_right]
  for {set i 1} {$i < [llength $from]} {incr i} {
    set x0 [lindex $from [expr {$i - 1}]]
    set x1 [lindex $from $i]
    if {$x <= $x1} {
      set y0 [lindex $to [expr {$i - 1}]]
      set y1 [lindex $to $i]
      return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }
  }
  error "pins: $x lies beyond the frozen outline's north edge"
}

set frozen_core_left  $compact_plan(frozen_core_left)
set frozen_core_width $compact_plan(frozen_core_width)
for {set chain 0} {$chain < 6} {incr chain} {
  foreach {name share} [list "scan_in\[$chain\]" 0.25 "scan_out\[$chain\]" 0.75] {
    set along [north_map [expr {$frozen_core_left + $frozen_core_width * ($chain + $share) / 6.0}]]
    place_pin -pin_name $name -layer M5 -location [edge_location north $along] -force_to_die_boundary
  }
}
place_edge {scan_in[6]}  north $die_left [expr {$die_left + 2.0}] {M5}
place_edge {scan_out[6]} north [expr {$die_right - 2.0}] $die_right {M5}
place_edge {scan_in[7] scan_out[7]} north \
  [expr {$die_left + 2.0}] [expr {$channel_a_left - 2.0}] {M7}

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}
