// ----------------------------------------------------------------------
// psd_crossing_tb.sv    Register crossing held across resets
// ----------------------------------------------------------------------

module psd_crossing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int APB_PERIOD_PS   = 10000;
  localparam int MIN_RESET_PS    = 40000;
  localparam int MIN_HAZARD_EDGES = 50;

  int core_period_ps = 943;
  int accesses       = 3000;
  int seed           = 1;
  int errors         = 0;

  // --------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------

  logic core_clk    = 1'b0;
  logic apb_clk     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;
  logic running     = 1'b1;

  // The core clock starts at a phase that drifts against the APB clock
  initial begin
    #(APB_PERIOD_PS / 3);
    while (running) begin
      #(core_period_ps - core_period_ps / 2) core_clk = 1'b1;
      #(core_period_ps / 2) core_clk = 1'b0;
    end
  end

  initial begin
    while (running) begin
      #(APB_PERIOD_PS / 2) apb_clk = 1'b1;
      #(APB_PERIOD_PS / 2) apb_clk = 1'b0;
    end
  end

  logic core_reset_n;
  logic apb_reset_n;

  psd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  psd_reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_reset_n)
  );

  // --------------------------------------------------------------------
  // Register file and crossing
  // --------------------------------------------------------------------

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        request;
  logic [1:0]  request_offset;
  logic        request_clear;
  logic        acknowledge;
  logic [31:0] snapshot;
  logic        core_in_reset;

  logic pillar_event    = 1'b0;
  logic collision_event = 1'b0;
  logic overflow_event  = 1'b0;
  logic tile_event      = 1'b0;

  psd_regs u_regs (
    .clk            (apb_clk),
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
    .apb_clk         (apb_clk),
    .scan_en         (1'b0),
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

  // Events in most core cycles, so that every counter moves
  always @(posedge core_clk) begin
    pillar_event    <= #1 ($urandom_range(3) != 0);
    collision_event <= #1 ($urandom_range(3) == 0);
    overflow_event  <= #1 ($urandom_range(15) == 0);
    tile_event      <= #1 ($urandom_range(7) == 0);
  end

  // --------------------------------------------------------------------
  // Holds
  // --------------------------------------------------------------------

  // Registers settle after the rising edge, so each domain compares at its
  // falling edges. A reset seen at one falling edge is the reset that the
  // next rising edge samples.
  logic [31:0] snapshot_before;
  logic        core_reset_before = 1'b0;
  int          core_hazard_edges = 0;

  always @(negedge core_clk) begin
    if (core_reset_before && snapshot !== snapshot_before) begin
      errors++;
      $error("snapshot changed from %h to %h at a core edge in reset", snapshot_before, snapshot);
    end
    if (core_reset_before && request)
      core_hazard_edges++;
    snapshot_before   = snapshot;
    core_reset_before = !core_reset_n;
  end

  logic [1:0] offset_before;
  logic       clear_before;
  logic       apb_reset_before = 1'b0;
  int         apb_hazard_edges = 0;

  always @(negedge apb_clk) begin
    if (apb_reset_before && (request_offset !== offset_before || request_clear !== clear_before)) begin
      errors++;
      $error("request offset and clear changed from %0d/%b to %0d/%b at an APB edge in reset",
             offset_before, clear_before, request_offset, request_clear);
    end
    if (apb_reset_before && apb_psel && apb_paddr[3:2] != offset_before)
      apb_hazard_edges++;
    offset_before    = request_offset;
    clear_before     = request_clear;
    apb_reset_before = !apb_reset_n;
  end

  // --------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------

  int completed = 0;
  int failed    = 0;

  task automatic drive_random();
    apb_paddr  = 12'h010 + 12'($urandom_range(3) * 4);
    apb_pwrite = ($urandom_range(3) == 0);
    apb_pwdata = $urandom;
  endtask

  // Setup and access phases change just after the rising edge. A transfer
  // cut by an APB reset is left, and the bus then shows a new address in
  // every cycle of the reset.
  task automatic access();
    int waited = 0;

    @(posedge apb_clk) #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    drive_random();
    @(posedge apb_clk) #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!apb_presetn) begin
        #1;
        apb_penable = 1'b0;
        while (!apb_presetn) begin
          drive_random();
          @(posedge apb_clk) #1;
        end
        apb_psel = 1'b0;
        return;
      end
      waited++;
      if (waited > 100) begin
        errors++;
        $error("access to %h still waits after 100 cycles", apb_paddr);
        waited = 0;
      end
      if (apb_pready) begin
        completed++;
        if (apb_pslverr)
          failed++;
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  // A core reset falls shortly after a request rises, while the access
  // waits for its acknowledge, and an APB reset falls at random.
  task automatic core_resets();
    forever begin
      @(posedge request);
      if ($urandom_range(2) == 0) begin
        #($urandom_range(30000));
        core_rst_n = 1'b0;
        #(MIN_RESET_PS + $urandom_range(40000));
        core_rst_n = 1'b1;
      end
    end
  endtask

  task automatic apb_resets();
    forever begin
      #(200000 + $urandom_range(800000));
      apb_presetn = 1'b0;
      #(MIN_RESET_PS + $urandom_range(40000));
      apb_presetn = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("crossing: core_clk period %0d ps, %0d accesses, seed %0d", core_period_ps, accesses, seed);

    #(MIN_RESET_PS + 5 * APB_PERIOD_PS);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    #(5 * APB_PERIOD_PS);

    fork
      core_resets();
      apb_resets();
    join_none

    repeat (accesses) begin
      access();
      repeat ($urandom_range(2)) @(posedge apb_clk);
    end

    running = 1'b0;
    $display("crossing: %0d accesses completed, %0d with pslverr, %0d core edges in reset with a request, %0d APB edges in reset with a new offset",
             completed, failed, core_hazard_edges, apb_hazard_edges);
    if (core_hazard_edges < MIN_HAZARD_EDGES || apb_hazard_edges < MIN_HAZARD_EDGES) begin
      errors++;
      $error("too few reset cases to judge the holds (at least %0d of each)", MIN_HAZARD_EDGES);
    end
    if (errors == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL: %0d errors", errors);
    $finish;
  end

endmodule
