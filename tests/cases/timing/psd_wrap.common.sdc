# ======================================================================
# psd_wrap.common.sdc    Trial top port timing and derates
# ======================================================================

# The top times every cell and wire with the block's derates. The block's
# model holds them in every arc already, so the model cell is held at 1.0
# to avoid derating it twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_256x32}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

set block_models [get_lib_cells -quiet */psd_top]
if {[llength $block_models] > 0} {
  set_timing_derate -early 1.0 -cell_delay $block_models
  set_timing_derate -late  1.0 -cell_delay $block_models
}

set_load 4 [all_outputs]

# Port timing
# The top's registers are clocked at the block's mean clock arrival, taken
# as 240 ps (late) and 140 ps (early) on core_clk and mesh_clk and 57 ps and
# 34 ps on apb_pclk. Each port keeps its budget from the interface document.
proc top_inputs {clock late early budget ports {add {}}} {
  set_input_delay -clock $clock -max [expr {$late + $budget}] {*}$add $ports
  set_input_delay -clock $clock -min $early {*}$add $ports
}

proc top_outputs {clock late early budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
  set_output_delay -clock $clock -min [expr {-$early}] $ports
}

set core_late 240
set core_early 140
set mesh_late 240
set mesh_early 140
set apb_late 57
set apb_early 34

top_inputs  core_clk $core_late $core_early [expr {0.40 * $core_period}] \
  [get_ports {s_pil_tvalid s_pil_tdata* s_pil_tuser* s_pil_tlast}]
top_outputs core_clk $core_late $core_early [expr {0.40 * $core_period}] [get_ports s_pil_tready]

top_inputs  core_clk $core_late $core_early [expr {0.45 * $core_period}] \
  [get_ports {m_bev_tready m_idx_tready}]
top_outputs core_clk $core_late $core_early [expr {0.45 * $core_period}] \
  [get_ports {m_bev_tvalid m_bev_tdata* m_bev_tuser* m_bev_tlast m_idx_tvalid m_idx_tdata* m_idx_tuser* m_idx_tlast}]

top_inputs  core_clk $core_late $core_early [expr {0.50 * $core_period}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
top_outputs core_clk $core_late $core_early [expr {0.50 * $core_period}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

top_inputs  mesh_clk $mesh_late $mesh_early [expr {0.55 * $mesh_period}] [get_ports {mesh_in_data* mesh_in_ctrl*}]
top_outputs mesh_clk $mesh_late $mesh_early [expr {0.55 * $mesh_period}] [get_ports {mesh_out_data* mesh_out_ctrl*}]
top_inputs  mesh_clk $mesh_late $mesh_early [expr {0.50 * $mesh_period}] [get_ports {scan_in[6]}]
top_outputs mesh_clk $mesh_late $mesh_early [expr {0.50 * $mesh_period}] [get_ports {scan_out[6]}]

top_inputs  apb_pclk $apb_late $apb_early [expr {0.50 * $apb_period}] \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
top_outputs apb_pclk $apb_late $apb_early [expr {0.50 * $apb_period}] \
  [get_ports {apb_prdata* apb_pready apb_pslverr}]
top_inputs  apb_pclk $apb_late $apb_early [expr {0.50 * $apb_period}] [get_ports {scan_in[7]}]
top_outputs apb_pclk $apb_late $apb_early [expr {0.50 * $apb_period}] [get_ports {scan_out[7]}]

# The resets are asynchronous to every clock and enter two-flop
# synchronizers inside the block, which bounds the path from each reset pin
# to its first stage itself.
set_false_path -from [get_ports {core_rst_n apb_presetn}]
