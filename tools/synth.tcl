# ----------------------------------------------------------------------
# synth.tcl    Synthesis of psd_top to ASAP7 LVT cells
# ----------------------------------------------------------------------

lassign $argv file_list result_dir report_dir sdc_file banned_file
if {$sdc_file eq ""} {
    set sdc_file constraints/psd_top.func.sdc
}
file mkdir $result_dir $report_dir
set_thread_count 4

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# The macro views are in ns and pF, so they are read after the cells,
# whose units (ps, fF) the constraints use.
read_liberty [list \
    $lib_dir/fakeram7_64x256.lib \
    $lib_dir/fakeram7_256x32.lib]

# Fractional drives are barred on this platform. Every plain flop must be
# a DFFHQN, which the layout swaps for its SDFH scan twin, so flops without
# a rising-edge scan twin, scan flops and latches are barred too.
# AOI221x1 is the one cell with five or more inputs that these bars leave.
# The kit update bans it with no twin, so the ECO could not carry it.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* AOI221x1_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN*
    SDF* DHL* DLL*
}

# A build under the kit update also bars the cells that it bans.
if {$banned_file ne ""} {
    set banned_list [open $banned_file r]
    set banned [lsearch -all -inline [split [read $banned_list] \n] *_ASAP7_75t_L]
    close $banned_list
    set_dont_use $banned
    puts "synthesis: [llength $banned] LVT cells banned by the kit update"
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set sources {}
set list_file [open $file_list r]
foreach line [split [read $list_file] \n] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*?)\+?$} $word -> folder]} {
            lappend sources -include $folder
        } else {
            lappend sources $word
        }
    }
}
close $list_file

read_rtl -top psd_top {*}$sources

# Registers keep their names and polarity so that the RTL and equivalence
# checks can pair them, at the cost of an inverter behind each QN flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each scan output gets its own tie cell, which the chain stitching removes.
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Logic is built for 90% of each period, which leaves placement a margin
# for wires, the scan mux of every flop and the derates.
set_layout_estimate -figures {aim 0.9}

synthesize -stages $report_dir/stages

write_netlist -flat $result_dir/1_synth.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results                           > $report_dir/synth_results.txt
report_cell_usage                        > $report_dir/synth_cells.txt
report_checks -path_count 3              > $report_dir/synth_paths.txt
report_checks -path_count 50 -format end > $report_dir/synth_endpoints.txt

# Cell counts by kind

set total [llength [get_cells *]]
set counts [list total $total]
foreach {group patterns} {
    flops       {DFF* SDF*}
    clock_gates {ICG*}
    macros      {fakeram*}
    buffers     {BUF* HB*}
    inverters   {INV*}
    ties        {TIE*}
} {
    set count 0
    foreach pattern $patterns {
        incr count [llength [get_cells -filter "ref_name =~ $pattern" *]]
    }
    lappend counts $group $count
}
set named 0
foreach {group count} [lrange $counts 2 end] {
    incr named $count
}
lappend counts other_logic [expr {$total - $named}]
lappend counts logic [expr {$total - [dict get $counts buffers] - [dict get $counts ties]}]
lappend counts worst_slack_ps [format %.1f [worst_slack -max]]
lappend counts tns_ps [format %.1f [total_negative_slack -max]]

set summary [open $report_dir/synth_counts.txt w]
foreach {group count} $counts {
    puts $summary [format "%-16s %10s" $group $count]
}
close $summary
puts [join [lmap {group count} $counts {format "%-16s %10s" $group $count}] \n]
