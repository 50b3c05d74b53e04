# ======================================================================
# floorplan.tcl    Die, macros, pins, fences, taps and power grid
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $results/1_synth.v
link_design psd_top

# ----------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline fixed at RTL freeze
# The die was sized from the frozen RTL's synthesized area for 51%
# starting utilization at 1.6:1, and is kept so that later netlists of the
# same RTL land on the same rows, pins and grid.
set row_height  0.270
set site_width  0.054
set core_margin 1.080
set die_width   238.086
set die_height  148.770
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Targets the outline was sized for
set target_utilization 0.51
set aspect_ratio       1.6
if {abs($utilization - $target_utilization) > 0.01 ||
    abs($die_width / $die_height - $aspect_ratio) > 0.01} {
  error [format "floorplan: netlist gives %.2f %% in the frozen outline, target %.0f %%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

puts [format "floorplan: standard cells   %10.1f um2" $cell_area]
puts [format "floorplan: macros           %10.1f um2" $macro_area]
puts [format "floorplan: die              %7.3f x %7.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: core             %7.3f x %7.3f um" $core_width $core_height]
puts [format "floorplan: utilization      %10.2f %%" [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops

set scan_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "floorplan: cells with scan  %10.1f um2, utilization %.2f %%" $scan_area \
  [expr {100 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

read_constraints $sdc_file

# ----------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# ----------------------------------------------------------------------
# Mesh register fences
# ----------------------------------------------------------------------

# Each mesh stage is an exclusive column at its own edge, as tall as the
# macro rows, so that the port paths stay short and the span between the
# columns has the whole mesh cycle.
set fence_width 6.0

proc make_fence {name pattern box} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [plain_name $inst]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 544} {
    error "fences: $pattern matches [llength $flops] registers, not 544"
  }
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "fences: %-12s %4d registers in %s" $name [llength $flops] $box]
}

set fence_bottom $macro_bottom
set fence_top    [expr {$macro_bottom + $rows_height}]
make_fence mesh_west {u_mesh[./]west_stage_q} \
  [list $core_left $fence_bottom [expr {$core_left + $fence_width}] $fence_top]
make_fence mesh_east {u_mesh[./]east_stage_q} \
  [list [expr {$core_right - $fence_width}] $fence_bottom $core_right $fence_top]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.216 \
  -halo_width_y 0.27 \
  -row_min_width 1.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

check_macros
check_supplies

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
