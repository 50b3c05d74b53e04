# ======================================================================
# psd_wrap_fast.func.sdc    Trial top constraints, speed grade, functional mode
# ======================================================================

set core_period 800
set mesh_period 1000
set apb_period  10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 24.0 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks mesh_clk]
set_clock_uncertainty -setup 300  [get_clocks apb_pclk]
set_clock_uncertainty -hold  8    [all_clocks]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] psd_wrap.common.sdc]
