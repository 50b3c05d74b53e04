// ----------------------------------------------------------------------
// psd_ingress.sv    Pillar skid buffer, steering and tile sequencing
// ----------------------------------------------------------------------

module psd_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_pil_tvalid,
  output logic         s_pil_tready,
  input  logic [255:0] s_pil_tdata,
  input  logic [24:0]  s_pil_tuser,
  input  logic         s_pil_tlast,

  output logic         lookup_buffer,
  output logic [7:0]   lookup_cell,
  input  logic         lookup_hit,
  output logic         set_valid,

  output logic [3:0]   issue_valid,
  output logic         issue_hit,
  output logic         issue_buffer,
  output logic [5:0]   issue_word,
  output logic [255:0] issue_data,
  input  logic [3:0]   issue_ready,

  output logic         tile_open,
  output logic         tile_close,
  output logic         tile_buffer,
  input  logic [1:0]   buffer_free,

  output logic         entry_valid,
  output logic [25:0]  entry_data,
  input  logic         list_full,

  output logic         pillar_event,
  output logic         collision_event,
  output logic         overflow_event
);

  // --------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------

  logic [1:0]        slot_valid_q;
  logic [1:0][255:0] slot_data_q;
  logic [1:0][24:0]  slot_user_q;
  logic [1:0]        slot_last_q;
  logic [1:0]        slot_clk;
  logic              write_slot_q;
  logic              read_slot_q;
  logic              ready_q;

  logic              push;
  logic              pop;
  logic [1:0]        slot_push;
  logic [1:0]        slot_pop;
  logic [1:0]        slot_valid_next;

  assign s_pil_tready = ready_q && rst_n;
  assign push         = s_pil_tvalid && s_pil_tready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_push[slot]       = push && (write_slot_q == slot[0]);
    assign slot_pop[slot]        = pop && (read_slot_q == slot[0]);
    assign slot_valid_next[slot] = slot_push[slot] || (slot_valid_q[slot] && !slot_pop[slot]);

    psd_icg u_slot_gate (
      .clk         (clk),
      .enable      (slot_push[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [255:0] data_q;
    logic [24:0]  user_q;
    logic         last_q;

    always_ff @(posedge slot_clk[slot]) begin
      data_q <= s_pil_tdata;
      user_q <= s_pil_tuser;
      last_q <= s_pil_tlast;
    end

    assign slot_data_q[slot] = data_q;
    assign slot_user_q[slot] = user_q;
    assign slot_last_q[slot] = last_q;
  end

  // Ready is registered, so a stall shows at the port one cycle late and
  // the second slot takes the beat that arrives meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      ready_q      <= 1'b1;
    end else begin
      slot_valid_q <= slot_valid_next;
      write_slot_q <= write_slot_q ^ push;
      read_slot_q  <= read_slot_q ^ pop;
      ready_q      <= !(&slot_valid_next);
    end
  end

  // --------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------

  logic         head_valid;
  logic [255:0] head_data;
  logic [24:0]  head_user;
  logic         head_last;
  logic         head_void;
  logic [15:0]  head_id;
  logic [7:0]   head_cell;
  logic [1:0]   head_bank;

  assign head_valid = slot_valid_q[read_slot_q];
  assign head_data  = slot_data_q[read_slot_q];
  assign head_user  = slot_user_q[read_slot_q];
  assign head_last  = slot_last_q[read_slot_q];
  assign head_void  = head_user[24];
  assign head_id    = head_user[23:8];
  assign head_cell  = head_user[7:0];
  assign head_bank  = {head_cell[4], head_cell[0]};

  // --------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------

  logic       tile_open_q;
  logic       buffer_q;
  logic [8:0] listed_q;

  logic       tile_ok;
  logic       listed;
  logic       needs_entry;
  logic       list_ok;
  logic       bank_ok;
  logic       pillar;

  assign tile_ok     = tile_open_q || buffer_free[buffer_q];
  assign listed      = !head_void && !listed_q[8];
  assign needs_entry = listed || head_last;
  assign list_ok     = !needs_entry || !list_full;
  assign bank_ok     = head_void || issue_ready[head_bank];
  assign pop         = head_valid && tile_ok && list_ok && bank_ok;
  assign pillar      = pop && !head_void;

  assign lookup_buffer = buffer_q;
  assign lookup_cell   = head_cell;
  assign set_valid     = pillar;

  for (genvar bank = 0; bank < 4; bank++) begin : g_issue
    assign issue_valid[bank] = pillar && (head_bank == bank[1:0]);
  end

  assign issue_hit    = lookup_hit;
  assign issue_buffer = buffer_q;
  assign issue_word   = {head_cell[7:5], head_cell[3:1]};
  assign issue_data   = head_data;

  // Tile sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open_q <= 1'b0;
      buffer_q    <= 1'b0;
      listed_q    <= '0;
    end else if (pop) begin
      if (head_last) begin
        tile_open_q <= 1'b0;
        buffer_q    <= !buffer_q;
        listed_q    <= '0;
      end else begin
        tile_open_q <= 1'b1;
        if (listed) begin
          listed_q <= listed_q + 9'd1;
        end
      end
    end
  end

  assign tile_open   = pop && !tile_open_q;
  assign tile_close  = pop && head_last;
  assign tile_buffer = buffer_q;

  // Index entry, {end, void, cell, pillar_id}
  // A TLAST beat that is not listed itself still ends the tile's list.
  assign entry_valid = pop && needs_entry;
  assign entry_data  = listed ? {head_last, 1'b0, head_cell, head_id} : {2'b11, 24'd0};

  // Pillars accepted at the port in the current tile
  // Pillars and overflow are counted as the port accepts them, so a
  // beat that waits in the skid buffer is already counted.
  logic       accept_pillar;
  logic [8:0] accepted_q;

  assign accept_pillar = push && !s_pil_tuser[24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
    end else if (push) begin
      if (s_pil_tlast) begin
        accepted_q <= '0;
      end else if (accept_pillar && !accepted_q[8]) begin
        accepted_q <= accepted_q + 9'd1;
      end
    end
  end

  // Register events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pillar_event    <= 1'b0;
      collision_event <= 1'b0;
      overflow_event  <= 1'b0;
    end else begin
      pillar_event    <= accept_pillar;
      collision_event <= pillar && lookup_hit;
      overflow_event  <= accept_pillar && accepted_q[8];
    end
  end

endmodule
