// ----------------------------------------------------------------------
// psd_reset_sync.sv    Reset synchronizer with test bypass
// ----------------------------------------------------------------------

module psd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  // Assertion is sampled like release, because no scan flop of the
  // library has an asynchronous reset.
  always_ff @(posedge clk) begin
    first_q  <= rst_n_in;
    second_q <= first_q;
  end

  // Test bypass
  // The select is built from kit cells, because synthesis writes any mux
  // with a consensus term, through which the raw reset still reaches the
  // domain's logic in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (second_q),
    .Y  (rst_n_out)
  );

endmodule
