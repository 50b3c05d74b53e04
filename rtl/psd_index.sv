// ----------------------------------------------------------------------
// psd_index.sv    Pillar index list store and stream
// ----------------------------------------------------------------------

module psd_index (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [25:0] entry_data,
  output logic        list_full,

  output logic        m_idx_tvalid,
  input  logic        m_idx_tready,
  output logic [31:0] m_idx_tdata,
  output logic [0:0]  m_idx_tuser,
  output logic        m_idx_tlast
);

  // An entry is {end, void, cell[7:0], pillar_id[15:0]}. Even entries
  // are kept in list 0 and odd entries in list 1, so consecutive writes
  // and consecutive reads alternate between the two macros.

  // --------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------

  logic        new_valid_q;
  logic [8:0]  new_index_q;
  logic [25:0] new_data_q;
  logic        held_valid_q;
  logic [8:0]  held_index_q;
  logic [25:0] held_data_q;
  logic [8:0]  next_index_q;
  logic [9:0]  stored_q;
  logic        full_q;

  logic        new_go;
  logic        read_go;
  logic [9:0]  read_index_q;
  logic [9:0]  commit_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid_q  <= 1'b0;
      held_valid_q <= 1'b0;
      next_index_q <= '0;
    end else begin
      new_valid_q  <= entry_valid;
      held_valid_q <= new_valid_q && !new_go;
      if (entry_valid) begin
        next_index_q <= next_index_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      new_index_q <= next_index_q;
      new_data_q  <= entry_data;
    end
    if (new_valid_q && !new_go) begin
      held_index_q <= new_index_q;
      held_data_q  <= new_data_q;
    end
  end

  // Entries stored and not yet read
  logic [9:0] stored_next;

  assign stored_next = stored_q + {9'd0, entry_valid} - {9'd0, read_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= '0;
      full_q   <= 1'b0;
    end else begin
      stored_q <= stored_next;
      full_q   <= (stored_next == 10'd512);
    end
  end

  assign list_full = full_q;

  // --------------------------------------------------------------------
  // Port arbitration
  // The read and commit indexes carry one bit above the store's 512
  // places, so a full store and an empty one differ.
  // --------------------------------------------------------------------

  // The held write always goes first. A read takes the other macro, and
  // a new write that meets the read on one macro waits in the held
  // register, after which writes and reads alternate.
  logic       read_space;
  logic       read_ready;
  logic [2:0] fifo_count_q;
  logic       fetch_valid_q;
  logic       fetch_list_q;
  logic       capture_valid_q;
  logic       capture_list_q;

  assign read_space = ({1'b0, fifo_count_q} + {3'd0, fetch_valid_q} + {3'd0, capture_valid_q}) < 4'd4;
  assign read_ready = (read_index_q != commit_index_q) && read_space;
  assign read_go    = read_ready && !(held_valid_q && (held_index_q[0] == read_index_q[0]));
  assign new_go     = new_valid_q && !(read_go && (read_index_q[0] == new_index_q[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q    <= '0;
      commit_index_q  <= '0;
      fetch_valid_q   <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      read_index_q    <= read_index_q + {9'd0, read_go};
      commit_index_q  <= commit_index_q + {9'd0, held_valid_q} + {9'd0, new_go};
      fetch_valid_q   <= read_go;
      capture_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_list_q   <= read_index_q[0];
    capture_list_q <= fetch_list_q;
  end

  // --------------------------------------------------------------------
  // List macros
  // --------------------------------------------------------------------

  logic [1:0]       list_ce_q;
  logic [1:0]       list_we_q;
  logic [1:0][7:0]  list_addr_q;
  logic [1:0][31:0] list_wdata;
  logic [1:0][31:0] list_rdata;

  for (genvar list = 0; list < 2; list++) begin : g_list
    logic        held_here;
    logic        new_here;
    logic        read_here;
    logic [31:0] wdata_q;
    logic        wdata_clk;

    assign held_here = held_valid_q && (held_index_q[0] == list[0]);
    assign new_here  = new_go && (new_index_q[0] == list[0]);
    assign read_here = read_go && (read_index_q[0] == list[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_ce_q[list] <= 1'b0;
      end else begin
        list_ce_q[list] <= held_here || new_here || read_here;
      end
    end

    always_ff @(posedge clk) begin
      list_we_q[list] <= held_here || new_here;
      if (held_here) begin
        list_addr_q[list] <= held_index_q[8:1];
      end else if (new_here) begin
        list_addr_q[list] <= new_index_q[8:1];
      end else begin
        list_addr_q[list] <= read_index_q[8:1];
      end
    end

    psd_icg u_wdata_gate (
      .clk         (clk),
      .enable      (held_here || new_here),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (held_here) begin
        wdata_q <= {held_data_q[25:24], 6'd0, held_data_q[23:0]};
      end else begin
        wdata_q <= {new_data_q[25:24], 6'd0, new_data_q[23:0]};
      end
    end

    assign list_wdata[list] = wdata_q;
  end

  psd_sram_256x32 u_list0 (
    .clk   (clk),
    .ce    (list_ce_q[0]),
    .we    (list_we_q[0]),
    .addr  (list_addr_q[0]),
    .wdata (list_wdata[0]),
    .rdata (list_rdata[0])
  );

  psd_sram_256x32 u_list1 (
    .clk   (clk),
    .ce    (list_ce_q[1]),
    .we    (list_we_q[1]),
    .addr  (list_addr_q[1]),
    .wdata (list_wdata[1]),
    .rdata (list_rdata[1])
  );

  // --------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------

  // Reads are issued against free FIFO places, because a macro output
  // changes at the next access and must be taken the edge after a read.
  logic [3:0][25:0] fifo_data;
  logic [1:0]       fifo_write_q;
  logic [1:0]       fifo_read_q;
  logic [25:0]      capture_data;
  logic             fifo_pop;

  assign capture_data = {list_rdata[capture_list_q][31:30], list_rdata[capture_list_q][23:0]};

  for (genvar place = 0; place < 4; place++) begin : g_fifo
    logic [25:0] data_q;
    logic        place_clk;

    psd_icg u_place_gate (
      .clk         (clk),
      .enable      (capture_valid_q && (fifo_write_q == place[1:0])),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      data_q <= capture_data;
    end

    assign fifo_data[place] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      fifo_write_q <= fifo_write_q + {1'b0, capture_valid_q};
      fifo_read_q  <= fifo_read_q + {1'b0, fifo_pop};
      fifo_count_q <= fifo_count_q + {2'd0, capture_valid_q} - {2'd0, fifo_pop};
    end
  end

  // --------------------------------------------------------------------
  // Stream register
  // --------------------------------------------------------------------

  logic [23:0] out_data_q;
  logic        out_void_q;
  logic        out_last_q;
  logic        out_valid_q;
  logic        out_clk;
  logic        fifo_ready;
  logic [25:0] fifo_head;

  // m_idx_tready reaches the stream register's gate through this gate only
  assign fifo_ready = (fifo_count_q != 3'd0);
  assign fifo_pop   = fifo_ready && (m_idx_tready || !out_valid_q);
  assign fifo_head  = fifo_data[fifo_read_q];

  psd_icg u_out_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= fifo_head[23:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_void_q  <= 1'b0;
      out_last_q  <= 1'b0;
    end else begin
      out_valid_q <= fifo_ready || (out_valid_q && !m_idx_tready);
      if (fifo_pop) begin
        out_last_q <= fifo_head[25];
        out_void_q <= fifo_head[24];
      end
    end
  end

  assign m_idx_tvalid   = out_valid_q && rst_n;
  assign m_idx_tdata    = {8'd0, out_data_q};
  assign m_idx_tuser[0] = out_void_q;
  assign m_idx_tlast    = out_last_q;

endmodule
