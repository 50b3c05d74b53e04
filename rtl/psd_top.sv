// ----------------------------------------------------------------------
// psd_top.sv    Pillar scatter and BEV downsampling block
// ----------------------------------------------------------------------

module psd_top #(
  parameter int MERGE_LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         mesh_clk,

  input  logic         s_pil_tvalid,
  output logic         s_pil_tready,
  input  logic [255:0] s_pil_tdata,
  input  logic [24:0]  s_pil_tuser,
  input  logic         s_pil_tlast,

  output logic         m_bev_tvalid,
  input  logic         m_bev_tready,
  output logic [255:0] m_bev_tdata,
  output logic [0:0]   m_bev_tuser,
  output logic         m_bev_tlast,

  output logic         m_idx_tvalid,
  input  logic         m_idx_tready,
  output logic [31:0]  m_idx_tdata,
  output logic [0:0]   m_idx_tuser,
  output logic         m_idx_tlast,

  input  logic [511:0] mesh_in_data,
  input  logic [31:0]  mesh_in_ctrl,
  output logic [511:0] mesh_out_data,
  output logic [31:0]  mesh_out_ctrl,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic core_reset_n;
  logic apb_reset_n;

  psd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  psd_reset_sync u_apb_rst_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------

  logic         lookup_buffer;
  logic [7:0]   lookup_cell;
  logic         lookup_hit;
  logic         set_valid;
  logic [3:0]   issue_valid;
  logic         issue_hit;
  logic         issue_buffer;
  logic [5:0]   issue_word;
  logic [255:0] issue_data;
  logic [3:0]   issue_ready;
  logic         tile_open;
  logic         tile_close;
  logic         tile_buffer;
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_written;
  logic         entry_valid;
  logic [25:0]  entry_data;
  logic         list_full;
  logic         pillar_event;
  logic         collision_event;
  logic         overflow_event;
  logic         tile_event;

  psd_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .s_pil_tvalid    (s_pil_tvalid),
    .s_pil_tready    (s_pil_tready),
    .s_pil_tdata     (s_pil_tdata),
    .s_pil_tuser     (s_pil_tuser),
    .s_pil_tlast     (s_pil_tlast),
    .lookup_buffer   (lookup_buffer),
    .lookup_cell     (lookup_cell),
    .lookup_hit      (lookup_hit),
    .set_valid       (set_valid),
    .issue_valid     (issue_valid),
    .issue_hit       (issue_hit),
    .issue_buffer    (issue_buffer),
    .issue_word      (issue_word),
    .issue_data      (issue_data),
    .issue_ready     (issue_ready),
    .tile_open       (tile_open),
    .tile_close      (tile_close),
    .tile_buffer     (tile_buffer),
    .buffer_free     (buffer_free),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .list_full       (list_full),
    .pillar_event    (pillar_event),
    .collision_event (collision_event),
    .overflow_event  (overflow_event)
  );

  // --------------------------------------------------------------------
  // Banks and occupancy
  // --------------------------------------------------------------------

  logic              pool_start;
  logic              start_buffer;
  logic              pool_active;
  logic              pool_buffer;
  logic              pool_move;
  logic              pool_read;
  logic [5:0]        pool_word;
  logic [5:0]        mask_word;
  logic              pool_capture;
  logic              release_valid;
  logic [3:0]        pool_mask;
  logic [3:0][255:0] bank_data;

  psd_occupancy u_occupancy (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .set_valid      (set_valid),
    .set_buffer     (lookup_buffer),
    .set_cell       (lookup_cell),
    .lookup_buffer  (lookup_buffer),
    .lookup_cell    (lookup_cell),
    .lookup_hit     (lookup_hit),
    .release_valid  (release_valid),
    .release_buffer (pool_buffer),
    .pool_buffer    (pool_buffer),
    .pool_word      (mask_word),
    .pool_mask      (pool_mask)
  );

  psd_bank #(
    .MERGE_LANES (MERGE_LANES)
  ) u_bank0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid[0]),
    .issue_hit    (issue_hit),
    .issue_buffer (issue_buffer),
    .issue_word   (issue_word),
    .issue_data   (issue_data),
    .issue_ready  (issue_ready[0]),
    .pool_active  (pool_active),
    .pool_buffer  (pool_buffer),
    .pool_move    (pool_move),
    .pool_read    (pool_read),
    .pool_word    (pool_word),
    .pool_capture (pool_capture),
    .pool_data    (bank_data[0])
  );

  psd_bank #(
    .MERGE_LANES (MERGE_LANES)
  ) u_bank1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid[1]),
    .issue_hit    (issue_hit),
    .issue_buffer (issue_buffer),
    .issue_word   (issue_word),
    .issue_data   (issue_data),
    .issue_ready  (issue_ready[1]),
    .pool_active  (pool_active),
    .pool_buffer  (pool_buffer),
    .pool_move    (pool_move),
    .pool_read    (pool_read),
    .pool_word    (pool_word),
    .pool_capture (pool_capture),
    .pool_data    (bank_data[1])
  );

  psd_bank #(
    .MERGE_LANES (MERGE_LANES)
  ) u_bank2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid[2]),
    .issue_hit    (issue_hit),
    .issue_buffer (issue_buffer),
    .issue_word   (issue_word),
    .issue_data   (issue_data),
    .issue_ready  (issue_ready[2]),
    .pool_active  (pool_active),
    .pool_buffer  (pool_buffer),
    .pool_move    (pool_move),
    .pool_read    (pool_read),
    .pool_word    (pool_word),
    .pool_capture (pool_capture),
    .pool_data    (bank_data[2])
  );

  psd_bank #(
    .MERGE_LANES (MERGE_LANES)
  ) u_bank3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid[3]),
    .issue_hit    (issue_hit),
    .issue_buffer (issue_buffer),
    .issue_word   (issue_word),
    .issue_data   (issue_data),
    .issue_ready  (issue_ready[3]),
    .pool_active  (pool_active),
    .pool_buffer  (pool_buffer),
    .pool_move    (pool_move),
    .pool_read    (pool_read),
    .pool_word    (pool_word),
    .pool_capture (pool_capture),
    .pool_data    (bank_data[3])
  );

  // --------------------------------------------------------------------
  // Tile control and pooling
  // --------------------------------------------------------------------

  psd_tilectl #(
    .MERGE_LANES (MERGE_LANES)
  ) u_tilectl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .tile_open      (tile_open),
    .tile_close     (tile_close),
    .tile_buffer    (tile_buffer),
    .pool_start     (pool_start),
    .start_buffer   (start_buffer),
    .release_valid  (release_valid),
    .release_buffer (pool_buffer),
    .buffer_free    (buffer_free),
    .buffer_written (buffer_written)
  );

  psd_pool u_pool (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .buffer_written (buffer_written),
    .pool_start     (pool_start),
    .start_buffer   (start_buffer),
    .pool_active    (pool_active),
    .pool_buffer    (pool_buffer),
    .pool_move      (pool_move),
    .pool_read      (pool_read),
    .pool_word      (pool_word),
    .mask_word      (mask_word),
    .pool_capture   (pool_capture),
    .release_valid  (release_valid),
    .pool_mask      (pool_mask),
    .bank_data      (bank_data),
    .m_bev_tvalid   (m_bev_tvalid),
    .m_bev_tready   (m_bev_tready),
    .m_bev_tdata    (m_bev_tdata),
    .m_bev_tuser    (m_bev_tuser),
    .m_bev_tlast    (m_bev_tlast),
    .tile_event     (tile_event)
  );

  // --------------------------------------------------------------------
  // Index stream
  // --------------------------------------------------------------------

  psd_index u_index (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .list_full    (list_full),
    .m_idx_tvalid (m_idx_tvalid),
    .m_idx_tready (m_idx_tready),
    .m_idx_tdata  (m_idx_tdata),
    .m_idx_tuser  (m_idx_tuser),
    .m_idx_tlast  (m_idx_tlast)
  );

  // --------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------

  logic        request;
  logic [1:0]  request_offset;
  logic        request_clear;
  logic        acknowledge;
  logic [31:0] snapshot;
  logic        core_in_reset;

  psd_regs #(
    .MERGE_LANES (MERGE_LANES)
  ) u_regs (
    .clk            (apb_pclk),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_offset (request_offset),
    .request_clear  (request_clear),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .core_in_reset  (core_in_reset)
  );

  psd_cdc u_cdc (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .apb_clk         (apb_pclk),
    .scan_en         (scan_en),
    .pillar_event    (pillar_event),
    .collision_event (collision_event),
    .overflow_event  (overflow_event),
    .tile_event      (tile_event),
    .request         (request),
    .request_offset  (request_offset),
    .request_clear   (request_clear),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .core_in_reset   (core_in_reset)
  );

  // --------------------------------------------------------------------
  // Mesh bus
  // --------------------------------------------------------------------

  psd_mesh u_mesh (
    .mesh_clk      (mesh_clk),
    .mesh_in_data  (mesh_in_data),
    .mesh_in_ctrl  (mesh_in_ctrl),
    .mesh_out_data (mesh_out_data),
    .mesh_out_ctrl (mesh_out_ctrl)
  );

endmodule
