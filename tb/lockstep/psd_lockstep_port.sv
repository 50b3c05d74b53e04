// ----------------------------------------------------------------------
// psd_lockstep_port.sv    One output port compared on one clock
// ----------------------------------------------------------------------

module psd_lockstep_port #(
  parameter string PORT  = "",
  parameter string CLOCK = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] frozen_value,
  input logic [WIDTH-1:0] lowpower_value
);

  localparam int SHOWN = 5;

  longint unsigned comparisons = 0;
  longint unsigned mismatches  = 0;

  // Both values are taken as they settled before the edge, so an input or
  // a register that changes at the edge itself cannot race the comparison.
  clocking rising @(posedge clk);
    input frozen_value, lowpower_value;
  endclocking

  clocking falling @(negedge clk);
    input frozen_value, lowpower_value;
  endclocking

  function automatic void compare(string edge_name, logic [WIDTH-1:0] frozen, logic [WIDTH-1:0] lowpower);
    comparisons++;
    if (frozen !== lowpower) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $error("lockstep mismatch: %s at %0.3f ns (%s %s): frozen %h, low-power %h",
               PORT, $realtime, CLOCK, edge_name, frozen, lowpower);
      if (mismatches == SHOWN)
        $display("lockstep: further mismatches of %s on %s are counted only", PORT, CLOCK);
    end
  endfunction

  always @(rising)
    compare("rise", rising.frozen_value, rising.lowpower_value);

  always @(falling)
    compare("fall", falling.frozen_value, falling.lowpower_value);

endmodule
