// ----------------------------------------------------------------------
// psd_occupancy.sv    Cell occupancy of both tile buffers
// ----------------------------------------------------------------------

module psd_occupancy (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       set_valid,
  input  logic       set_buffer,
  input  logic [7:0] set_cell,

  input  logic       lookup_buffer,
  input  logic [7:0] lookup_cell,
  output logic       lookup_hit,

  input  logic       release_valid,
  input  logic       release_buffer,

  input  logic       pool_buffer,
  input  logic [5:0] pool_word,
  output logic [3:0] pool_mask
);

  // Indexed by buffer, bank {row[0], col[0]} and word {row[3:1], col[3:1]}
  logic [1:0][3:0][63:0] occupied_q;

  logic [1:0] set_bank;
  logic [5:0] set_word;
  logic [1:0] lookup_bank;
  logic [5:0] lookup_word;

  assign set_bank    = {set_cell[4], set_cell[0]};
  assign set_word    = {set_cell[7:5], set_cell[3:1]};
  assign lookup_bank = {lookup_cell[4], lookup_cell[0]};
  assign lookup_word = {lookup_cell[7:5], lookup_cell[3:1]};

  // Set at issue, cleared on release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_valid && (release_buffer == buffer[0])) begin
          occupied_q[buffer] <= '0;
        end else if (set_valid && (set_buffer == buffer[0])) begin
          occupied_q[buffer][set_bank][set_word] <= 1'b1;
        end
      end
    end
  end

  // Lookups
  assign lookup_hit = occupied_q[lookup_buffer][lookup_bank][lookup_word];

  for (genvar bank = 0; bank < 4; bank++) begin : g_pool_mask
    assign pool_mask[bank] = occupied_q[pool_buffer][bank][pool_word];
  end

endmodule
