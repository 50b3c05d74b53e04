// ----------------------------------------------------------------------
// psd_tilectl.sv    Tile buffer state and pooling handoff
// ----------------------------------------------------------------------

module psd_tilectl #(
  parameter int MERGE_LANES = 32
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tile_open,
  input  logic       tile_close,
  input  logic       tile_buffer,

  input  logic       pool_start,
  input  logic       start_buffer,
  input  logic       release_valid,
  input  logic       release_buffer,

  output logic [1:0] buffer_free,
  output logic [1:0] buffer_written
);

  // Edges from the TLAST issue until the last merge write of the tile
  // has landed in its macro.
  localparam int WRITE_LATENCY = (MERGE_LANES == 16) ? 4 : 3;

  logic [1:0]               busy_q;
  logic [1:0]               written_q;
  logic [WRITE_LATENCY-1:0] close_valid_q;
  logic [WRITE_LATENCY-1:0] close_buffer_q;

  // Close delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid_q <= '0;
    end else begin
      close_valid_q <= {close_valid_q[WRITE_LATENCY-2:0], tile_close};
    end
  end

  always_ff @(posedge clk) begin
    close_buffer_q <= {close_buffer_q[WRITE_LATENCY-2:0], tile_buffer};
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= '0;
      written_q <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_valid && (release_buffer == buffer[0])) begin
          busy_q[buffer] <= 1'b0;
        end else if (tile_open && (tile_buffer == buffer[0])) begin
          busy_q[buffer] <= 1'b1;
        end

        if (pool_start && (start_buffer == buffer[0])) begin
          written_q[buffer] <= 1'b0;
        end else if (close_valid_q[WRITE_LATENCY-1] && (close_buffer_q[WRITE_LATENCY-1] == buffer[0])) begin
          written_q[buffer] <= 1'b1;
        end
      end
    end
  end

  assign buffer_free    = ~busy_q;
  assign buffer_written = written_q;

endmodule
