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

  // Written as AND-OR so that synthesis adds no consensus term, which
  // would leave a timed path from the raw reset in functional mode.
  assign rst_n_out = (test_mode & rst_n_in) | (!test_mode & second_q);

endmodule
