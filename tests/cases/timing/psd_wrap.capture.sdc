# ======================================================================
# psd_wrap.capture.sdc    Trial top constraints, scan capture mode
# ======================================================================

source [file join [file dirname [info script]] psd_wrap.shift.sdc]

# Mode
# The top's test controller moves scan_en from a register on each of the
# three clocks, within half a tester period, as the block's budget allows.
unset_case_analysis [get_ports scan_en]
top_inputs core_clk $core_late $core_early [expr {0.50 * $core_period}] [get_ports scan_en]
top_inputs mesh_clk $mesh_late $mesh_early [expr {0.50 * $mesh_period}] [get_ports scan_en] -add_delay
top_inputs apb_pclk $apb_late $apb_early [expr {0.50 * $apb_period}] [get_ports scan_en] -add_delay
