// ----------------------------------------------------------------------
// psd_pool.sv    Masked 2x2 max pooling and BEV egress
// ----------------------------------------------------------------------

module psd_pool (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        buffer_written,
  output logic              pool_start,
  output logic              start_buffer,
  output logic              pool_active,
  output logic              pool_buffer,
  output logic              pool_move,
  output logic              pool_read,
  output logic [5:0]        pool_word,
  output logic [5:0]        mask_word,
  output logic              pool_capture,
  output logic              release_valid,

  input  logic [3:0]        pool_mask,
  input  logic [3:0][255:0] bank_data,

  output logic              m_bev_tvalid,
  input  logic              m_bev_tready,
  output logic [255:0]      m_bev_tdata,
  output logic [0:0]        m_bev_tuser,
  output logic              m_bev_tlast,

  output logic              tile_event
);

  // --------------------------------------------------------------------
  // Read sequencing
  // --------------------------------------------------------------------

  // The stages from read to level 1 advance together on move_q. A read
  // is held at the macro while they stand still, and move_q is computed
  // one edge ahead from the room left in the output buffer.
  logic       active_q;
  logic       buffer_q;
  logic       next_buffer_q;
  logic [5:0] word_q;
  logic       issued_q;
  logic       move_q;

  logic       read_valid_q;
  logic       read_last_q;
  logic [5:0] read_word_q;
  logic       data_valid_q;
  logic       data_last_q;
  logic [3:0] data_mask_q;
  logic       hold_valid_q;
  logic       hold_last_q;
  logic [3:0] hold_mask_q;
  logic       level_valid_q;
  logic       level_last_q;

  logic       start;
  logic       issue;
  logic       finish;

  assign start  = !active_q && buffer_written[next_buffer_q];
  assign issue  = active_q && !issued_q && move_q;
  assign finish = move_q && hold_valid_q && hold_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      next_buffer_q <= 1'b0;
      issued_q      <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      issued_q <= 1'b0;
    end else begin
      if (finish) begin
        active_q      <= 1'b0;
        next_buffer_q <= !next_buffer_q;
      end
      if (issue && (word_q == 6'd63)) begin
        issued_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_q <= next_buffer_q;
      word_q   <= '0;
    end else if (issue) begin
      word_q <= word_q + 6'd1;
    end
  end

  // Stage valid bits: issued, read, held in the read registers, level 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      data_valid_q  <= 1'b0;
      hold_valid_q  <= 1'b0;
      level_valid_q <= 1'b0;
    end else if (move_q) begin
      read_valid_q  <= issue;
      data_valid_q  <= read_valid_q;
      hold_valid_q  <= data_valid_q;
      level_valid_q <= hold_valid_q;
    end
  end

  // Masks travel beside their word
  // The occupancy of a word is looked up from its own copy of the
  // address, a stage after the read is issued, to keep the lookup off
  // the heavily loaded word counter. Nothing sets or clears the bits of
  // a buffer while it is pooled.
  always_ff @(posedge clk) begin
    if (move_q) begin
      read_last_q  <= (word_q == 6'd63);
      read_word_q  <= word_q;
      data_last_q  <= read_last_q;
      data_mask_q  <= pool_mask;
      hold_last_q  <= data_last_q;
      hold_mask_q  <= data_mask_q;
      level_last_q <= hold_last_q;
    end
  end

  assign pool_start    = start;
  assign start_buffer  = next_buffer_q;
  assign pool_active   = active_q;
  assign pool_buffer   = buffer_q;
  assign pool_move     = move_q;
  assign pool_read     = issue;
  assign pool_word     = word_q;
  assign mask_word     = read_word_q;
  assign pool_capture  = move_q && data_valid_q;
  assign release_valid = finish;

  // --------------------------------------------------------------------
  // Level 1, banks 0/2 and 1/3
  // --------------------------------------------------------------------

  logic [1:0][255:0] level_data_q;
  logic [1:0]        level_mask_q;
  logic              level_clk;

  psd_icg u_level_gate (
    .clk         (clk),
    .enable      (move_q && hold_valid_q),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_level1
    logic [255:0] pair_max;

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      logic signed [7:0] north;
      logic signed [7:0] south;
      logic              take_north;

      assign north      = bank_data[pair][8*lane +: 8];
      assign south      = bank_data[pair+2][8*lane +: 8];
      assign take_north = hold_mask_q[pair] && (!hold_mask_q[pair+2] || (north > south));
      assign pair_max[8*lane +: 8] = take_north ? north : south;
    end

    always_ff @(posedge level_clk) begin
      level_data_q[pair] <= pair_max;
      level_mask_q[pair] <= hold_mask_q[pair] || hold_mask_q[pair+2];
    end
  end

  // --------------------------------------------------------------------
  // Level 2
  // --------------------------------------------------------------------

  logic [255:0] beat_data;
  logic         beat_user;
  logic         push;

  assign beat_user = |level_mask_q;
  assign push      = move_q && level_valid_q;

  for (genvar lane = 0; lane < 32; lane++) begin : g_level2
    logic signed [7:0] west;
    logic signed [7:0] east;
    logic              take_west;

    assign west      = level_data_q[0][8*lane +: 8];
    assign east      = level_data_q[1][8*lane +: 8];
    assign take_west = level_mask_q[0] && (!level_mask_q[1] || (west > east));
    assign beat_data[8*lane +: 8] = !beat_user ? 8'd0 : take_west ? west : east;
  end

  // --------------------------------------------------------------------
  // Egress register and skid
  // --------------------------------------------------------------------

  logic [255:0] out_data_q;
  logic         out_user_q;
  logic         out_last_q;
  logic         out_valid_q;
  logic [255:0] skid_data_q;
  logic         skid_user_q;
  logic         skid_last_q;
  logic         skid_valid_q;
  logic         out_clk;
  logic         skid_clk;

  logic         have_beat;
  logic         out_load;
  logic         out_pop;
  logic         out_valid_next;
  logic         skid_valid_next;

  // m_bev_tready reaches the egress register's gate through this gate only
  assign have_beat = skid_valid_q || push;
  assign out_load  = have_beat && (m_bev_tready || !out_valid_q);
  assign out_pop   = out_valid_q && m_bev_tready;

  assign out_valid_next  = have_beat || (out_valid_q && !m_bev_tready);
  assign skid_valid_next = have_beat && !out_load;

  psd_icg u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : beat_data;
  end

  psd_icg u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= beat_data;
    skid_user_q <= beat_user;
    skid_last_q <= level_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_user_q   <= 1'b0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      move_q       <= 1'b1;
      tile_event   <= 1'b0;
    end else begin
      out_valid_q  <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      move_q       <= !(out_valid_next && skid_valid_next);
      tile_event   <= out_pop && out_last_q;
      if (out_load) begin
        out_user_q <= skid_valid_q ? skid_user_q : beat_user;
        out_last_q <= skid_valid_q ? skid_last_q : level_last_q;
      end
    end
  end

  assign m_bev_tvalid   = out_valid_q && rst_n;
  assign m_bev_tdata    = out_data_q;
  assign m_bev_tuser[0] = out_user_q;
  assign m_bev_tlast    = out_last_q;

endmodule
