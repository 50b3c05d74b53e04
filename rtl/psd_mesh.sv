// ----------------------------------------------------------------------
// psd_mesh.sv    Mesh bus pass-through, two stages
// ----------------------------------------------------------------------

module psd_mesh (
  input  logic         mesh_clk,
  input  logic [511:0] mesh_in_data,
  input  logic [31:0]  mesh_in_ctrl,
  output logic [511:0] mesh_out_data,
  output logic [31:0]  mesh_out_ctrl
);

  logic [543:0] west_stage_q;
  logic [543:0] east_stage_q;

  // Neither stage is reset, so a beat that arrives while a neighbour
  // leaves reset is never lost.
  always_ff @(posedge mesh_clk) begin
    west_stage_q <= {mesh_in_ctrl, mesh_in_data};
    east_stage_q <= west_stage_q;
  end

  assign mesh_out_ctrl = east_stage_q[543:512];
  assign mesh_out_data = east_stage_q[511:0];

endmodule
