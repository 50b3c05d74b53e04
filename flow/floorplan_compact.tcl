# ======================================================================
# floorplan_compact.tcl    Compact outline, macros, pins, fences, grid
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/compact_plan.tcl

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

set row_height  0.270
set site_width  0.054
set core_margin $compact_plan(core_margin)
set die_width   $compact_plan(die_width)
set die_height  $compact_plan(die_height)
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The plan's outline must hold this netlist at its planned utilization,
# within the area bound and at 1.6:1.
if {abs($utilization - $compact_plan(utilization)) > 0.5
    || abs($die_width / $die_height - 1.6) > 0.01
    || $die_width * $die_height > $compact_plan(die_area_max)} {
  error [format "floorplan: netlist gives %.2f %% in %.3f x %.3f um, planned %.1f %%" \
    $utilization $die_width $die_height $compact_plan(utilization)]
}

puts [format "floorplan: standard cells   %10.1f um2" $cell_area]
puts [format "floorplan: macros           %10.1f um2" $macro_area]
puts [format "floorplan: die              %7.3f x %7.3f um (%.3f:1), %.1f um2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts [format "floorplan: core             %7.3f x %7.3f um" $core_width $core_height]
puts [format "floorplan: utilization      %10.2f %%" $utilization]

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
read_constraints $sdc_file

# ----------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------

source $flow_dir/macros_compact.tcl
source $flow_dir/pins_compact.tcl

# ----------------------------------------------------------------------
# Mesh register fences
# ----------------------------------------------------------------------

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
  [list $core_left $fence_bottom $column_a0 $fence_top]
make_fence mesh_east {u_mesh[./]east_stage_q} \
  [list [expr {$column_b1 + $bank_width}] $fence_bottom $core_right $fence_top]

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

set grid_plan_file $flow_dir/grid_plan_compact.tcl
source $flow_dir/pdn_grid.tcl

# ----------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------

check_macros
check_supplies

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
