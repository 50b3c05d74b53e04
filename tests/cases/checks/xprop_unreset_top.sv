// ----------------------------------------------------------------------
// xprop_unreset_top.sv    Bad case: a valid output with no reset
// ----------------------------------------------------------------------

// m_idx_tvalid comes from a register that no reset reaches, so it stays unknown

module psd_top #(
  parameter int MERGE_LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         mesh_clk,
  input  logic         s_pil_tvalid,
  output logic         s_pil_tready,
  input  logic [255:0] s_pil_tdata,
  input  logic [24:0]  s_pil_tuser,
  input  logic         s_pil_tlast,
  output logic         m_bev_tvalid,
  input  logic         m_bev_tready,
  output logic [255:0] m_bev_tdata,
  output logic [0:0]   m_bev_tuser,
  output logic         m_bev_tlast,
  output logic         m_idx_tvalid,
  input  logic         m_idx_tready,
  output logic [31:0]  m_idx_tdata,
  output logic [0:0]   m_idx_tuser,
  output logic         m_idx_tlast,
  input  logic [511:0] mesh_in_data,
  input  logic [31:0]  mesh_in_ctrl,
  output logic [511:0] mesh_out_data,
  output logic [31:0]  mesh_out_ctrl,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic idx_valid_q;

  always_ff @(posedge core_clk)
    if (m_idx_tready)
      idx_valid_q <= idx_valid_q;

  assign s_pil_tready = core_rst_n;
  assign m_bev_tvalid = 1'b0;
  assign m_bev_tdata = '0;
  assign m_bev_tuser = '0;
  assign m_bev_tlast = 1'b0;
  assign m_idx_tvalid = idx_valid_q;
  assign m_idx_tdata = '0;
  assign m_idx_tuser = '0;
  assign m_idx_tlast = 1'b0;
  assign mesh_out_data = '0;
  assign mesh_out_ctrl = '0;
  assign apb_prdata = '0;
  assign apb_pready = apb_psel & apb_penable;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
