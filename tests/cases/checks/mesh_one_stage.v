// mesh_out_data[1] leaves after one register stage instead of two

module psd_top (mesh_clk, mesh_in_data, mesh_in_ctrl, mesh_out_data, mesh_out_ctrl);
  input mesh_clk;
  input [1:0] mesh_in_data;
  input [0:0] mesh_in_ctrl;
  output [1:0] mesh_out_data;
  output [0:0] mesh_out_ctrl;
  wire clk_buf;
  wire \u_mesh/west_stage_q[0]_n ;
  wire \u_mesh/west_stage_q[1]_n ;
  wire \u_mesh/west_stage_q[2]_n ;
  wire \u_mesh/east_stage_q[0]_n ;
  wire \u_mesh/east_stage_q[2]_n ;
  wire d0_n;

  BUFx4_ASAP7_75t_L clk_buf_0 (.A(mesh_clk), .Y(clk_buf));

  DFFHQNx1_ASAP7_75t_L \u_mesh/west_stage_q_reg[0]  (.CLK(clk_buf), .D(mesh_in_data[0]), .QN(\u_mesh/west_stage_q[0]_n ));
  SDFHx1_ASAP7_75t_L \u_mesh/west_stage_q_reg[1]  (.CLK(clk_buf), .D(mesh_in_data[1]), .SE(1'b0), .SI(1'b0), .QN(\u_mesh/west_stage_q[1]_n ));
  DFFHQNx1_ASAP7_75t_L \u_mesh/west_stage_q_reg[2]  (.CLK(mesh_clk), .D(mesh_in_ctrl[0]), .QN(\u_mesh/west_stage_q[2]_n ));

  INVx2_ASAP7_75t_L d0_inv (.A(\u_mesh/west_stage_q[0]_n ), .Y(d0_n));
  DFFHQNx1_ASAP7_75t_L \u_mesh/east_stage_q_reg[0]  (.CLK(clk_buf), .D(d0_n), .QN(\u_mesh/east_stage_q[0]_n ));
  DFFHQNx1_ASAP7_75t_L \u_mesh/east_stage_q_reg[2]  (.CLK(mesh_clk), .D(\u_mesh/west_stage_q[2]_n ), .QN(\u_mesh/east_stage_q[2]_n ));

  INVx1_ASAP7_75t_L out0 (.A(\u_mesh/east_stage_q[0]_n ), .Y(mesh_out_data[0]));
  INVx1_ASAP7_75t_L out1 (.A(\u_mesh/west_stage_q[1]_n ), .Y(mesh_out_data[1]));
  assign mesh_out_ctrl[0] = \u_mesh/east_stage_q[2]_n ;
endmodule
