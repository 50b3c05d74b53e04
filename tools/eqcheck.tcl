# ----------------------------------------------------------------------
# eqcheck.tcl    Netlist copy and job file for eqcheck
# ----------------------------------------------------------------------

lassign $argv name netlist work_dir
set libraries [lrange $argv 3 end]
set top psd_top

# ----------------------------------------------------------------------
# Netlist without scan outputs
# ----------------------------------------------------------------------

# The scan outputs are tied low in the RTL and driven by the chains after
# placement, so they are taken off both designs. The port becomes a wire
# to keep the nets of its drivers declared.
set file [open $netlist r]
set text [read $file]
close $file

set start [string first "module $top" $text]
set header_end [string first ";" $text $start]
if {$start < 0 || $header_end < 0} {
    error "$netlist: no module $top"
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

set removed [regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $header {} header]
set declared [regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $body {wire \1scan_out;} body]
if {$removed != 1 || $declared != 1} {
    error "$netlist: scan_out is not a single output port of $top"
}

file mkdir $work_dir/$name
set file [open $work_dir/$name/$top.v w]
puts -nonewline $file $header$body
close $file

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# Paths count from the work folder, where the check runs.
set job [open $work_dir/eq_$name.yaml w]
puts $job "input_paths:"
puts $job "  - \['ref/$top.ref.v', 'ref/$top.ref.v.boxes'\]"
puts $job "  - \['$name/$top.v', 'ref/$top.ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, mesh_clk, apb_pclk\]"

# The pulse rule is off because the three clocks are asynchronous. Glitches
# on clocks and resets are then not looked for, and the crossings are left
# to the timing exceptions.
puts $job "control_rule: off"

# Functional mode
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "hints: \['stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: eq_$name.json"
puts $job "log_file: eq_$name.log"
close $job
