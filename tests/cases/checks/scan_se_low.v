// Chain 5: the second flop has its scan enable tied low, so the chain traces but cannot shift

module psd_top (core_clk, mesh_clk, apb_pclk, core_rst_n, apb_presetn, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input mesh_clk;
  input apb_pclk;
  input core_rst_n;
  input apb_presetn;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire core_clk_b1, core_clk_b2, core_clk_b3, core_clk_gated, si3_n;
  wire [7:0] q0_n;
  wire [7:0] q1_n;

  BUFx4_ASAP7_75t_L clk_b1 (.A(core_clk), .Y(core_clk_b1));
  BUFx4_ASAP7_75t_L clk_b2 (.A(core_clk_b1), .Y(core_clk_b2));
  BUFx4_ASAP7_75t_L clk_b3 (.A(core_clk_b2), .Y(core_clk_b3));
  ICGx2_ASAP7_75t_L clk_gate (.CLK(core_clk_b1), .ENA(1'b0), .SE(scan_en), .GCLK(core_clk_gated));
  INVx1_ASAP7_75t_SL si3_inv (.A(q0_n[3]), .Y(si3_n));

  SDFHx1_ASAP7_75t_L chain0_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_n[0]));
  SDFHx2_ASAP7_75t_L chain0_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q0_n[0]), .QN(q1_n[0]));
  assign scan_out[0] = q1_n[0];
  SDFHx1_ASAP7_75t_L chain1_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q0_n[1]));
  SDFHx2_ASAP7_75t_L chain1_1 (.CLK(core_clk_b3), .D(1'b0), .SE(scan_en), .SI(q0_n[1]), .QN(q1_n[1]));
  assign scan_out[1] = q1_n[1];
  SDFHx1_ASAP7_75t_L chain2_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q0_n[2]));
  SDFHx2_ASAP7_75t_L chain2_1 (.CLK(core_clk_gated), .D(1'b0), .SE(scan_en), .SI(q0_n[2]), .QN(q1_n[2]));
  assign scan_out[2] = q1_n[2];
  SDFHx1_ASAP7_75t_L chain3_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q0_n[3]));
  SDFHx2_ASAP7_75t_L chain3_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(si3_n), .QN(q1_n[3]));
  assign scan_out[3] = q1_n[3];
  SDFHx1_ASAP7_75t_L chain4_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(q0_n[4]));
  SDFHx2_ASAP7_75t_SL chain4_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(q0_n[4]), .QN(q1_n[4]));
  assign scan_out[4] = q1_n[4];
  SDFHx1_ASAP7_75t_L chain5_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(q0_n[5]));
  SDFHx2_ASAP7_75t_L chain5_1 (.CLK(core_clk), .D(1'b0), .SE(1'b0), .SI(q0_n[5]), .QN(q1_n[5]));
  assign scan_out[5] = q1_n[5];
  SDFHx1_ASAP7_75t_L chain6_0 (.CLK(mesh_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(q0_n[6]));
  SDFHx2_ASAP7_75t_L chain6_1 (.CLK(mesh_clk), .D(1'b0), .SE(scan_en), .SI(q0_n[6]), .QN(q1_n[6]));
  assign scan_out[6] = q1_n[6];
  SDFHx1_ASAP7_75t_L chain7_0 (.CLK(apb_pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(q0_n[7]));
  SDFHx2_ASAP7_75t_L chain7_1 (.CLK(apb_pclk), .D(1'b0), .SE(scan_en), .SI(q0_n[7]), .QN(q1_n[7]));
  assign scan_out[7] = q1_n[7];
endmodule
