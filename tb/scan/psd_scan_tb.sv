// ----------------------------------------------------------------------
// psd_scan_tb.sv    Shift a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module psd_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 160;
  localparam real PERIOD_NS = 10.0;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors = 0;
  int cycles = 0;

  psd_top dut (
    .core_clk    (clk),
    .mesh_clk    (clk),
    .apb_pclk    (clk),
    .core_rst_n  (1'b1),
    .apb_presetn (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ----------------------------------------------------------------------
  // Chain lengths and polarity
  // ----------------------------------------------------------------------

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", i), invert[i]))
        $fatal(1, "scan: no length or polarity given for chain %0d", i);
      if (length[i] > cycles)
        cycles = length[i];
    end
    cycles += EXTRA;
  end

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Each chain is sampled and driven at the falling edge, half a period away from every capture.
  initial begin
    #1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        check(i, n);
        pattern[i].push_back($urandom_range(1));
        scan_in[i] = pattern[i][n];
      end
    end
    for (int i = 0; i < CHAINS; i++)
      $display("scan: chain %0d length %0d inverted %0d", i, length[i], invert[i]);
    if (errors) begin
      $display("SCAN FAIL (%0d mismatches)", errors);
      $fatal(1, "scan: shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

  task automatic check(int i, int n);
    logic expected;
    if (n < length[i]) begin
      if (n == length[i] - 1 && scan_out[i] !== 1'bx) begin
        errors++;
        $error("scan: chain %0d shows %b after %0d shifts, before its first bit can arrive", i, scan_out[i], n);
      end
      return;
    end
    expected = pattern[i][n - length[i]] ^ invert[i];
    if (scan_out[i] !== expected) begin
      errors++;
      if (errors <= 20)
        $error("scan: chain %0d shift %0d gives %b, expected %b", i, n, scan_out[i], expected);
    end
  endtask

endmodule
