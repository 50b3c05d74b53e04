// ----------------------------------------------------------------------
// psd_capture_tb.sv    Scan capture checked against a deposited reference
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Deposit and sample of the reference flops
// ----------------------------------------------------------------------

package psd_capture_pkg;

  int   slot_of [string];
  int   claimed = 0;
  logic deposit [];
  logic sample [];
  event deposit_now;
  event sample_now;

  function automatic int claim(string path);
    if (!slot_of.exists(path))
      return -1;
    claimed++;
    return slot_of[path];
  endfunction

endpackage

module psd_capture_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 3;
  localparam real PERIOD_NS = 10.0;
  localparam int CHAIN_DOMAIN [CHAINS] = '{0, 0, 0, 0, 0, 0, 1, 2};
  localparam string DOMAIN_NAME [DOMAINS] = '{"core_clk", "mesh_clk", "apb_pclk"};
  localparam int SHOWN_PER_CHAIN = 4;
  localparam int INPUT_BITS = 876;

  // ----------------------------------------------------------------------
  // Block under test
  // ----------------------------------------------------------------------

  logic [DOMAINS-1:0] clock = '0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  logic         s_pil_tvalid;
  logic [255:0] s_pil_tdata;
  logic [24:0]  s_pil_tuser;
  logic         s_pil_tlast;
  logic         m_bev_tready;
  logic         m_idx_tready;
  logic [511:0] mesh_in_data;
  logic [31:0]  mesh_in_ctrl;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  psd_top u_block (
    .core_clk     (clock[0]),
    .mesh_clk     (clock[1]),
    .apb_pclk     (clock[2]),
    .core_rst_n   (1'b1),
    .apb_presetn  (1'b1),
    .scan_en      (scan_en),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_pil_tvalid (s_pil_tvalid),
    .s_pil_tdata  (s_pil_tdata),
    .s_pil_tuser  (s_pil_tuser),
    .s_pil_tlast  (s_pil_tlast),
    .m_bev_tready (m_bev_tready),
    .m_idx_tready (m_idx_tready),
    .mesh_in_data (mesh_in_data),
    .mesh_in_ctrl (mesh_in_ctrl),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata)
  );

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  int     chain_start [CHAINS];
  bit     chain_invert [CHAINS];
  bit     into [];
  bit     out [];
  string  instance_name [];
  bit     load [];
  bit     captured [];

  string  expected_dir;
  bit     reference_role = 1'b0;
  bit     scan_en_late = 1'b0;
  int     patterns = 24;
  int     shard = 0;
  int     shards = 1;
  int     first = 0;
  int     last = 24;
  int     seed = 1;
  int     cycles = 0;
  int     pulsed [DOMAINS] = '{default: 0};
  longint changed [DOMAINS] = '{default: 0};
  longint bits_compared = 0;
  longint mismatches = 0;
  longint unknowns = 0;
  int     reference_faults = 0;
  int     map_faults = 0;
  int     chain_misses [CHAINS];
  int     shift_misses [CHAINS];

  // ----------------------------------------------------------------------
  // Pattern data
  // ----------------------------------------------------------------------

  // Every value is a hash of seed, pattern, stream and index, so that the
  // reference run and the shift run draw the same pattern without sharing a file.
  function automatic bit [31:0] draw(int pattern, int stream, int index);
    bit [63:0] z;
    z = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(pattern) * 64'hD1B5_4A32_D192_ED03
        + 64'(stream) * 64'h8CB9_2BA7_2F3D_8DD7 + 64'(index) * 64'hABC9_8388_FB8F_AC03;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return 32'(z ^ (z >> 31));
  endfunction

  function automatic logic [255:0] macro_word(int pattern, int macro, int word);
    for (int i = 0; i < 8; i++)
      macro_word[32 * i +: 32] = draw(pattern, 3 + macro, 8 * word + i);
  endfunction

  function automatic int domain_of(int pattern);
    return pattern % DOMAINS;
  endfunction

  task automatic draw_pattern(int pattern);
    logic [32 * 28 - 1:0] bits;
    foreach (load[k])
      load[k] = draw(pattern, 0, k) & 1;
    for (int i = 0; i < 28; i++)
      bits[32 * i +: 32] = draw(pattern, 1, i);
    {s_pil_tvalid, s_pil_tdata, s_pil_tuser, s_pil_tlast, m_bev_tready, m_idx_tready,
     mesh_in_data, mesh_in_ctrl, apb_psel, apb_penable, apb_pwrite, apb_paddr,
     apb_pwdata} = bits[INPUT_BITS - 1:0];
  endtask

  `include "capture_map.svh"

  // ----------------------------------------------------------------------
  // Map
  // ----------------------------------------------------------------------

  task automatic give_up(string why);
    $error("capture: %s", why);
    $display("CAPTURE FAIL (%s)", why);
    $finish;
  endtask

  task automatic read_map(string path);
    int    handle;
    string header;
    int    index;
    int    chain;
    int    position;
    int    into_bit;
    int    out_bit;
    string name;

    into = new[FLOPS];
    out = new[FLOPS];
    instance_name = new[FLOPS];
    handle = $fopen(path, "r");
    if (handle == 0)
      give_up($sformatf("cannot open the map %s", path));
    void'($fgets(header, handle));
    for (int k = 0; k < FLOPS; k++) begin
      if ($fscanf(handle, "%d %d %d %d %d %s", index, chain, position, into_bit, out_bit, name) != 6)
        give_up($sformatf("map line %0d not read", k + 2));
      if (index != k || chain >= CHAINS || position >= CHAIN_LENGTH[chain])
        give_up($sformatf("map line %0d out of order", k + 2));
      if (position == 0) begin
        chain_start[chain] = k;
        chain_invert[chain] = into_bit ^ out_bit ^ 1'b1;
      end
      into[k] = into_bit;
      out[k] = out_bit;
      instance_name[k] = name;
      psd_capture_pkg::slot_of[{"psd_capture_tb.u_block.", name}] = k;
    end
    $fclose(handle);
  endtask

  function automatic string expected_file(int pattern);
    return $sformatf("%s/expected_%0d.mem", expected_dir, pattern);
  endfunction

  // ----------------------------------------------------------------------
  // Reference run
  // ----------------------------------------------------------------------

  // One shift edge from the deposited state must move every flop's value to
  // the next position of its chain, which proves the map's order and polarity.
  task automatic reference_map_check(int pattern);
    foreach (load[k])
      psd_capture_pkg::deposit[k] = load[k] ^ into[k] ^ 1'b1;
    -> psd_capture_pkg::deposit_now;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD_NS / 2);
    clock = '1;
    #(PERIOD_NS / 2 - 1.0);
    -> psd_capture_pkg::sample_now;
    #1.0;
    clock = '0;
    scan_en = 1'b0;

    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        int   k = chain_start[c] + p;
        logic shifted = p == 0 ? scan_in[c] : load[k - 1];
        if (psd_capture_pkg::sample[k] !== (shifted ^ into[k] ^ 1'b1)) begin
          map_faults++;
          if (map_faults <= 20)
            $display("capture: pattern %0d map check: chain %0d position %0d (%s) holds %b after one shift, expected %b",
                     pattern, c, p, instance_name[k], psd_capture_pkg::sample[k], shifted ^ into[k] ^ 1'b1);
        end
      end
    end
  endtask

  task automatic reference_capture(int pattern);
    int   domain = domain_of(pattern);
    logic expected [FLOPS];

    draw_pattern(pattern);
    reference_map_check(pattern);
    foreach (load[k])
      psd_capture_pkg::deposit[k] = load[k] ^ into[k] ^ 1'b1;
    -> psd_capture_pkg::deposit_now;
    fill_macros(pattern);

    #(PERIOD_NS / 2);
    if (psd_capture_pkg::claimed != FLOPS)
      give_up($sformatf("%0d of %0d mapped flops found in the netlist", psd_capture_pkg::claimed, FLOPS));
    clock[domain] = 1'b1;
    #(PERIOD_NS / 2 - 1.0);
    -> psd_capture_pkg::sample_now;
    #1.0;
    clock = '0;
    pulsed[domain]++;

    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        int   k = chain_start[c] + p;
        logic value = psd_capture_pkg::sample[k];
        expected[k] = value ^ out[k];
        if ($isunknown(value)) begin
          unknowns++;
          $display("capture: pattern %0d (%s) chain %0d position %0d (%s) has an unknown expected value",
                   pattern, DOMAIN_NAME[domain], c, p, instance_name[k]);
        end
        else if (value !== psd_capture_pkg::deposit[k] && CHAIN_DOMAIN[c] == domain) begin
          changed[domain]++;
        end
        else if (value !== psd_capture_pkg::deposit[k]) begin
          reference_faults++;
          $display("capture: pattern %0d reference flop %s changed without its clock", pattern,
                   instance_name[k]);
        end
      end
    end
    $writememb(expected_file(pattern), expected);
    #(PERIOD_NS / 2);
  endtask

  // ----------------------------------------------------------------------
  // Shift run
  // ----------------------------------------------------------------------

  // Chain c takes the bit for position p at shift cycles - 1 - p, so earlier bits fall off its end.
  task automatic drive_scan_in(int pattern, int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      int position = cycles - 1 - cycle;
      if (pattern < last && position < CHAIN_LENGTH[c])
        scan_in[c] = load[chain_start[c] + position];
      else
        scan_in[c] = draw(pattern, 2, CHAINS * cycle + c) & 1;
    end
  endtask

  // Before the shift edge of a cycle, scan_out of chain c shows position length - 1 - cycle.
  task automatic compare_scan_out(int pattern, int cycle, const ref logic expected [FLOPS]);
    int domain = domain_of(pattern);
    for (int c = 0; c < CHAINS; c++) begin
      int position = CHAIN_LENGTH[c] - 1 - cycle;
      int k = chain_start[c] + position;
      bit held = CHAIN_DOMAIN[c] != domain;
      if (position < 0)
        continue;
      if ($isunknown(expected[k])) begin
        unknowns++;
        continue;
      end
      bits_compared++;
      if (position > 0 && scan_out[c] !== (captured[k - 1] ^ chain_invert[c]))
        shift_misses[c]++;
      if (scan_out[c] !== expected[k]) begin
        mismatches++;
        chain_misses[c]++;
        if (chain_misses[c] <= SHOWN_PER_CHAIN)
          $display("capture: pattern %0d (%s) chain %0d position %0d (%s) gives %b, expected %b%s",
                   pattern, DOMAIN_NAME[domain], c, position, instance_name[k], scan_out[c],
                   expected[k], held ? " as loaded" : "");
      end
    end
  endtask

  task automatic close_unload(int pattern);
    int domain = domain_of(pattern);
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_misses[c] != 0) begin
        $display("capture: pattern %0d (%s) chain %0d: %0d of %0d bits differ%s", pattern,
                 DOMAIN_NAME[domain], c, chain_misses[c], CHAIN_LENGTH[c],
                 CHAIN_DOMAIN[c] != domain ? ", clock not pulsed" : "");
        if (CHAIN_DOMAIN[c] == domain && shift_misses[c] == 0)
          $display("capture: pattern %0d chain %0d came out shifted by one, so scan_en was high at the capture edge",
                   pattern, c);
      end
      chain_misses[c] = 0;
      shift_misses[c] = 0;
    end
  endtask

  task automatic shift_cycle();
    #(PERIOD_NS / 2) clock = '1;
    #(PERIOD_NS / 2) clock = '0;
  endtask

  // scan_en falls with the clocks, as on the tester, and rises after the pulse.
  task automatic scan_capture(int pattern);
    int domain = domain_of(pattern);
    scan_en = scan_en_late;
    captured = load;
    fill_macros(pattern);
    #(PERIOD_NS / 2);
    clock[domain] = 1'b1;
    if (scan_en_late) begin
      #1.0 scan_en = 1'b0;
      #(PERIOD_NS / 2 - 1.0);
    end
    else begin
      #(PERIOD_NS / 2);
    end
    clock = '0;
    scan_en = 1'b1;
    pulsed[domain]++;
  endtask

  task automatic read_expected(int pattern, ref logic expected [FLOPS]);
    int handle = $fopen(expected_file(pattern), "r");
    if (handle == 0)
      give_up($sformatf("no expected response %s", expected_file(pattern)));
    $fclose(handle);
    foreach (expected[k])
      expected[k] = 1'bz;
    $readmemb(expected_file(pattern), expected);
    foreach (expected[k])
      if (expected[k] === 1'bz)
        give_up($sformatf("%s is short", expected_file(pattern)));
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    string map_path;
    logic  expected [FLOPS];
    bit    failed;

    if (!$value$plusargs("capture_map=%s", map_path))
      give_up("no +capture_map given");
    if (!$value$plusargs("capture_expected=%s", expected_dir))
      give_up("no +capture_expected given");
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("capture_seed=%d", seed));
    void'($value$plusargs("capture_shard=%d", shard));
    void'($value$plusargs("capture_shards=%d", shards));
    reference_role = $test$plusargs("capture_reference");
    scan_en_late = $test$plusargs("scan_en_late");
    read_map(map_path);
    foreach (CHAIN_LENGTH[c])
      if (CHAIN_LENGTH[c] > cycles)
        cycles = CHAIN_LENGTH[c];
    load = new[FLOPS];
    captured = new[FLOPS];
    psd_capture_pkg::deposit = new[FLOPS];
    psd_capture_pkg::sample = new[FLOPS];
    if (shards < 1 || shard < 0 || shard >= shards)
      give_up($sformatf("shard %0d of %0d", shard, shards));
    if (!reference_role) begin
      first = shard * patterns / shards;
      last = (shard + 1) * patterns / shards;
    end
    else begin
      last = patterns;
    end
    $display("capture: %s run, %0d flops in %0d chains, %0d shifts a load, patterns %0d to %0d, seed %0d%s",
             reference_role ? "reference" : "shift", FLOPS, CHAINS, cycles, first, last - 1, seed,
             scan_en_late ? ", scan_en late at capture" : "");

    #(PERIOD_NS / 2);
    if (reference_role) begin
      for (int pattern = first; pattern < last; pattern++)
        reference_capture(pattern);
      $display("capture: patterns per domain: core_clk %0d, mesh_clk %0d, apb_pclk %0d",
               pulsed[0], pulsed[1], pulsed[2]);
      $display("capture: flops changed by the pulse: core_clk %0d, mesh_clk %0d, apb_pclk %0d",
               changed[0], changed[1], changed[2]);
      $display("capture: flops deposited %0d, unknown expected %0d, reference faults %0d, map faults %0d",
               psd_capture_pkg::claimed, unknowns, reference_faults, map_faults);
      failed = unknowns != 0 || reference_faults != 0 || map_faults != 0;
      foreach (changed[d])
        if (pulsed[d] != 0 && changed[d] == 0) begin
          $display("capture: no %s flop changed at its pulse", DOMAIN_NAME[d]);
          failed = 1'b1;
        end
      if (failed) begin
        $error("capture: the reference is not usable");
        $display("CAPTURE REFERENCE FAIL");
      end
      else begin
        $display("CAPTURE REFERENCE PASS");
      end
      $finish;
    end

    scan_en = 1'b1;
    for (int pattern = first; pattern <= last; pattern++) begin
      if (pattern < last)
        draw_pattern(pattern);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (pattern > first)
          compare_scan_out(pattern - 1, cycle, expected);
        drive_scan_in(pattern, cycle);
        shift_cycle();
      end
      if (pattern > first)
        close_unload(pattern - 1);
      if (pattern < last) begin
        scan_capture(pattern);
        read_expected(pattern, expected);
      end
    end

    $display("capture: patterns per domain: core_clk %0d, mesh_clk %0d, apb_pclk %0d",
             pulsed[0], pulsed[1], pulsed[2]);
    $display("capture: bits compared %0d, mismatches %0d, unknown expected %0d",
             bits_compared, mismatches, unknowns);
    $display("capture: simulated time %0.1f us", $realtime / 1000.0);
    failed = mismatches != 0 || unknowns != 0 || bits_compared == 0 && last > first;
    if (failed) begin
      $error("capture: the unloaded response differs from the reference");
      $display("CAPTURE FAIL");
    end
    else begin
      $display("CAPTURE PASS");
    end
    $finish;
  end

endmodule
