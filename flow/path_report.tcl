# ======================================================================
# path_report.tcl    Worst path of each class, read in full
# ======================================================================

# PAIRS lists a check, a class, a start pin and an end pin a line, as
# scripts/path_classes.py writes them from sign-off's figures. Each path
# is timed on LAYOUT with sign-off's extraction (PARASITICS holds SS.spef
# and FF.spef) and written to OUT with its clock, cell and wire parts.

source [file join [file dirname [info script]] setup.tcl]

set layout     [file normalize $::env(LAYOUT)]
set parasitics [file normalize $::env(PARASITICS)]
set out        [file normalize $::env(OUT)]
file mkdir $out

# The port delays count from the mean register arrival, which the
# constraints measure when read, so the wires come first.
set ::clock_tree_built 1
read_db $layout
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
read_constraints $sdc_file

proc pin_or_port {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    set found [get_ports -quiet $pattern]
  } else {
    set found [get_pins -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "paths: $name matches [llength $found] pins"
  }
  return $found
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set pairs [open $::env(PAIRS)]
set count 0
foreach line [split [read $pairs] \n] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 4} {
    error "paths: cannot read '$line'"
  }
  lassign $line check class start end
  if {$check eq "setup"} {
    set side max
    set corner slow
  } elseif {$check eq "hold"} {
    set side min
    set corner fast
  } else {
    error "paths: unknown check $check"
  }
  set ends [find_timing_paths -path_delay $side -corner $corner \
              -through [pin_or_port $start] -to [pin_or_port $end]]
  if {[llength $ends] == 0} {
    error "paths: no $check path from $start to $end"
  }
  puts [format "paths: %-5s %-14s %8.1f ps  %s -> %s" $check $class \
    [get_property [lindex $ends 0] slack] $start $end]
  report_checks -path_delay $side -corner $corner -through [pin_or_port $start] -to [pin_or_port $end] \
    -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 1 \
    > $out/${check}_$class.rpt
  incr count
}
close $pairs
if {$count == 0} {
  error "paths: no pair in $::env(PAIRS)"
}
puts "paths: $count paths reported"
