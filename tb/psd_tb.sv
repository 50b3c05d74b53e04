// ----------------------------------------------------------------------
// psd_tb.sv    Self-checking testbench of psd_top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module psd_tb;

  import psd_model_pkg::*;
  import psd_stimulus_pkg::*;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS     = 12'h004;
  localparam logic [11:0] SCRATCH_ADDRESS    = 12'h008;
  localparam logic [11:0] CORE_STATE_ADDRESS = 12'h00c;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h010;
  localparam logic [11:0] TILE_ADDRESS       = 12'h014;
  localparam logic [11:0] PILLAR_ADDRESS     = 12'h018;
  localparam logic [11:0] COLLISION_ADDRESS  = 12'h01c;
  localparam logic [31:0] ID_VALUE           = 32'h5053_4401;

  localparam longint CORE_FIRST_EDGE_PS = 211;
  localparam longint MESH_FIRST_EDGE_PS = 617;
  localparam longint APB_FIRST_EDGE_PS  = 3373;
  localparam longint APB_PERIOD_PS      = 10000;
  localparam real    MIN_RESET_NS       = 40.0;
  localparam int     CORE_ACCESS_CYCLES = 9;
  localparam int     LIST_STORE         = 512;
  localparam int     ERROR_LIMIT        = 30;

  // core_in_reset reaches the APB side within two core edges and three
  // APB edges, one of them possibly lost to metastability
  localparam longint SETTLE_PS = 32000;

  // A stall this long needs two unsent tiles or a full index store
  localparam int STALL_LIMIT = 8;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         apb_pclk      = 1'b0;
  logic         apb_presetn   = 1'b0;
  logic         mesh_clk      = 1'b0;

  logic         s_pil_tvalid  = 1'b0;
  wire          s_pil_tready;
  logic [255:0] s_pil_tdata   = '0;
  logic [24:0]  s_pil_tuser   = '0;
  logic         s_pil_tlast   = 1'b0;

  wire          m_bev_tvalid;
  logic         m_bev_tready  = 1'b0;
  wire  [255:0] m_bev_tdata;
  wire  [0:0]   m_bev_tuser;
  wire          m_bev_tlast;

  wire          m_idx_tvalid;
  logic         m_idx_tready  = 1'b0;
  wire  [31:0]  m_idx_tdata;
  wire  [0:0]   m_idx_tuser;
  wire          m_idx_tlast;

  logic [511:0] mesh_in_data  = '0;
  logic [31:0]  mesh_in_ctrl  = '0;
  wire  [511:0] mesh_out_data;
  wire  [31:0]  mesh_out_ctrl;

  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  wire  [7:0]   scan_out;

  psd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .mesh_clk      (mesh_clk),
    .s_pil_tvalid  (s_pil_tvalid),
    .s_pil_tready  (s_pil_tready),
    .s_pil_tdata   (s_pil_tdata),
    .s_pil_tuser   (s_pil_tuser),
    .s_pil_tlast   (s_pil_tlast),
    .m_bev_tvalid  (m_bev_tvalid),
    .m_bev_tready  (m_bev_tready),
    .m_bev_tdata   (m_bev_tdata),
    .m_bev_tuser   (m_bev_tuser),
    .m_bev_tlast   (m_bev_tlast),
    .m_idx_tvalid  (m_idx_tvalid),
    .m_idx_tready  (m_idx_tready),
    .m_idx_tdata   (m_idx_tdata),
    .m_idx_tuser   (m_idx_tuser),
    .m_idx_tlast   (m_idx_tlast),
    .mesh_in_data  (mesh_in_data),
    .mesh_in_ctrl  (mesh_in_ctrl),
    .mesh_out_data (mesh_out_data),
    .mesh_out_ctrl (mesh_out_ctrl),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  int core_period_ps = 943;
  int core_high_ps   = 471;
  int core_low_ps    = 472;

  // The three first edges are spread so that the clocks never share a phase
  initial begin : core_clock
    #(CORE_FIRST_EDGE_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin : mesh_clock
    #(MESH_FIRST_EDGE_PS / 1000.0);
    forever begin
      mesh_clk = 1'b1;
      #0.5;
      mesh_clk = 1'b0;
      #0.5;
    end
  end

  initial begin : apb_clock
    #(APB_FIRST_EDGE_PS / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit clear_of_edges(longint time_ps, bit core, bit apb);
    longint phase;
    if (core) begin
      phase = (time_ps - CORE_FIRST_EDGE_PS) % core_period_ps;
      if (phase < 60 || phase > core_period_ps - 60)
        return 0;
    end
    if (apb) begin
      phase = (time_ps - APB_FIRST_EDGE_PS) % APB_PERIOD_PS;
      if (phase < 300 || phase > APB_PERIOD_PS - 300)
        return 0;
    end
    return 1;
  endfunction

  function automatic longint next_clear_time(longint time_ps, bit core, bit apb);
    longint candidate;
    candidate = time_ps;
    while (!clear_of_edges(candidate, core, apb))
      candidate += 37;
    return candidate;
  endfunction

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  psd_model      model;
  psd_random     stimulus_random;
  psd_random     ready_random;
  psd_random     mesh_random;
  psd_random     timing_random;
  psd_random     apb_random;
  psd_random     traffic_random;
  psd_stimulus   stimulus;
  psd_stimulus   traffic;
  psd_throughput trackers [6];

  int            errors        = 0;
  bit            finished      = 0;
  real           watchdog_ns   = 60000.0;
  int            merge_lanes   = 32;
  string         test_name     = "workload";
  logic [31:0]   scratch_value = '0;
  bit            status_unknown = 0;
  int unsigned   clear_events   = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("psd_tb: test %s ended at %0.1f ns with %0d errors", test_name, $realtime, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  initial begin : error_limit
    wait (errors >= ERROR_LIMIT);
    $display("psd_tb: stopped after %0d errors", errors);
    finish_run();
  end

  initial begin : watchdog
    #1.0;
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reset history
  // ----------------------------------------------------------------------

  longint core_fall_ps = 0;
  longint core_rise_ps = -1;

  always @(negedge core_rst_n)
    core_fall_ps = now_ps();

  always @(posedge core_rst_n)
    core_rise_ps = now_ps();

  // ----------------------------------------------------------------------
  // Core domain: ingress driver, stream monitors, reset mirror
  // ----------------------------------------------------------------------

  pillar_beat_t ingress_queue [$];
  bit           ingress_loaded    = 0;
  bit           ingress_counted   = 0;
  int           ingress_gap       = 0;
  bit           ingress_noise     = 0;
  bit           ready_noise       = 0;
  bit           traffic_on        = 0;

  longint       core_cycle        = 0;
  int           core_edges        = 0;
  logic         core_sync_first   = 1'b0;
  logic         core_sync_second  = 1'b0;
  bit           core_armed        = 0;
  bit           core_in_reset     = 1;
  bit           core_was_in_reset = 0;
  int           core_reset_edges  = 0;
  int           first_transfers   = 0;

  int           stall_cycles      = 0;
  longint       stall_cause_cycle = 0;
  bit           stall_reported    = 0;
  int           peak_bev_unsent   = 0;
  int           peak_idx_unsent   = 0;

  int           bev_ready_percent = 100;
  int           bev_slow_from     = 0;
  int           bev_hold          = 0;
  int           idx_ready_percent = 100;
  int           idx_hold          = 0;
  bit           idx_feed          = 0;
  bit           idx_streak_open   = 0;
  int           idx_streak        = 0;

  int           bev_beat_index    = 0;
  longint       bev_tile_start    = 0;
  bit           bev_tile_steady   = 0;
  int           tiles_checked     = 0;
  int           pillars_checked   = 0;
  bit           bev_pending       = 0;
  bev_beat_t    bev_seen;
  bit           idx_pending       = 0;
  idx_beat_t    idx_seen;
  int           idx_beats_sent    = 0;
  bit           bev_offered       = 0;
  bit           idx_offered       = 0;
  int unsigned  overflow_events   = 0;

  // Counts as they stood one edge back, and the collision count at the
  // last point where the ingress held no pillar
  int unsigned  previous_pillars    = 0;
  int unsigned  previous_tiles      = 0;
  int unsigned  previous_events     = 0;
  int unsigned  settled_collisions  = 0;
  int           idle_edges          = 0;

  // Counts as the last core reset found them
  int           core_resets_started = 0;
  int unsigned  reset_tiles         = 0;
  int unsigned  reset_pillars       = 0;
  int unsigned  reset_collisions    = 0;
  int unsigned  reset_events        = 0;

  // Mirror of the two-flop synchronizer, taken from the ports only
  function automatic bit core_reset_seen();
    if (test_mode)
      return !core_rst_n;
    return core_edges >= 2 && !core_sync_second;
  endfunction

  function automatic bit same_bev(bev_beat_t a, bev_beat_t b);
    return a.data === b.data && a.user === b.user && a.last === b.last;
  endfunction

  function automatic bit same_idx(idx_beat_t a, idx_beat_t b);
    return a.data === b.data && a.user === b.user && a.last === b.last;
  endfunction

  function automatic string bev_difference(bev_beat_t seen, bev_beat_t expected);
    for (int k = 0; k < FEATURES; k++)
      if (seen.data[8*k +: 8] !== expected.data[8*k +: 8])
        return $sformatf("feature %0d is %0d, expected %0d (occupied %b/%b, last %b/%b)", k,
                         $signed(seen.data[8*k +: 8]), $signed(expected.data[8*k +: 8]),
                         seen.user, expected.user, seen.last, expected.last);
    return $sformatf("occupied %b, expected %b, last %b, expected %b",
                     seen.user, expected.user, seen.last, expected.last);
  endfunction

  function automatic void ingress_accept();
    int tag;
    tag = ingress_loaded ? ingress_queue[0].tag : 0;
    model.accept(s_pil_tdata, s_pil_tuser, s_pil_tlast);
    if (!s_pil_tuser[24])
      pillars_checked++;
    if (model.last_overflow)
      overflow_events++;
    if (tag > 0)
      trackers[tag].record(core_cycle, $realtime, !s_pil_tuser[24], model.last_collision);
    if (ingress_loaded) begin
      void'(ingress_queue.pop_front());
      ingress_loaded  = 0;
      ingress_counted = 0;
    end
  endfunction

  // The ingress may hold tready low only after a collision, for a tile
  // buffer that is still being sent, or with a full index store
  function automatic void check_stall(bit taken);
    if (model.bev_expected.size() > WORDS || model.idx_expected.size() >= LIST_STORE)
      stall_cause_cycle = core_cycle;
    if (s_pil_tvalid && !taken)
      stall_cycles++;
    else begin
      stall_cycles   = 0;
      stall_reported = 0;
    end
    if (stall_cycles >= STALL_LIMIT && core_cycle - stall_cause_cycle > STALL_LIMIT && !stall_reported) begin
      fail($sformatf("ingress held for %0d cycles with %0d BEV and %0d index beats unsent",
                     stall_cycles, model.bev_expected.size(), model.idx_expected.size()));
      stall_reported = 1;
    end
    if (model.bev_expected.size() > peak_bev_unsent)
      peak_bev_unsent = model.bev_expected.size();
    if (model.idx_expected.size() > peak_idx_unsent)
      peak_idx_unsent = model.idx_expected.size();
  endfunction

  function automatic void check_bev();
    bev_beat_t seen;
    bev_beat_t expected;
    if (m_bev_tvalid === 1'b1) begin
      seen.data = m_bev_tdata;
      seen.user = m_bev_tuser[0];
      seen.last = m_bev_tlast;
      if (bev_pending && !same_bev(seen, bev_seen))
        fail("BEV beat changed while it waited for m_bev_tready");
      if (!m_bev_tready)
        bev_offered = 1;
      if (model.bev_expected.size() == 0) begin
        fail("m_bev_tvalid high with no closed tile left to send");
        bev_pending = 0;
      end else if (m_bev_tready) begin
        expected = model.bev_expected.pop_front();
        if (!same_bev(seen, expected))
          fail($sformatf("BEV tile %0d beat %0d: %s", model.tile_count, bev_beat_index,
                         bev_difference(seen, expected)));
        if (bev_beat_index == 0) begin
          bev_tile_start  = core_cycle;
          bev_tile_steady = 1;
        end

        // Pooling reads one word a cycle, so a tile leaves in 64 cycles
        // while m_bev_tready stays high
        if (expected.last) begin
          if (bev_tile_steady && core_cycle - bev_tile_start + 1 != WORDS)
            fail($sformatf("BEV tile %0d took %0d cycles with m_bev_tready high", model.tile_count,
                           core_cycle - bev_tile_start + 1));
          model.tile_count++;
          tiles_checked++;
          bev_beat_index = 0;
        end else
          bev_beat_index++;
        bev_pending = 0;
      end else begin
        bev_pending = 1;
        bev_seen    = seen;
      end
    end else begin
      if (m_bev_tvalid !== 1'b0)
        fail("m_bev_tvalid unknown");
      else if (bev_pending)
        fail("m_bev_tvalid fell before the beat was taken");
      bev_pending = 0;
    end
    if (m_bev_tready !== 1'b1)
      bev_tile_steady = 0;
  endfunction

  function automatic void check_idx();
    idx_beat_t seen;
    idx_beat_t expected;
    if (m_idx_tvalid === 1'b1) begin
      seen.data = m_idx_tdata;
      seen.user = m_idx_tuser[0];
      seen.last = m_idx_tlast;
      if (idx_pending && !same_idx(seen, idx_seen))
        fail("index beat changed while it waited for m_idx_tready");
      if (!m_idx_tready)
        idx_offered = 1;
      if (model.idx_expected.size() == 0) begin
        fail("m_idx_tvalid high with no index entry left to send");
        idx_pending = 0;
      end else if (m_idx_tready) begin
        expected = model.idx_expected.pop_front();
        if (!same_idx(seen, expected))
          fail($sformatf("index beat %0d is %h user %b last %b, expected %h user %b last %b",
                         idx_beats_sent, seen.data, seen.user, seen.last,
                         expected.data, expected.user, expected.last));
        idx_beats_sent++;
        idx_pending = 0;
      end else begin
        idx_pending = 1;
        idx_seen    = seen;
      end
    end else begin
      if (m_idx_tvalid !== 1'b0)
        fail("m_idx_tvalid unknown");
      else if (idx_pending)
        fail("m_idx_tvalid fell before the beat was taken");
      idx_pending = 0;
    end
  endfunction

  task automatic drive_ingress();
    if (ingress_noise) begin
      s_pil_tvalid = ready_random.chance(50);
      s_pil_tdata  = ready_random.features();
      s_pil_tuser  = 25'(ready_random.next());
      s_pil_tlast  = ready_random.chance(50);
      return;
    end
    if (!ingress_loaded && ingress_queue.size() > 0) begin
      if (!ingress_counted) begin
        ingress_gap     = ingress_queue[0].gap;
        ingress_counted = 1;
      end
      if (ingress_gap > 0)
        ingress_gap--;
      else
        ingress_loaded = 1;
    end
    if (ingress_loaded) begin
      s_pil_tvalid = 1'b1;
      s_pil_tdata  = ingress_queue[0].data;
      s_pil_tuser  = ingress_queue[0].user;
      s_pil_tlast  = ingress_queue[0].last;
    end else
      s_pil_tvalid = 1'b0;
  endtask

  task automatic drive_ready();
    bit ready;
    if (ready_noise) begin
      m_bev_tready = ready_random.chance(50);
      m_idx_tready = ready_random.chance(50);
      return;
    end
    if (bev_hold > 0) begin
      bev_hold--;
      ready = 0;
    end else if (bev_beat_index >= bev_slow_from)
      ready = ready_random.chance(bev_ready_percent);
    else
      ready = 1;
    m_bev_tready = ready;

    // Feeding the ingress one index place per stall keeps the store full.
    // No place is given once the second beat that needs no entry is taken,
    // because the last listed pillar has then left the skid buffer.
    if (idx_feed)
      ready = stall_cycles % 8 == 3 && trackers[4].beats < 2;
    else if (idx_hold > 0) begin
      idx_hold--;
      ready = 0;
    end else
      ready = ready_random.chance(idx_ready_percent);
    m_idx_tready = ready;
  endtask

  always @(posedge core_clk) begin : core_side
    bit in_reset;
    bit taken;
    in_reset = core_reset_seen();
    core_cycle++;
    previous_pillars = model.pillar_count;
    previous_tiles   = model.tile_count;
    previous_events  = overflow_events;

    // In reset: no handshake may complete
    if (in_reset) begin
      core_armed = 1;
      if (s_pil_tready !== 1'b0)
        fail("s_pil_tready high while the core is in reset");
      if (m_bev_tvalid !== 1'b0)
        fail("m_bev_tvalid high while the core is in reset");
      if (m_idx_tvalid !== 1'b0)
        fail("m_idx_tvalid high while the core is in reset");
      core_was_in_reset  = 1;
      core_reset_edges++;
      status_unknown     = 0;
      clear_events       = overflow_events;
      settled_collisions = 0;
      idle_edges         = 0;
      if (!core_in_reset) begin
        core_resets_started++;
        reset_tiles      = model.tile_count;
        reset_pillars    = model.pillar_count;
        reset_collisions = model.collision_count;
        reset_events     = overflow_events;
      end
      model.reset();
      bev_pending    = 0;
      idx_pending    = 0;
      bev_beat_index = 0;
      stall_cycles   = 0;
    end

    // Out of reset: transfers against the model
    else if (core_armed) begin
      if (s_pil_tready !== 1'b0 && s_pil_tready !== 1'b1)
        fail("s_pil_tready unknown");
      taken = s_pil_tvalid && s_pil_tready === 1'b1;
      if (core_was_in_reset && s_pil_tvalid && !test_mode) begin
        if (!taken)
          fail("ingress did not take the beat at the first edge after core reset");
        else
          first_transfers++;
      end
      core_was_in_reset = 0;
      if (taken)
        ingress_accept();

      // A collision is counted when its pillar issues, which can be later
      // than the transfer; three edges of tready high with no transfer
      // leave no pillar inside the ingress
      if (s_pil_tready === 1'b1 && !s_pil_tvalid)
        idle_edges++;
      else
        idle_edges = 0;
      if (idle_edges >= 3)
        settled_collisions = model.collision_count;
      check_stall(taken);
      check_bev();
      check_idx();

      // Index beats back to back once a hold ends
      if (idx_streak_open) begin
        if (m_idx_tvalid === 1'b1 && m_idx_tready)
          idx_streak++;
        else if (idx_streak > 0)
          idx_streak_open = 0;
      end
    end
    core_in_reset = in_reset;

    core_sync_second <= core_sync_first;
    core_sync_first  <= core_rst_n;
    core_edges       <= core_edges + 1;
  end

  // Inputs change on the falling edge, clear of the rising edge at which
  // the clock gates and the flops behind them sample
  always @(negedge core_clk) begin : core_drive
    drive_ingress();
    drive_ready();
  end

  // ----------------------------------------------------------------------
  // Mesh bus
  // ----------------------------------------------------------------------

  logic [543:0] mesh_sent_one = '0;
  logic [543:0] mesh_sent_two = '0;
  int           mesh_edges    = 0;
  int           mesh_checked  = 0;

  always @(posedge mesh_clk) begin : mesh_side
    logic [543:0] seen;
    seen = {mesh_out_ctrl, mesh_out_data};
    if (mesh_edges >= 2) begin
      mesh_checked++;
      if (seen !== mesh_sent_two)
        fail($sformatf("mesh output at edge %0d is not the input of edge %0d", mesh_edges, mesh_edges - 2));
    end
    mesh_sent_two = mesh_sent_one;
    mesh_sent_one = {mesh_in_ctrl, mesh_in_data};
    mesh_edges++;
  end

  always @(negedge mesh_clk) begin : mesh_drive
    for (int k = 0; k < 16; k++)
      mesh_in_data[32*k +: 32] = mesh_random.next();
    mesh_in_ctrl = mesh_random.next();
  end

  // ----------------------------------------------------------------------
  // APB domain: monitor and reset mirror
  // ----------------------------------------------------------------------

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          dropped;
    int          cycles;
    bit          setup_in_reset;
    longint      start_ps;
    longint      finish_ps;
    logic        core_level;
    bit          status;
    bit          status_known;
    longint      low;
    longint      high;
    int unsigned events_low;
    int unsigned events_high;
    int          resets_low;
    int          resets_high;
    bit          status_setup;
    bit          status_setup_known;
    int          started_low;
    int          started_high;
    longint      reset_count;
    int unsigned reset_events;
  } apb_result_t;

  logic         apb_sync_first  = 1'b0;
  logic         apb_sync_second = 1'b0;
  int           apb_edges       = 0;
  bit           apb_armed       = 0;
  bit           apb_in_reset    = 1;
  bit           apb_noise       = 0;
  int           access_edges    = 0;
  int           completions     = 0;
  apb_result_t  completion;

  function automatic bit apb_reset_seen();
    if (test_mode)
      return !apb_presetn;
    return apb_edges >= 2 && !apb_sync_second;
  endfunction

  function automatic longint register_count(logic [11:0] address);
    case (address[11:2])
      TILE_ADDRESS[11:2]:      return model.tile_count;
      PILLAR_ADDRESS[11:2]:    return model.pillar_count;
      COLLISION_ADDRESS[11:2]: return model.collision_count;
      default:                 return 0;
    endcase
  endfunction

  // The snapshot follows the setup edge and counts every event two or
  // more core edges before it
  function automatic longint register_floor(logic [11:0] address);
    case (address[11:2])
      TILE_ADDRESS[11:2]:      return previous_tiles;
      PILLAR_ADDRESS[11:2]:    return previous_pillars;
      COLLISION_ADDRESS[11:2]: return settled_collisions;
      default:                 return 0;
    endcase
  endfunction

  function automatic longint reset_count(logic [11:0] address);
    case (address[11:2])
      TILE_ADDRESS[11:2]:      return reset_tiles;
      PILLAR_ADDRESS[11:2]:    return reset_pillars;
      COLLISION_ADDRESS[11:2]: return reset_collisions;
      default:                 return 0;
    endcase
  endfunction

  // Access phase edges are counted only while the domain is out of reset
  always @(posedge apb_pclk) begin : apb_side
    bit in_reset;
    in_reset = apb_reset_seen();

    // Setup phase
    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
      completion.start_ps       = now_ps();
      completion.setup_in_reset = in_reset;
      completion.low            = register_floor(apb_paddr);
      completion.events_low     = previous_events;
      completion.resets_low     = core_reset_edges;
      completion.status_setup       = model.list_overflow;
      completion.status_setup_known = !status_unknown;
      completion.started_low        = core_resets_started;
    end

    if (in_reset) begin
      apb_armed     = 1;
      scratch_value = '0;
      access_edges  = 0;
      if (apb_pready !== 1'b0)
        fail("apb_pready high while the APB domain is in reset");
    end else if (apb_armed) begin
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
        fail("apb_pready unknown");

      // Access phase
      if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
        access_edges++;
        if (apb_pready === 1'b1) begin
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
            fail("apb_pslverr unknown at completion");
          if (apb_pslverr === 1'b1 && apb_pwrite === 1'b0 && apb_prdata !== 32'h0)
            fail($sformatf("read of %h ended with PSLVERR and data %h", apb_paddr, apb_prdata));
          completion.data        = apb_prdata;
          completion.error       = apb_pslverr;
          completion.cycles      = access_edges;
          completion.finish_ps   = now_ps();
          completion.core_level  = core_rst_n;
          completion.status      = model.list_overflow;
          completion.status_known = !status_unknown;
          completion.high        = register_count(apb_paddr);
          completion.events_high = overflow_events;
          completion.resets_high = core_reset_edges;
          completion.started_high = core_resets_started;
          completion.reset_count  = reset_count(apb_paddr);
          completion.reset_events = reset_events;
          completions++;
          access_edges = 0;
        end
      end else
        access_edges = 0;
    end
    apb_in_reset = in_reset;

    apb_sync_second <= apb_sync_first;
    apb_sync_first  <= apb_presetn;
    apb_edges       <= apb_edges + 1;
  end

  always @(negedge apb_pclk) begin : apb_drive
    if (apb_noise) begin
      apb_psel    = apb_random.chance(50);
      apb_penable = apb_random.chance(50);
      apb_pwrite  = apb_random.chance(50);
      apb_paddr   = 12'(apb_random.next());
      apb_pwdata  = apb_random.next();
    end
  end

  // ----------------------------------------------------------------------
  // APB accesses
  // ----------------------------------------------------------------------

  // The requester drives on the falling edge, because one of the two
  // simulators runs nonblocking assignments in initial code as blocking
  // ones. With immediate set, the setup phase starts at once, between
  // edges.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit immediate, output apb_result_t result);
    int done;
    int waited;
    done    = completions;
    waited  = 0;

    // Setup phase
    if (!immediate)
      @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : apb_random.next();

    // Access phase
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      if (completions != done) begin
        result         = completion;
        result.dropped = 0;
        break;
      end
      if (apb_presetn !== 1'b1) begin
        result.dropped = 1;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("APB access to %h did not complete in 64 cycles", address));
        result.dropped = 1;
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // 0: core out of reset for the whole access, 1: in reset, 2: either
  function automatic int core_condition(apb_result_t result);
    if (result.core_level === 1'b1 && core_fall_ps < core_rise_ps && core_rise_ps + SETTLE_PS <= result.start_ps)
      return 0;
    if (result.core_level === 1'b0 && core_fall_ps + SETTLE_PS <= result.start_ps + APB_PERIOD_PS)
      return 1;
    return 2;
  endfunction

  function automatic int core_state_expected(apb_result_t result);
    if (result.core_level === 1'b0 && core_fall_ps + SETTLE_PS <= result.finish_ps)
      return 1;
    if (result.core_level === 1'b1 && core_fall_ps < core_rise_ps && core_rise_ps + SETTLE_PS <= result.finish_ps)
      return 0;
    return 2;
  endfunction

  // No overflow and no core reset since the access completed
  function automatic bit quiet_since(apb_result_t result);
    return overflow_events == result.events_high && core_reset_edges == result.resets_high;
  endfunction

  function automatic void judge_core_read(logic [11:0] address, apb_result_t result);
    longint value;
    value = result.data;
    if (address[11:2] == STATUS_ADDRESS[11:2]) begin
      if (result.data[31:1] !== '0)
        fail($sformatf("STATUS reads %h, only bit 0 is defined", result.data));
      else if (result.events_low != result.events_high || !result.status_known) begin
        if (result.resets_low == result.resets_high && result.events_low > clear_events && result.data[0] !== 1'b1)
          fail("STATUS.list_overflow reads 0 after an overflow that followed the last clear");
        else if (result.events_low == result.events_high && quiet_since(result)) begin
          model.list_overflow = result.data[0];
          status_unknown      = 0;
        end
      end else if (result.data[0] !== result.status)
        fail($sformatf("STATUS.list_overflow reads %b, expected %b", result.data[0], result.status));
    end else if (value < result.low || value > result.high)
      fail($sformatf("register %h reads %0d, expected %0d to %0d", address, value, result.low, result.high));
  endfunction

  // A read that completes without PSLVERR although a core reset began
  // during it was acknowledged before that reset, so it returns the
  // snapshot taken then
  function automatic void judge_read_before_reset(logic [11:0] address, apb_result_t result);
    longint value;
    value = result.data;
    if (address[11:2] == STATUS_ADDRESS[11:2]) begin
      if (result.data[31:1] !== '0)
        fail($sformatf("STATUS reads %h, only bit 0 is defined", result.data));
      else if (result.status_setup_known && (result.status_setup || result.reset_events == result.events_low) &&
               result.data[0] !== result.status_setup)
        fail($sformatf("STATUS.list_overflow reads %b across a core reset, expected %b from before it",
                       result.data[0], result.status_setup));
    end else if (value < result.low || value > result.reset_count)
      fail($sformatf("register %h reads %0d across a core reset, expected %0d to %0d from before it",
                     address, value, result.low, result.reset_count));
  endfunction

  // An access whose setup phase fell in APB reset has one extra wait state
  function automatic void judge(logic [11:0] address, bit write, logic [31:0] wdata,
                                apb_result_t result);
    int     condition;
    int     state;
    int     extra;
    string  name;
    extra = result.setup_in_reset ? 1 : 0;
    name = $sformatf("%s of %h", write ? "write" : "read", address);
    if (result.dropped) begin
      fail($sformatf("%s was dropped", name));
      return;
    end

    // Core registers
    if (address[11:2] >= STATUS_ADDRESS[11:2] && address[11:2] <= COLLISION_ADDRESS[11:2]) begin
      condition = core_condition(result);
      if (condition == 1) begin
        if (result.error !== 1'b1)
          fail($sformatf("%s with the core in reset ended without PSLVERR", name));
        if (result.cycles != 1 + extra)
          fail($sformatf("%s with the core in reset took %0d cycles", name, result.cycles));
      end else if (condition == 0) begin
        if (result.error !== 1'b0)
          fail($sformatf("%s ended with PSLVERR", name));
        if (result.cycles < 2 || result.cycles > CORE_ACCESS_CYCLES + extra)
          fail($sformatf("%s took %0d cycles", name, result.cycles));
        if (!write)
          judge_core_read(address, result);
        else if (address[11:2] == STATUS_ADDRESS[11:2] && wdata[0] && core_reset_edges == result.resets_high) begin
          model.list_overflow = 0;
          status_unknown      = !(result.events_low == result.events_high && quiet_since(result));
          clear_events        = result.events_high;
        end
      end else begin
        if (result.cycles > CORE_ACCESS_CYCLES + extra + 4)
          fail($sformatf("%s near a core reset took %0d cycles", name, result.cycles));

        // A waiting access ends once core_in_reset has risen
        if (result.core_level === 1'b0 && core_fall_ps >= result.start_ps &&
            result.finish_ps > core_fall_ps + SETTLE_PS + 2 * APB_PERIOD_PS)
          fail($sformatf("%s still waited %0d ns after the core entered reset", name,
                         (result.finish_ps - core_fall_ps) / 1000));
        if (result.error !== 1'b1 && !write && result.resets_low == result.resets_high)
          judge_core_read(address, result);
        else if (result.error !== 1'b1 && !write && result.started_high == result.started_low + 1)
          judge_read_before_reset(address, result);
        if (write && result.error !== 1'b1 && address[11:2] == STATUS_ADDRESS[11:2] && wdata[0] &&
            core_reset_edges == result.resets_high) begin
          status_unknown = 1;
          clear_events   = result.events_high;
        end
      end
      return;
    end

    // APB registers and unmapped offsets answer without wait states
    if (result.cycles != 1 + extra)
      fail($sformatf("%s took %0d cycles, expected %0d", name, result.cycles, 1 + extra));
    if (address[11:2] > COLLISION_ADDRESS[11:2]) begin
      if (result.error !== 1'b1)
        fail($sformatf("%s of an unmapped offset ended without PSLVERR", name));
      return;
    end
    if (result.error !== 1'b0)
      fail($sformatf("%s ended with PSLVERR", name));
    if (write) begin
      if (address[11:2] == SCRATCH_ADDRESS[11:2])
        scratch_value = wdata;
      return;
    end
    case (address[11:2])
      ID_ADDRESS[11:2]:
        if (result.data !== ID_VALUE)
          fail($sformatf("ID reads %h", result.data));
      CONFIG_ADDRESS[11:2]:
        if (result.data !== {20'h0, 4'd4, 8'(merge_lanes)})
          fail($sformatf("CONFIG reads %h", result.data));
      SCRATCH_ADDRESS[11:2]:
        if (result.data !== scratch_value)
          fail($sformatf("SCRATCH reads %h, expected %h", result.data, scratch_value));
      default: begin
        state = core_state_expected(result);
        if (result.data[31:1] !== '0 || (state != 2 && result.data[0] !== state[0]))
          fail($sformatf("CORE_STATE reads %h, expected %0d", result.data, state));
      end
    endcase
  endfunction

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata = 0);
    apb_result_t result;
    apb_access(write, address, wdata, 0, result);
    judge(address, write, wdata, result);
  endtask

  task automatic read_config();
    apb_result_t result;
    apb_access(0, CONFIG_ADDRESS, 0, 0, result);
    if (result.data[7:0] == 8'd32 || result.data[7:0] == 8'd16)
      merge_lanes = result.data[7:0];
    else
      fail($sformatf("CONFIG gives %0d merge lanes", result.data[7:0]));
    judge(CONFIG_ADDRESS, 0, 0, result);
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic wait_out_of_reset();
    while (!(core_armed && !core_in_reset && apb_armed && !apb_in_reset))
      @(posedge apb_pclk);
    repeat (2) @(posedge core_clk);
  endtask

  // Both resets from time zero, held for the minimum length
  task automatic power_on(input bit noise);
    longint core_release;
    longint apb_release;
    ingress_noise = noise;
    ready_noise   = noise;
    apb_noise     = noise;
    core_release  = next_clear_time(longint'(MIN_RESET_NS * 1000.0) + timing_random.below(3000), 1, 0);
    apb_release   = next_clear_time(longint'(MIN_RESET_NS * 1000.0) + timing_random.below(3000), 0, 1);
    fork
      begin
        #((core_release - now_ps()) / 1000.0);
        ingress_noise = 0;
        ready_noise   = 0;
        s_pil_tvalid  = 1'b0;
        core_rst_n    = 1'b1;
      end
      begin
        #((apb_release - now_ps()) / 1000.0);
        apb_noise   = 0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_presetn = 1'b1;
      end
    join
    wait_out_of_reset();
    access(0, ID_ADDRESS);
    read_config();
  endtask

  // One reset pulse of either domain or both, falling within window_ps
  // and clear of the edges of the clocks that sample it. With noise, the
  // inputs of a domain are random while its logic is in reset.
  task automatic reset_pulse(input bit core, input bit apb, input real length_ns,
                             input int window_ps = 3000, input bit noise = 0);
    longint start;
    longint fall;
    longint rise;
    int     tries;
    start = now_ps();
    tries = 0;
    do begin
      fall = start + 300 + timing_random.below(window_ps > 300 ? window_ps - 300 : 1);
      rise = fall + longint'(length_ns * 1000.0);
      tries++;
    end while (tries < 2000 && !(clear_of_edges(fall, core, apb) && clear_of_edges(rise, core, apb)));

    #((fall - now_ps()) / 1000.0);
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_presetn = 1'b0;

    if (noise) begin
      fork
        if (core) begin
          wait (core_in_reset);
          if (core_rst_n === 1'b0) begin
            ingress_noise = 1;
            ready_noise   = 1;
          end
        end
        if (apb) begin
          wait (apb_in_reset);
          if (apb_presetn === 1'b0)
            apb_noise = 1;
        end
      join_none
    end

    #((rise - now_ps()) / 1000.0);
    if (core) begin
      ingress_noise = 0;
      ready_noise   = 0;
      s_pil_tvalid  = 1'b0;
      core_rst_n    = 1'b1;
    end
    if (apb) begin
      apb_noise   = 0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_presetn = 1'b1;
    end
  endtask

  // An access that starts in the cycle in which the resets rise
  task automatic first_access(input logic [11:0] address);
    apb_result_t result;
    if (!clear_of_edges(now_ps(), 0, 1))
      #1.0;
    apb_access(0, address, 0, 1, result);
    judge(address, 0, 0, result);
  endtask

  // A core register read with a reset falling in a chosen APB cycle of it
  task automatic crossing_reset(input int cycle, input bit core, input bit apb, input bit noise);
    apb_result_t result;
    logic [11:0] address;
    address = (cycle % 2 == 1) ? PILLAR_ADDRESS : STATUS_ADDRESS;
    @(posedge apb_pclk);
    fork
      apb_access(0, address, 0, 0, result);
      begin
        repeat (cycle) @(posedge apb_pclk);
        reset_pulse(core, apb, MIN_RESET_NS, 9400, noise);
      end
    join
    if (result.dropped && !apb)
      fail($sformatf("read of %h dropped without an APB reset", address));
    if (!result.dropped)
      judge(address, 0, 0, result);
    first_access(address == PILLAR_ADDRESS ? STATUS_ADDRESS : PILLAR_ADDRESS);
  endtask

  // ----------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------

  function automatic void queue_stimulus();
    foreach (stimulus.beats[n])
      ingress_queue.push_back(stimulus.beats[n]);
    stimulus.clear();
  endfunction

  // Background tiles come from their own source, so that the order in
  // which a simulator runs processes cannot change the stimulus
  task automatic run_traffic();
    while (traffic_on) begin
      if (ingress_queue.size() < 200) begin
        traffic.tile_mixed();
        foreach (traffic.beats[n])
          ingress_queue.push_back(traffic.beats[n]);
        traffic.clear();
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      run_traffic();
    join_none
  endtask

  function automatic void set_backpressure(int bev_percent, int idx_percent);
    bev_ready_percent = bev_percent;
    idx_ready_percent = idx_percent;
    bev_slow_from     = 0;
  endfunction

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while (ingress_queue.size() != 0 || ingress_loaded || !model.idle()) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("traffic did not drain: %0d beats queued, %0d BEV and %0d index beats unsent",
                       ingress_queue.size(), model.bev_expected.size(), model.idx_expected.size()));
        return;
      end
    end
  endtask

  function automatic logic [7:0] other_bank_cell(int bank);
    return word_cell(stimulus_random.below(WORDS), (bank + stimulus_random.range(1, 3)) % BANKS);
  endfunction

  // Nothing left over, the ingress idle and ready, registers as modelled
  task automatic finish_checks();
    traffic_on = 0;
    bev_hold   = 0;
    idx_hold   = 0;
    set_backpressure(100, 100);
    repeat (2) @(posedge core_clk);
    wait_idle(40000);
    repeat (200) @(posedge core_clk);
    if (s_pil_tready !== 1'b1)
      fail("s_pil_tready low with the block idle");
    access(0, STATUS_ADDRESS);
    access(0, TILE_ADDRESS);
    access(0, PILLAR_ADDRESS);
    access(0, COLLISION_ADDRESS);
    access(0, SCRATCH_ADDRESS);
    access(0, CORE_STATE_ADDRESS);
    if (mesh_checked < 1000)
      fail($sformatf("mesh bus checked at only %0d edges", mesh_checked));
    $display("psd_tb: %0d pillars sent, %0d tiles and %0d index beats checked, %0d mesh edges",
             pillars_checked, tiles_checked, idx_beats_sent, mesh_checked);
  endtask

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    int excess_one;
    int excess_two;
    power_on(0);

    // Every cell once, then random cells
    stimulus.tag = 1;
    repeat (8) stimulus.tile_permutation();
    stimulus.tag = 2;
    repeat (8) stimulus.tile_random(CELLS);
    stimulus.tag = 0;
    queue_stimulus();
    wait_idle(20000);

    excess_one = trackers[1].excess(merge_lanes);
    excess_two = trackers[2].excess(merge_lanes);
    $display("workload phase 1: %0d pillars, %0d collisions, %0d cycles, excess %0d",
             trackers[1].pillars, trackers[1].collisions, trackers[1].span(), excess_one);
    $display("workload phase 2: %0d pillars, %0d collisions, %0d cycles, excess %0d",
             trackers[2].pillars, trackers[2].collisions, trackers[2].span(), excess_two);
    if (trackers[1].pillars != 8 * CELLS || trackers[2].pillars != 8 * CELLS)
      fail("workload phases did not send all their pillars");
    $display("FIGURE ingress_excess_cycles %0d", excess_one > excess_two ? excess_one : excess_two);
    $display("FIGURE workload_start_ns %0d", int'(trackers[1].first_ns));
    $display("FIGURE workload_end_ns %0d", int'(trackers[2].last_ns));
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: collide
  // ----------------------------------------------------------------------

  task automatic test_collide();
    logic [7:0] cell_address;
    logic [7:0] cells [4][4];
    int         base;
    power_on(0);

    // One cell of a bank again after distance-1 pillars in other banks
    for (int distance = 1; distance <= 5; distance++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        cell_address = stimulus.bank_cell(bank);
        for (int round = 0; round < 5; round++) begin
          stimulus.add_pillar(cell_address, 0);
          for (int filler = 1; filler < distance; filler++)
            stimulus.add_pillar(other_bank_cell(bank), 0);
        end
        stimulus.add_pillar(cell_address, 1);
      end
    end
    queue_stimulus();

    // Several cells of one bank in turn, then of all banks in turn
    for (int count = 1; count <= 4; count++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        base = stimulus_random.below(WORDS);
        for (int n = 0; n < count; n++)
          cells[bank][n] = word_cell((base + 7 * n) % WORDS, bank);
      end
      for (int bank = 0; bank < BANKS; bank++)
        for (int round = 0; round < 6; round++)
          for (int n = 0; n < count; n++)
            stimulus.add_pillar(cells[bank][n], round == 5 && n == count - 1);
      for (int round = 0; round < 6; round++)
        for (int n = 0; n < count; n++)
          for (int bank = 0; bank < BANKS; bank++)
            stimulus.add_pillar(cells[bank][n], round == 5 && n == count - 1 && bank == BANKS - 1);
      for (int round = 0; round < 6; round++)
        for (int n = 0; n < count; n++)
          for (int bank = 0; bank < 2; bank++)
            stimulus.add_pillar(cells[bank * 2 + count % 2][n], round == 5 && n == count - 1 && bank == 1);
    end
    queue_stimulus();

    // Collisions in the last beats of a tile on the first words pooled
    for (int word = 0; word < 3; word++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        repeat (stimulus_random.range(0, 12))
          stimulus.add_pillar(stimulus.any_cell(), 0);
        cell_address = word_cell(word, bank);
        repeat (word + 1)
          stimulus.add_pillar(cell_address, 0);
        stimulus.add_pillar(cell_address, 1);
      end
    end
    queue_stimulus();

    // Dense random patterns, with and without bubbles
    stimulus.gap_percent = 30;
    stimulus.gap_max     = 3;
    repeat (10)
      stimulus.tile_dense(stimulus_random.range(16, 96), stimulus_random.range(1, 6), stimulus_random.range(1, 15));
    stimulus.gap_percent = 0;
    repeat (6)
      stimulus.tile_dense(stimulus_random.range(32, 160), stimulus_random.range(2, 8), 15);
    queue_stimulus();

    wait_idle(40000);
    if (model.collision_count < 400)
      fail($sformatf("only %0d collisions sent", model.collision_count));
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: pool_overlap
  // ----------------------------------------------------------------------

  task automatic test_pool_overlap();
    logic [7:0] cells [4];
    int         length;
    power_on(0);
    for (int batch = 0; batch < 2; batch++) begin
      if (batch == 1)
        set_backpressure(60, 100);
      for (int tile = 0; tile < 12; tile++) begin
        for (int bank = 0; bank < BANKS; bank++)
          cells[bank] = stimulus.bank_cell(bank);

        // Collisions in every bank in the first cycles of the tile
        case (tile % 3)
          0: for (int bank = 0; bank < BANKS; bank++) begin
               stimulus.add_pillar(cells[bank], 0);
               stimulus.add_pillar(cells[bank], 0);
             end
          1: for (int round = 0; round < 2; round++)
               for (int bank = 0; bank < BANKS; bank++)
                 stimulus.add_pillar(cells[bank], 0);
          default: for (int bank = 0; bank < BANKS; bank++)
                     repeat (3) stimulus.add_pillar(cells[bank], 0);
        endcase
        length = (tile % 4 == 3) ? CELLS : stimulus_random.range(4, 120);
        for (int n = 0; n < length; n++)
          stimulus.add_pillar(stimulus.any_cell(), n == length - 1);
      end
      queue_stimulus();
      wait_idle(40000);
    end
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: backpressure
  // ----------------------------------------------------------------------

  task automatic test_backpressure();
    logic [7:0] late [$];
    logic [7:0] spare [$];
    int         no_entry;
    int         sent;
    int         cycles;
    power_on(0);

    // Random backpressure on both streams
    set_backpressure(50, 50);
    repeat (12) stimulus.tile_mixed();
    queue_stimulus();
    wait_idle(60000);

    // Occupied cells in words 61 to 63 while beats 58 to 63 wait
    set_backpressure(12, 80);
    bev_slow_from = 58;
    for (int tile = 0; tile < 10; tile++) begin
      late.delete();
      for (int word = 61; word < WORDS; word++)
        for (int bank = 0; bank < BANKS; bank++)
          if (tile % 3 != 2 || stimulus_random.chance(50))
            late.push_back(word_cell(word, bank));
      stimulus.shuffle(late);
      foreach (late[n])
        stimulus.add_pillar(late[n], 0);
      repeat (stimulus_random.range(0, 24))
        stimulus.add_pillar(stimulus.any_cell(), 0);
      stimulus.add_pillar(late[0], 1);
    end
    queue_stimulus();
    wait_idle(60000);

    // Index stream held until the store is full; tvalid must not wait
    // for tready
    set_backpressure(100, 100);
    peak_idx_unsent = 0;
    idx_offered     = 0;
    idx_hold        = 1500;
    idx_streak      = 0;
    idx_streak_open = 1;
    repeat (4) stimulus.tile_permutation();
    queue_stimulus();
    wait_idle(20000);
    if (peak_idx_unsent < LIST_STORE)
      fail($sformatf("index store held at most %0d entries", peak_idx_unsent));
    if (!idx_offered)
      fail("m_idx_tvalid never rose while m_idx_tready was low");
    if (idx_streak < LIST_STORE)
      fail($sformatf("only %0d index beats left back to back after the hold", idx_streak));

    // Beats that need no index entry pass a full store. The ingress is fed
    // one place per stall up to the 256th pillar of the third tile, so the
    // store is full when the void beats and the pillars past it arrive.
    sent     = idx_beats_sent;
    idx_feed = 1;
    repeat (2) stimulus.tile_permutation();
    stimulus.listed_on_few_cells(spare);
    stimulus.tag = 4;
    stimulus.add_void(0);
    stimulus.add_pillar(spare[0], 0);
    stimulus.tag = 5;
    no_entry     = 0;
    for (int n = 1; n < spare.size(); n++) begin
      if (n % 48 == 0) begin
        stimulus.add_void(0);
        no_entry++;
      end
      stimulus.add_pillar(spare[n], 0);
      no_entry++;
    end
    stimulus.tag = 0;
    stimulus.add_void(1);
    queue_stimulus();
    cycles = 0;
    while (trackers[5].beats < no_entry && cycles < 8000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (idx_beats_sent == sent)
      fail("the index store never filled");
    if (trackers[5].beats < no_entry)
      fail($sformatf("%0d of %0d beats that need no index entry were taken while the store was full",
                     trackers[5].beats, no_entry));
    else if (trackers[5].span() != no_entry)
      fail($sformatf("%0d beats that need no index entry took %0d cycles while the store was full",
                     no_entry, trackers[5].span()));
    idx_streak      = 0;
    idx_streak_open = 1;
    idx_feed        = 0;
    wait_idle(20000);
    if (idx_streak < LIST_STORE)
      fail($sformatf("only %0d index beats left back to back from a full store", idx_streak));

    // BEV stream held until both tile buffers are full
    peak_bev_unsent = 0;
    bev_offered     = 0;
    bev_hold        = 900;
    repeat (4) stimulus.tile_permutation();
    queue_stimulus();
    wait_idle(20000);
    if (peak_bev_unsent < 2 * WORDS)
      fail($sformatf("at most %0d BEV beats were waiting", peak_bev_unsent));
    if (!bev_offered)
      fail("m_bev_tvalid never rose while m_bev_tready was low");

    // Lopsided backpressure and ingress bubbles
    set_backpressure(10, 90);
    repeat (5) stimulus.tile_mixed();
    queue_stimulus();
    wait_idle(60000);
    set_backpressure(90, 10);
    stimulus.gap_percent = 20;
    stimulus.gap_max     = 4;
    repeat (5) stimulus.tile_mixed();
    stimulus.gap_percent = 0;
    queue_stimulus();
    wait_idle(60000);
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: tiles
  // ----------------------------------------------------------------------

  task automatic test_tiles();
    int excess;
    power_on(0);

    // Empty tiles, lone and between others
    repeat (3) stimulus.add_void(1);
    stimulus.tile_permutation();
    stimulus.add_void(1);
    stimulus.tile_random(1);
    stimulus.add_void(1);
    stimulus.add_void(1);
    queue_stimulus();

    // Void beats inside tiles and at their ends
    stimulus.add_pillar(stimulus.any_cell(), 0);
    stimulus.add_void(0);
    stimulus.add_pillar(stimulus.any_cell(), 1);
    for (int n = 0; n < 3; n++)
      stimulus.add_pillar(stimulus.any_cell(), 0);
    stimulus.add_void(1);
    stimulus.add_void(0);
    stimulus.add_void(0);
    stimulus.add_pillar(stimulus.any_cell(), 1);
    repeat (4) stimulus.tile_void_end(stimulus_random.range(1, 80), 30);
    queue_stimulus();
    wait_idle(20000);
    access(0, STATUS_ADDRESS);

    // Overflowing tiles
    stimulus.tile_random(300);
    stimulus.tile_random(257);
    stimulus.tile_distinct(CELLS);
    stimulus.add_void(1);
    stimulus.tile_permutation();
    stimulus.tile_random(600);

    // Void beats without TLAST inside overflowing tiles, after listed
    // counts that set each bit of the count at least once
    for (int tile = 0; tile < 2; tile++) begin
      for (int n = 0; n < 290; n++) begin
        if (n inside {1, 6, 13, 24, 57, 100, 130, 255, 256, 280})
          stimulus.add_void(0);
        stimulus.add_pillar(stimulus.any_cell(), tile == 0 && n == 289);
      end
      if (tile == 1)
        stimulus.add_void(1);
    end
    queue_stimulus();
    wait_idle(20000);
    if (!model.list_overflow)
      fail("overflowing tiles left list_overflow clear in the model");

    // Sticky bit, cleared by a one in bit 0 only
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'h0000_0000);
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'hffff_fffe);
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'h0000_0001);
    access(0, STATUS_ADDRESS);
    stimulus.tile_random(258);
    queue_stimulus();
    wait_idle(20000);
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'hffff_ffff);
    access(0, STATUS_ADDRESS);

    // Alternating long and short tiles. Each pair may wait while the long
    // tile pools, about 64 cycles less the short tile; 32 cycles a pair is
    // far below the 192 that a blocked index store costs.
    stimulus.tag = 3;
    for (int pair = 0; pair < 8; pair++) begin
      stimulus.tile_permutation();
      stimulus.tile_distinct(64);
    end
    stimulus.tag = 0;
    queue_stimulus();
    wait_idle(20000);
    excess = trackers[3].excess(merge_lanes);
    $display("alternating tiles: %0d pillars, %0d cycles, excess %0d", trackers[3].pillars,
             trackers[3].span(), excess);
    if (excess > 32 * 8)
      fail($sformatf("alternating long and short tiles lost %0d cycles", excess));

    repeat (6) stimulus.tile_mixed();
    queue_stimulus();
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: regs
  // ----------------------------------------------------------------------

  task automatic test_regs();
    logic [11:0] unmapped [$];
    logic [7:0]  spare [$];
    apb_result_t result;
    power_on(0);

    // Reset values
    for (int word = 0; word < 8; word++)
      access(0, 12'(4 * word));

    // SCRATCH
    access(1, SCRATCH_ADDRESS, 32'hffff_ffff);
    access(0, SCRATCH_ADDRESS);
    access(1, SCRATCH_ADDRESS, 32'ha5a5_5a5a);
    access(0, SCRATCH_ADDRESS);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      access(1, SCRATCH_ADDRESS, 32'h1 << bit_index);
      access(0, SCRATCH_ADDRESS);
    end
    access(1, SCRATCH_ADDRESS, 32'h0);
    access(0, SCRATCH_ADDRESS);

    // Byte offset bits are ignored
    access(1, 12'h00b, 32'h1234_5678);
    access(0, 12'h009);
    access(0, 12'h001);
    access(0, 12'h006);
    access(0, 12'h00f);
    access(0, 12'h013);
    access(0, 12'h01e);

    // Writes to read-only registers change nothing
    for (int word = 0; word < 8; word++) begin
      if (word == 2 || word == 4)
        continue;
      access(1, 12'(4 * word), stimulus_random.next());
      access(0, 12'(4 * word));
    end
    access(0, SCRATCH_ADDRESS);

    // Unmapped offsets, including aliases in the upper address bits
    unmapped = '{12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h03c, 12'h040, 12'h080,
                 12'h100, 12'h108, 12'h200, 12'h210, 12'h400, 12'h418, 12'h800, 12'h808,
                 12'h81c, 12'hffc, 12'hff8, 12'h7ff};
    repeat (8)
      unmapped.push_back(12'(stimulus_random.range(32, 4095)));
    foreach (unmapped[n]) begin
      access(0, unmapped[n]);
      access(1, unmapped[n], stimulus_random.next());
    end
    access(0, SCRATCH_ADDRESS);

    // Counters read while they count
    set_backpressure(80, 80);
    repeat (12) stimulus.tile_mixed();
    queue_stimulus();
    while (ingress_queue.size() > 0 || !model.idle()) begin
      access(0, PILLAR_ADDRESS);
      access(0, COLLISION_ADDRESS);
      access(0, TILE_ADDRESS);
      access(0, STATUS_ADDRESS);
    end
    set_backpressure(100, 100);
    wait_idle(20000);
    for (int word = 4; word < 8; word++)
      access(0, 12'(4 * word));

    // Core accesses back to back while the counters count
    stimulus.tile_random(200);
    queue_stimulus();
    for (int n = 0; n < 12; n++) begin
      apb_access(0, STATUS_ADDRESS + 12'(4 * (n % 4)), 0, 1, result);
      judge(STATUS_ADDRESS + 12'(4 * (n % 4)), 0, 0, result);
    end
    wait_idle(20000);

    // Counters while a pillar waits for its tile buffer
    bev_hold = 1200;
    repeat (3) stimulus.tile_distinct(CELLS);
    queue_stimulus();
    repeat (900) @(posedge core_clk);
    access(0, PILLAR_ADDRESS);
    access(0, COLLISION_ADDRESS);
    access(0, TILE_ADDRESS);
    wait_idle(20000);

    // Sticky bit
    stimulus.tile_random(280);
    queue_stimulus();
    wait_idle(20000);
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'h0);
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'h1);
    access(0, STATUS_ADDRESS);

    // Clears that meet overflowing pillars
    repeat (4) stimulus.tile_random(stimulus_random.range(257, 320));
    queue_stimulus();
    while (ingress_queue.size() > 0) begin
      access(1, STATUS_ADDRESS, 32'h1);
      access(0, STATUS_ADDRESS);
    end
    wait_idle(20000);
    access(0, STATUS_ADDRESS);
    access(1, STATUS_ADDRESS, 32'h1);
    access(0, STATUS_ADDRESS);

    // Clears inside a run of overflowing pillars, one at every core edge.
    // A clear that beat an overflow of its own core cycle would look at the
    // ports exactly like a correct clear taken one edge later, which the
    // access timing allows, because nothing of the snapshot edge of a write
    // is visible. The clear is therefore made to meet overflows for certain,
    // and only the overflows after it are checked.
    for (int round = 0; round < 3; round++) begin
      trackers[4].clear();
      stimulus.listed_on_few_cells(spare);
      stimulus.tag = 4;
      foreach (spare[n])
        stimulus.add_pillar(spare[n], 0);
      stimulus.tag = 0;
      stimulus.add_void(1);
      queue_stimulus();
      while (trackers[4].beats == 0)
        @(posedge core_clk);
      access(1, STATUS_ADDRESS, 32'h1);
      if (trackers[4].beats >= spare.size())
        fail("the overflowing pillars ended before the clear completed");
      wait_idle(20000);
      if (trackers[4].span() != spare.size())
        fail($sformatf("%0d overflowing pillars on free cells took %0d cycles", spare.size(),
                       trackers[4].span()));
      access(0, STATUS_ADDRESS);
    end

    // Core registers while the core is in reset
    access(1, SCRATCH_ADDRESS, 32'hc0de_0001);
    @(posedge core_clk);
    #((next_clear_time(now_ps() + 200, 1, 0) - now_ps()) / 1000.0);
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_pclk);
    for (int word = 0; word < 8; word++)
      access(0, 12'(4 * word));
    access(1, STATUS_ADDRESS, 32'h1);
    access(1, SCRATCH_ADDRESS, 32'hc0de_0002);
    access(0, SCRATCH_ADDRESS);
    @(posedge core_clk);
    #((next_clear_time(now_ps() + 200, 1, 0) - now_ps()) / 1000.0);
    core_rst_n = 1'b1;
    repeat (5) @(posedge apb_pclk);
    for (int word = 0; word < 8; word++)
      access(0, 12'(4 * word));

    // A read that waits when the core enters reset
    for (int cycle = 0; cycle < 4; cycle++) begin
      stimulus.tile_random(40);
      queue_stimulus();
      @(posedge apb_pclk);
      fork
        begin
          apb_access(0, PILLAR_ADDRESS, 0, 0, result);
          judge(PILLAR_ADDRESS, 0, 0, result);
        end
        begin
          repeat (cycle + 1) @(posedge apb_pclk);
          reset_pulse(1, 0, 100.0, 9400);
        end
      join
      repeat (5) @(posedge apb_pclk);
      access(0, PILLAR_ADDRESS);
    end
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: mesh
  // ----------------------------------------------------------------------

  task automatic test_mesh();
    power_on(0);
    set_backpressure(80, 80);
    start_traffic();
    for (int n = 0; n < 9; n++) begin
      repeat (stimulus_random.range(150, 600)) @(posedge mesh_clk);
      case (n % 3)
        0: reset_pulse(1, 0, MIN_RESET_NS);
        1: reset_pulse(0, 1, MIN_RESET_NS);
        default: reset_pulse(1, 1, MIN_RESET_NS);
      endcase
    end

    // Overlapping resets of the two domains
    fork
      reset_pulse(1, 0, 60.0, 2000);
      begin
        #20.0;
        reset_pulse(0, 1, MIN_RESET_NS, 2000);
      end
    join
    repeat (300) @(posedge mesh_clk);
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: reset_core
  // ----------------------------------------------------------------------

  task automatic test_reset_core();
    int pulses;
    power_on(0);
    access(1, SCRATCH_ADDRESS, 32'h5a5a_0001);
    set_backpressure(70, 70);
    start_traffic();
    pulses = 0;

    // Core reset alone at random points of the traffic
    for (int n = 0; n < 6; n++) begin
      repeat (stimulus_random.range(150, 900)) @(posedge core_clk);
      reset_pulse(1, 0, MIN_RESET_NS, 3000, n % 2 == 1);
      pulses++;
      first_access(n % 2 == 1 ? PILLAR_ADDRESS : SCRATCH_ADDRESS);
      access(0, SCRATCH_ADDRESS);
    end

    // With the index store full, then with both tile buffers full
    idx_hold = 1200;
    repeat (1100) @(posedge core_clk);
    reset_pulse(1, 0, MIN_RESET_NS);
    pulses++;
    idx_hold = 0;
    bev_hold = 900;
    repeat (800) @(posedge core_clk);
    reset_pulse(1, 0, MIN_RESET_NS);
    pulses++;
    bev_hold = 0;

    // In each APB cycle of a register crossing
    for (int cycle = 0; cycle <= 8; cycle++) begin
      crossing_reset(cycle, 1, 0, cycle % 2 == 1);
      pulses++;
    end

    repeat (300) @(posedge core_clk);
    if (first_transfers < pulses)
      fail($sformatf("%0d of %0d core resets had a beat taken at the first edge", first_transfers, pulses));
    access(0, SCRATCH_ADDRESS);
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: reset_apb
  // ----------------------------------------------------------------------

  task automatic test_reset_apb();
    logic [11:0] after [3];
    power_on(0);
    set_backpressure(80, 80);
    start_traffic();
    after = '{ID_ADDRESS, SCRATCH_ADDRESS, PILLAR_ADDRESS};

    // APB reset alone, with an access in the first cycle after it
    for (int n = 0; n < 6; n++) begin
      access(1, SCRATCH_ADDRESS, stimulus_random.next());
      repeat (stimulus_random.range(2, 20)) @(posedge apb_pclk);
      reset_pulse(0, 1, MIN_RESET_NS, 9400, n % 2 == 1);
      first_access(after[n % 3]);
      access(0, SCRATCH_ADDRESS);
      access(0, PILLAR_ADDRESS);
    end

    // An access held through the reset never completes in it
    fork
      reset_pulse(0, 1, 70.0, 2000);
      begin
        wait (apb_in_reset);
        @(negedge apb_pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = ID_ADDRESS;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        wait (apb_presetn === 1'b1);
      end
    join
    first_access(ID_ADDRESS);

    // In each APB cycle of a register crossing; the next read must not
    // take a stale snapshot
    for (int cycle = 0; cycle <= 8; cycle++)
      crossing_reset(cycle, 0, 1, cycle % 2 == 1);

    access(0, SCRATCH_ADDRESS);
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: reset_both
  // ----------------------------------------------------------------------

  task automatic test_reset_both();
    logic [11:0] after [3];
    int          pulses;
    power_on(0);
    set_backpressure(75, 75);
    start_traffic();
    after  = '{SCRATCH_ADDRESS, ID_ADDRESS, TILE_ADDRESS};
    pulses = 0;

    // Together, at minimum length
    for (int n = 0; n < 6; n++) begin
      access(1, SCRATCH_ADDRESS, stimulus_random.next());
      repeat (stimulus_random.range(20, 400)) @(posedge core_clk);
      reset_pulse(1, 1, MIN_RESET_NS, 9400, n % 2 == 1);
      pulses++;
      first_access(after[n % 3]);
      access(0, CORE_STATE_ADDRESS);
    end

    // Overlapping in both orders
    fork
      reset_pulse(1, 0, MIN_RESET_NS, 2000);
      begin
        #15.0;
        reset_pulse(0, 1, MIN_RESET_NS, 2000);
      end
    join
    pulses++;
    first_access(SCRATCH_ADDRESS);
    fork
      reset_pulse(0, 1, 55.0, 2000);
      begin
        #12.0;
        reset_pulse(1, 0, MIN_RESET_NS, 2000);
      end
    join
    pulses++;
    first_access(PILLAR_ADDRESS);

    // In each APB cycle of a register crossing
    for (int cycle = 0; cycle <= 8; cycle += 2) begin
      crossing_reset(cycle, 1, 1, 1);
      pulses++;
    end

    repeat (300) @(posedge core_clk);
    if (first_transfers < pulses)
      fail($sformatf("%0d of %0d core resets had a beat taken at the first edge", first_transfers, pulses));

    // Test mode, in which the resets bypass the synchronizers
    traffic_on = 0;
    wait_idle(40000);
    #((next_clear_time(now_ps() + 2000, 1, 1) - now_ps()) / 1000.0);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #(MIN_RESET_NS);
    test_mode = 1'b1;
    #((next_clear_time(now_ps() + 100, 1, 1) - now_ps()) / 1000.0);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    access(0, ID_ADDRESS);
    access(1, SCRATCH_ADDRESS, 32'h7e57_0001);
    access(0, SCRATCH_ADDRESS);
    repeat (3) stimulus.tile_mixed();
    queue_stimulus();
    wait_idle(20000);
    access(0, PILLAR_ADDRESS);
    start_traffic();
    repeat (200) @(posedge core_clk);
    reset_pulse(1, 0, MIN_RESET_NS);
    repeat (200) @(posedge core_clk);
    reset_pulse(0, 1, MIN_RESET_NS);
    first_access(SCRATCH_ADDRESS);
    traffic_on = 0;
    wait_idle(40000);

    // Back to functional mode through a reset
    #((next_clear_time(now_ps() + 2000, 1, 1) - now_ps()) / 1000.0);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #(MIN_RESET_NS);
    test_mode = 1'b0;
    #((next_clear_time(now_ps() + 3000, 1, 1) - now_ps()) / 1000.0);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    wait_out_of_reset();
    stimulus.tile_mixed();
    queue_stimulus();
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: reset_random
  // ----------------------------------------------------------------------

  task automatic test_reset_random();
    int  kind;
    real length;
    bit  noise;
    power_on(1);
    start_traffic();
    for (int n = 0; n < 16; n++) begin
      set_backpressure(stimulus_random.range(20, 100), stimulus_random.range(20, 100));
      repeat (stimulus_random.range(50, 600)) @(posedge core_clk);
      kind   = stimulus_random.below(5);
      length = stimulus_random.chance(50) ? MIN_RESET_NS : MIN_RESET_NS + stimulus_random.below(16);
      noise  = stimulus_random.chance(50);
      case (kind)
        0: begin
             reset_pulse(1, 0, length, 3000, noise);
             first_access(PILLAR_ADDRESS);
           end
        1: begin
             reset_pulse(0, 1, length, 9400, noise);
             first_access(SCRATCH_ADDRESS);
           end
        2: begin
             reset_pulse(1, 1, length, 9400, noise);
             first_access(ID_ADDRESS);
           end
        3: fork
             reset_pulse(1, 0, length, 3000, noise);
             begin
               #(stimulus_random.range(1, 30));
               reset_pulse(0, 1, length, 3000, noise);
             end
           join
        default: crossing_reset(n % 9, stimulus_random.chance(50), 1, noise);
      endcase
      access(0, SCRATCH_ADDRESS);
    end
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Test: counters
  // ----------------------------------------------------------------------

  // Full tiles on one cell of each bank, so that 252 of every 256 pillars
  // collide and the ingress stays within its throughput bound
  task automatic send_collisions(int unsigned count);
    int unsigned planned;
    int unsigned length;
    int          excess;
    planned = 0;
    trackers[1].clear();
    stimulus.tag = 1;
    while (planned < count) begin
      length = count - planned;
      if (length > CELLS - BANKS)
        length = CELLS - BANKS;
      stimulus.tile_rotating(length + BANKS);
      queue_stimulus();
      planned += length;
      while (ingress_queue.size() > 2 * CELLS)
        @(posedge core_clk);
    end
    stimulus.tag = 0;
    wait_idle(20000);

    excess = trackers[1].excess(merge_lanes);
    $display("counters: %0d pillars, %0d collisions, %0d cycles, excess %0d", trackers[1].pillars,
             trackers[1].collisions, trackers[1].span(), excess);
    if (trackers[1].collisions != count)
      fail($sformatf("%0d collisions sent, %0d planned", trackers[1].collisions, count));
    if (excess > 0)
      fail($sformatf("%0d collisions took %0d cycles more than their bound", count, excess));
  endtask

  // Exact counts, read with the ingress empty
  task automatic check_counts(int unsigned collisions);
    apb_result_t result;
    repeat (8) @(posedge core_clk);
    apb_access(0, COLLISION_ADDRESS, 0, 0, result);
    judge(COLLISION_ADDRESS, 0, 0, result);
    if (result.data !== collisions)
      fail($sformatf("COLLISION_COUNT reads %h, expected %h", result.data, collisions));
    apb_access(0, PILLAR_ADDRESS, 0, 0, result);
    judge(PILLAR_ADDRESS, 0, 0, result);
    if (result.data !== model.pillar_count)
      fail($sformatf("PILLAR_COUNT reads %h, expected %h", result.data, model.pillar_count));
  endtask

  task automatic test_counters();
    power_on(0);
    watchdog_ns = watchdog_ns * 12.0;

    // Low half full, then its carry from a lone event
    send_collisions(32'h0000_ffff);
    check_counts(32'h0000_ffff);
    send_collisions(1);
    check_counts(32'h0001_0000);

    // Carries at one collision a cycle, then a lone one into bit 19
    send_collisions(32'h0007_ffff - 32'h0001_0000);
    check_counts(32'h0007_ffff);
    send_collisions(1);
    check_counts(32'h0008_0000);
    finish_checks();
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin : main
    real period_ns;
    int  seed;

    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps   = core_period_ps / 2;
    core_low_ps    = core_period_ps - core_high_ps;
    if (core_period_ps > 943)
      watchdog_ns = watchdog_ns * core_period_ps / 943.0;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    model           = new();
    stimulus_random = new(seed);
    ready_random    = new(seed + 101);
    mesh_random     = new(seed + 202);
    timing_random   = new(seed + 303);
    apb_random      = new(seed + 404);
    traffic_random  = new(seed + 505);
    stimulus        = new(stimulus_random);
    traffic         = new(traffic_random);
    foreach (trackers[n])
      trackers[n] = new();
    $display("psd_tb: test %s, seed %0d, core_clk period %0d ps", test_name, seed, core_period_ps);

    case (test_name)
      "workload":     test_workload();
      "collide":      test_collide();
      "pool_overlap": test_pool_overlap();
      "backpressure": test_backpressure();
      "tiles":        test_tiles();
      "regs":         test_regs();
      "mesh":         test_mesh();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "reset_random": test_reset_random();
      "counters":     test_counters();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
