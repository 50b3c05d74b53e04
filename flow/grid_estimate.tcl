# ======================================================================
# grid_estimate.tcl    Static drop of a grid plan on a signed-off placement
# ======================================================================

# Planning aid, not a sign-off figure. It reads the layout that sign-off
# exported for a build (LAYOUT), and either keeps its grid (GRID unset) or
# removes the grid and every signal wire and draws the grid script GRID
# over the same cells. Each instance then draws the power that sign-off's
# drop analysis of that build gave it (POWER_FROM, the folder of that
# analysis), the layers get the resistances that analysis used, the net is
# fed over its M9 pins, and the solver writes its voltage and current
# tables to OUT. The thread count is pinned so that runs repeat.

set_thread_count 4

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db] getDbuPerMicron])}]
}

foreach name {LAYOUT POWER_FROM OUT NET} {
  if {![info exists ::env($name)]} {
    error "estimate: $name is not set"
  }
}
file mkdir $::env(OUT)
read_db $::env(LAYOUT)

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(GRID)
  puts "estimate: grid of [file tail $::env(GRID)] drawn"
} else {
  puts "estimate: grid of the layout kept"
}

# ----------------------------------------------------------------------
# Power and resistances of the build's own analysis
# ----------------------------------------------------------------------

proc read_list {path name} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set ::so::$name \\\[list (.*)\\\]\$" $text -> words]} {
    error "estimate: $path has no $name list"
  }
  set values {}
  foreach word [regexp -all -inline {"(?:[^"\\]|\\.)*"} $words] {
    lappend values [subst -nocommands -novariables [string range $word 1 end-1]]
  }
  if {[llength $values] == 0 || [llength $values] % 2} {
    error "estimate: $path: the $name list is empty or odd"
  }
  return $values
}

set script [file join $::env(POWER_FROM) VDD.tcl]
set tech [ord::get_db_tech]
foreach {layer ohms} [read_list $script ohms] {
  [$tech findLayer $layer] setResistance $ohms
}
# The analysis names instances without the escapes of the database.
foreach inst [[block] getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set powered 0
set total 0.0
foreach {name watts} [read_list $script watts] {
  if {![info exists by_name($name)]} {
    error "estimate: no instance $name in the layout"
  }
  psm::set_inst_power $by_name($name) [sta::cmd_scene] $watts
  incr powered
  set total [expr {$total + $watts}]
}
puts [format "estimate: %d instances draw %.3f mW" $powered [expr {$total * 1e3}]]

# ----------------------------------------------------------------------
# Drop of one net (NET), one session a net
# ----------------------------------------------------------------------

set handle [open $script r]
if {![regexp -line {^set ::so::volts "([^"]+)"$} [read $handle] -> volts]} {
  error "estimate: $script gives no supply"
}
close $handle
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set net $::env(NET)
analyze_power_grid -net $net -voltage_file $::env(OUT)/$net.voltage.csv \
  -enable_em -em_outfile $::env(OUT)/$net.current.csv
puts "estimate: finished"
