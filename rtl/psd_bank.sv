// ----------------------------------------------------------------------
// psd_bank.sv    Merge pipeline and buffer pair of one bank
// ----------------------------------------------------------------------

module psd_bank #(
  parameter int MERGE_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic         issue_hit,
  input  logic         issue_buffer,
  input  logic [5:0]   issue_word,
  input  logic [255:0] issue_data,
  output logic         issue_ready,

  input  logic         pool_active,
  input  logic         pool_buffer,
  input  logic         pool_move,
  input  logic         pool_read,
  input  logic [5:0]   pool_word,
  input  logic         pool_capture,
  output logic [255:0] pool_data
);

  localparam bit TWO_PASS = (MERGE_LANES == 16);

  // --------------------------------------------------------------------
  // Merge pipeline
  // --------------------------------------------------------------------

  logic         s1_valid;
  logic         s1_hit;
  logic         s1_buffer;
  logic         s1_forward;
  logic [5:0]   s1_word;
  logic [255:0] s1_data;

  logic         s2_valid;
  logic         s2_buffer;
  logic         s2_forward;
  logic [5:0]   s2_word;
  logic [255:0] s2_data;

  logic         s3_valid;
  logic         s3_buffer;
  logic [255:0] s3_data;

  logic         s1_clk;
  logic         s2_clk;
  logic         s3_clk;

  logic         issue_forward;
  logic         write_load;
  logic         write_buffer;
  logic [5:0]   write_word;
  logic         write_merge;
  logic [255:0] merged_data;
  logic [255:0] write_data;

  logic [1:0][255:0] read_q;
  logic [255:0]      operand_data;

  assign operand_data = s3_buffer ? read_q[1] : read_q[0];

  // Port reservation and forwarding
  // A collision writes two edges after its read (three at 16 lanes), and
  // the port is kept free for that write. The only in-flight write that a
  // later read can miss is the one at the edge where that read's data is
  // registered, so the read register takes the write data instead when
  // the words match.
  if (TWO_PASS) begin : g_two_pass
    logic         s3_phase;
    logic [5:0]   s3_word;
    logic [127:0] lane_read;
    logic [127:0] lane_pillar;
    logic [127:0] lane_max;
    logic [127:0] low_q;
    logic         low_clk;

    // The lanes are busy for two cycles, so a collision that follows a
    // collision waits one cycle.
    assign issue_ready   = !(s3_valid && !s3_phase) && !(issue_hit && s1_valid && s1_hit);
    assign issue_forward = issue_hit && s2_valid && (s2_buffer == issue_buffer) && (s2_word == issue_word);
    assign write_load    = s3_valid && !s3_phase;
    assign write_buffer  = s3_buffer;
    assign write_word    = s3_word;
    assign write_merge   = s3_valid && s3_phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s3_valid <= 1'b0;
        s3_phase <= 1'b0;
      end else begin
        s3_valid <= s2_valid || (s3_valid && !s3_phase);
        s3_phase <= s3_valid && !s3_phase;
      end
    end

    always_ff @(posedge s3_clk) begin
      s3_word <= s2_word;
    end

    // Low half first, high half in the write cycle
    assign lane_read   = s3_phase ? operand_data[255:128] : operand_data[127:0];
    assign lane_pillar = s3_phase ? s3_data[255:128] : s3_data[127:0];

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic signed [7:0] stored;
      logic signed [7:0] incoming;

      assign stored   = lane_read[8*lane +: 8];
      assign incoming = lane_pillar[8*lane +: 8];
      assign lane_max[8*lane +: 8] = (incoming > stored) ? incoming : stored;
    end

    psd_icg u_low_gate (
      .clk         (clk),
      .enable      (s3_valid && !s3_phase),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= lane_max;
    end

    assign merged_data = {lane_max, low_q};
  end else begin : g_one_pass
    assign issue_ready   = !s2_valid;
    assign issue_forward = issue_hit && s1_valid && s1_hit && (s1_buffer == issue_buffer) && (s1_word == issue_word);
    assign write_load    = s2_valid;
    assign write_buffer  = s2_buffer;
    assign write_word    = s2_word;
    assign write_merge   = s3_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s3_valid <= 1'b0;
      end else begin
        s3_valid <= s2_valid;
      end
    end

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      logic signed [7:0] stored;
      logic signed [7:0] incoming;

      assign stored   = operand_data[8*lane +: 8];
      assign incoming = s3_data[8*lane +: 8];
      assign merged_data[8*lane +: 8] = (incoming > stored) ? incoming : stored;
    end
  end

  // --------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid && s1_hit;
    end
  end

  // Pillar data and address
  psd_icg u_s1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_hit     <= issue_hit;
    s1_buffer  <= issue_buffer;
    s1_forward <= issue_forward;
    s1_word    <= issue_word;
    s1_data    <= issue_data;
  end

  psd_icg u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid && s1_hit),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_buffer  <= s1_buffer;
    s2_forward <= s1_forward;
    s2_word    <= s1_word;
    s2_data    <= s1_data;
  end

  psd_icg u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_buffer <= s2_buffer;
    s3_data   <= s2_data;
  end

  // A free cell is written straight from the issue stage
  assign write_data = write_merge ? merged_data : s1_data;

  // --------------------------------------------------------------------
  // Buffer macros
  // --------------------------------------------------------------------

  logic [1:0]        pool_owned;
  logic [1:0]        issue_here;
  logic [1:0]        write_here;
  logic [1:0]        read_forward;
  logic [1:0]        ce_q;
  logic [1:0]        we_q;
  logic [1:0][5:0]   addr_q;
  logic [1:0]        macro_ce;
  logic [1:0]        read_pending;
  logic [1:0]        read_load;
  logic [1:0]        read_clk;
  logic [1:0][255:0] macro_rdata;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign pool_owned[buffer]   = pool_active && (pool_buffer == buffer[0]);
    assign issue_here[buffer]   = issue_valid && (issue_buffer == buffer[0]);
    assign write_here[buffer]   = write_load && (write_buffer == buffer[0]);
    assign read_forward[buffer] = s2_valid && s2_forward && (s2_buffer == buffer[0]);

    // Address and control register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q[buffer] <= 1'b0;
      end else if (pool_owned[buffer]) begin
        if (pool_move) begin
          ce_q[buffer] <= pool_read;
        end
      end else begin
        ce_q[buffer] <= issue_here[buffer] || write_here[buffer];
      end
    end

    always_ff @(posedge clk) begin
      if (pool_owned[buffer]) begin
        if (pool_move) begin
          we_q[buffer]   <= 1'b0;
          addr_q[buffer] <= pool_word;
        end
      end else if (write_here[buffer]) begin
        we_q[buffer]   <= 1'b1;
        addr_q[buffer] <= write_word;
      end else begin
        we_q[buffer]   <= !issue_hit;
        addr_q[buffer] <= issue_word;
      end
    end

    // A stalled pool read is held back so the macro output keeps its word
    assign macro_ce[buffer] = ce_q[buffer] && (!pool_owned[buffer] || pool_move);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[buffer] <= 1'b0;
      end else begin
        read_pending[buffer] <= macro_ce[buffer] && !we_q[buffer];
      end
    end

    // Read register
    assign read_load[buffer] = pool_owned[buffer] ? pool_capture : read_pending[buffer];

    logic [255:0] read_data_q;

    always_ff @(posedge read_clk[buffer]) begin
      read_data_q <= read_forward[buffer] ? write_data : macro_rdata[buffer];
    end

    assign read_q[buffer] = read_data_q;
  end

  psd_icg u_read0_gate (
    .clk         (clk),
    .enable      (read_load[0]),
    .test_enable (scan_en),
    .gated_clk   (read_clk[0])
  );

  psd_icg u_read1_gate (
    .clk         (clk),
    .enable      (read_load[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk[1])
  );

  psd_sram_64x256 u_buf0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata (write_data),
    .rdata (macro_rdata[0])
  );

  psd_sram_64x256 u_buf1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata (write_data),
    .rdata (macro_rdata[1])
  );

  assign pool_data = pool_buffer ? read_q[1] : read_q[0];

endmodule
