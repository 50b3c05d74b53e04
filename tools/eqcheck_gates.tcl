# ----------------------------------------------------------------------
# eqcheck_gates.tcl    eqcheck job for clock gates read as enables
# ----------------------------------------------------------------------

lassign $argv name work_dir
set libraries [lrange $argv 2 end]
set top psd_top

# The enable reading has already taken scan_out off the candidate, as
# gatesyn ref does for the reference.
if {![file exists $work_dir/$name/$top.v] || ![file exists $work_dir/ref/$top.ref.v]} {
    error "$work_dir: candidate $name/$top.v or reference ref/$top.ref.v missing"
}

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

# As in the frozen jobs, the pulse rule is off because the three clocks
# are asynchronous.
puts $job "control_rule: off"

# Functional mode. With scan_en at 0 each read gate's enable is its
# functional enable alone.
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: eq_$name.json"
puts $job "log_file: eq_$name.log"
close $job
