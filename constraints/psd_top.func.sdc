# ----------------------------------------------------------------------
# psd_top.func.sdc    Functional mode constraints
# ----------------------------------------------------------------------

# Times in ps, loads in fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period            943
set core_setup_uncertainty 28.3
set mesh_period            1000
set apb_period             10000
if {[info exists grade_core_period]} {set core_period $grade_core_period}   ;# a speed grade's own values
if {[info exists grade_core_setup_uncertainty]} {set core_setup_uncertainty $grade_core_setup_uncertainty}
unset -nocomplain grade_core_period grade_core_setup_uncertainty

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks mesh_clk]
set_clock_uncertainty -setup 300  [get_clocks apb_pclk]
set_clock_uncertainty -hold  8    [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds the scan enable low, which also leaves every
# clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode takes both resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%
# instead of the 5% of the slow and fast cell views.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Ports on core_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Pillar ingress
set ingress_inputs  [get_ports {s_pil_tvalid s_pil_tdata* s_pil_tuser* s_pil_tlast}]
set ingress_outputs [get_ports s_pil_tready]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $ingress_inputs
set_input_delay  {*}$core_outside -min 0                             $ingress_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $ingress_outputs
set_output_delay {*}$core_outside -min 0                             $ingress_outputs

# BEV egress and index stream
set egress_inputs  [get_ports {m_bev_tready m_idx_tready}]
set egress_outputs [get_ports {m_bev_tvalid m_bev_tdata* m_bev_tuser* m_bev_tlast
                               m_idx_tvalid m_idx_tdata* m_idx_tuser* m_idx_tlast}]
set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] $egress_inputs
set_input_delay  {*}$core_outside -min 0                             $egress_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $egress_outputs
set_output_delay {*}$core_outside -min 0                             $egress_outputs

# Reset, asynchronous and bounded from the pin below
set_input_delay  {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0 [get_ports core_rst_n]

# Scan chains 0 to 5
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                             $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0                             $core_scan_outputs

# ----------------------------------------------------------------------
# Ports on mesh_clk
# ----------------------------------------------------------------------

set mesh_outside [at_mean_arrival mesh_clk]

# Mesh bus
set mesh_inputs  [get_ports {mesh_in_data* mesh_in_ctrl*}]
set mesh_outputs [get_ports {mesh_out_data* mesh_out_ctrl*}]
set_input_delay  {*}$mesh_outside -max [expr {0.55 * $mesh_period}] $mesh_inputs
set_input_delay  {*}$mesh_outside -min 0                             $mesh_inputs
set_output_delay {*}$mesh_outside -max [expr {0.55 * $mesh_period}] $mesh_outputs
set_output_delay {*}$mesh_outside -min 0                             $mesh_outputs

# Scan chain 6
set_input_delay  {*}$mesh_outside -max [expr {0.50 * $mesh_period}] [get_ports {scan_in[6]}]
set_input_delay  {*}$mesh_outside -min 0                             [get_ports {scan_in[6]}]
set_output_delay {*}$mesh_outside -max [expr {0.50 * $mesh_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$mesh_outside -min 0                             [get_ports {scan_out[6]}]

# ----------------------------------------------------------------------
# Ports on apb_pclk
# ----------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_pclk]

# APB completer
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay  {*}$apb_outside -min 0                            $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0                            $apb_outputs

# Reset, asynchronous and bounded from the pin below
set_input_delay  {*}$apb_outside -max 0 [get_ports apb_presetn]
set_input_delay  {*}$apb_outside -min 0 [get_ports apb_presetn]

# Scan chain 7
set_input_delay  {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside -min 0                            [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0                            [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0                             $test_inputs
set_input_delay {*}$mesh_outside -max [expr {0.50 * $mesh_period}] $test_inputs -add_delay
set_input_delay {*}$mesh_outside -min 0                             $test_inputs -add_delay
set_input_delay {*}$apb_outside  -max [expr {0.50 * $apb_period}]  $test_inputs -add_delay
set_input_delay {*}$apb_outside  -min 0                             $test_inputs -add_delay

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets are asserted asynchronously, so their paths have no hold
# check and are bounded from the pin by one period of the synchronizer
# clock. With test_mode held low only the first synchronizer stage is
# reached.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold                               -from [get_ports core_rst_n]

# APB reset, bounded like the core reset
set_max_delay -ignore_clock_latency $apb_period  -from [get_ports apb_presetn]
set_false_path -hold                               -from [get_ports apb_presetn]

# ----------------------------------------------------------------------
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------

# Every crossing is bounded by one core period, which keeps the bits of a
# held word within one core cycle of each other. None has a hold check,
# as the two clocks are asynchronous.
set crossing_bound $core_period

# Request into the core synchronizer
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells u_regs.request*] -to [get_pins u_cdc.u_request_sync.first_q*/D]
set_false_path -hold \
    -from [get_cells u_regs.request*] -to [get_pins u_cdc.u_request_sync.first_q*/D]

# Offset and clear, held by the APB side until the acknowledge returns
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells {u_regs.request_offset* u_regs.request_clear*}] -to [get_clocks core_clk]
set_false_path -hold \
    -from [get_cells {u_regs.request_offset* u_regs.request_clear*}] -to [get_clocks core_clk]

# Acknowledge into the APB synchronizer
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells u_cdc.acknowledge_q*] -to [get_pins u_cdc.u_acknowledge_sync.first_q*/D]
set_false_path -hold \
    -from [get_cells u_cdc.acknowledge_q*] -to [get_pins u_cdc.u_acknowledge_sync.first_q*/D]

# Core reset state into the APB synchronizer
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells u_core_rst_sync.second_q*] -to [get_pins u_cdc.u_core_state_sync.first_q*/D]
set_false_path -hold \
    -from [get_cells u_core_rst_sync.second_q*] -to [get_pins u_cdc.u_core_state_sync.first_q*/D]

# Snapshot, held by the core until the APB access completes
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_cells u_cdc.snapshot_q*] -to [get_clocks apb_pclk]
set_false_path -hold \
    -from [get_cells u_cdc.snapshot_q*] -to [get_clocks apb_pclk]
