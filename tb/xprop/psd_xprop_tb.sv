// ----------------------------------------------------------------------
// psd_xprop_tb.sv    No unknown control output after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module psd_xprop_tb;

  localparam real CORE_HALF_NS = 0.4715;
  localparam real MESH_HALF_NS = 0.5;
  localparam real APB_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int TILES = 2;

  logic core_clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n;
  logic apb_presetn;

  logic         s_pil_tvalid = 1'b0;
  wire          s_pil_tready;
  logic [255:0] s_pil_tdata = 'x;
  logic [24:0]  s_pil_tuser = 'x;
  logic         s_pil_tlast = 1'bx;

  wire          m_bev_tvalid;
  logic         m_bev_tready = 1'b0;
  wire  [255:0] m_bev_tdata;
  wire  [0:0]   m_bev_tuser;
  wire          m_bev_tlast;

  wire          m_idx_tvalid;
  logic         m_idx_tready = 1'b0;
  wire  [31:0]  m_idx_tdata;
  wire  [0:0]   m_idx_tuser;
  wire          m_idx_tlast;

  logic [511:0] mesh_in_data = 'x;
  logic [31:0]  mesh_in_ctrl = 'x;
  wire  [511:0] mesh_out_data;
  wire  [31:0]  mesh_out_ctrl;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire  [7:0]   scan_out;

  bit released = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int bev_tiles = 0;
  int idx_tiles = 0;

  psd_top dut (
    .core_clk, .core_rst_n, .apb_pclk, .apb_presetn, .mesh_clk,
    .s_pil_tvalid, .s_pil_tready, .s_pil_tdata, .s_pil_tuser, .s_pil_tlast,
    .m_bev_tvalid, .m_bev_tready, .m_bev_tdata, .m_bev_tuser, .m_bev_tlast,
    .m_idx_tvalid, .m_idx_tready, .m_idx_tdata, .m_idx_tuser, .m_idx_tlast,
    .mesh_in_data, .mesh_in_ctrl, .mesh_out_data, .mesh_out_ctrl,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'h00), .scan_out
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(MESH_HALF_NS) mesh_clk = ~mesh_clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // ----------------------------------------------------------------------
  // Control outputs at every sampled edge
  // ----------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (released) begin
      core_samples++;
      if ($isunknown({s_pil_tready, m_bev_tvalid, m_idx_tvalid, m_bev_tlast, m_idx_tlast})) begin
        errors++;
        if (errors <= 20)
          $error("xprop: core outputs tready %b bev_tvalid %b idx_tvalid %b bev_tlast %b idx_tlast %b",
                 s_pil_tready, m_bev_tvalid, m_idx_tvalid, m_bev_tlast, m_idx_tlast);
      end
      bev_tiles += (m_bev_tvalid === 1'b1 && m_bev_tready && m_bev_tlast === 1'b1);
      idx_tiles += (m_idx_tvalid === 1'b1 && m_idx_tready && m_idx_tlast === 1'b1);
    end
  end

  always @(posedge apb_pclk) begin
    if (released) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        if (errors <= 20)
          $error("xprop: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr);
      end
    end
  end

  // Backpressure on both master streams
  always @(posedge core_clk) begin
    m_bev_tready <= released && $urandom_range(3) != 0;
    m_idx_tready <= released && $urandom_range(3) != 0;
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  task automatic pillar(logic void_beat, logic [7:0] cell_address, logic last);
    int waited = 0;
    @(posedge core_clk);
    s_pil_tvalid <= 1'b1;
    s_pil_tdata <= {8{$urandom()}};
    s_pil_tuser <= {void_beat, 16'($urandom()), cell_address};
    s_pil_tlast <= last;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        $fatal(1, "xprop: ingress never took a beat");
    end while (s_pil_tready !== 1'b1);
    s_pil_tvalid <= 1'b0;
    s_pil_tdata <= 'x;
    s_pil_tuser <= 'x;
    s_pil_tlast <= 1'bx;
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 'x;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > 50)
        $fatal(1, "xprop: APB access to %h never completed", address);
    end while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;

    // One tile with collisions, then an empty tile
    fork
      begin
        for (int i = 0; i < 24; i++)
          pillar(1'b0, 8'($urandom_range(15)), i == 23);
        pillar(1'b1, 8'hxx, 1'b1);
      end
      begin
        apb_access(1'b0, 12'h000, 'x);
        apb_access(1'b1, 12'h008, 32'h1234_5678);
        apb_access(1'b0, 12'h010, 'x);
        apb_access(1'b1, 12'h010, 32'h0000_0001);
        apb_access(1'b0, 12'h018, 'x);
        apb_access(1'b0, 12'h100, 'x);
      end
    join

    // Drain both master streams
    for (int waited = 0; bev_tiles < TILES || idx_tiles < TILES; waited++) begin
      @(posedge core_clk);
      if (waited > 5000) begin
        errors++;
        $error("xprop: only %0d BEV and %0d index tiles left the block, %0d expected", bev_tiles, idx_tiles, TILES);
        break;
      end
    end
    repeat (20) @(posedge apb_pclk);

    $display("xprop: %0d core and %0d APB edges sampled", core_samples, apb_samples);
    if (errors) begin
      $display("XPROP FAIL (%0d errors)", errors);
      $fatal(1, "xprop: failed");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
