# ======================================================================
# floorplan_regrid.tcl    Recovery floorplan with the regular grid
# ======================================================================

# The regular-grid build starts from the recovery build's floorplan
# (FLOORPLAN_START), so that its outline, rows, macros, pins, fences and
# taps are those of the recovery build by construction. Only the supply
# grid is removed and drawn again from the plan (flow/pdn_grid.tcl).

source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::env(FLOORPLAN_START)]} {
  error "floorplan: FLOORPLAN_START is not set"
}
read_db [file normalize $::env(FLOORPLAN_START)]
read_constraints $sdc_file

# ----------------------------------------------------------------------
# Grid of the start removed
# ----------------------------------------------------------------------

set removed_wires 0
set removed_pins  0
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed_wires
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr removed_pins
    }
  }
}
if {$removed_wires == 0 || $removed_pins == 0} {
  error "floorplan: the start has no grid to replace ($removed_wires wires, $removed_pins pins)"
}
puts "floorplan: removed $removed_wires supply wirings and $removed_pins supply pins of the start"
pdngen -reset

# ----------------------------------------------------------------------
# Regular grid
# ----------------------------------------------------------------------

source $flow_dir/pdn_grid.tcl

check_macros
check_supplies

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
