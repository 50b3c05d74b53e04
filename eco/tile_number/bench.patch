# ----------------------------------------------------------------------
# bench.patch    Testbench checks of the tile number
# ----------------------------------------------------------------------

--- a/tb/psd_tb.sv
+++ b/tb/psd_tb.sv
@@ -314,6 +314,16 @@
   bit           idx_offered       = 0;
   int unsigned  overflow_events   = 0;
 
+  // Tile number around resets and holds
+  int           idx_tile_position = 0;
+  bit           idx_last_taken    = 0;
+  bit           idx_after_reset   = 0;
+  bit           reset_numbered    = 0;
+  int           resets_mid_tile   = 0;
+  int           resets_at_last    = 0;
+  int           held_numbers      = 0;
+  int           held_lasts        = 0;
+
   // Counts as they stood one edge back, and the collision count at the
   // last point where the ingress held no pillar
   int unsigned  previous_pillars    = 0;
@@ -447,23 +457,39 @@
   function automatic void check_idx();
     idx_beat_t seen;
     idx_beat_t expected;
+    idx_last_taken = 0;
     if (m_idx_tvalid === 1'b1) begin
       seen.data = m_idx_tdata;
       seen.user = m_idx_tuser[0];
       seen.last = m_idx_tlast;
       if (idx_pending && !same_idx(seen, idx_seen))
         fail("index beat changed while it waited for m_idx_tready");
-      if (!m_idx_tready)
+      if (!m_idx_tready) begin
         idx_offered = 1;
+        if (seen.data[31:24] !== 8'h00)
+          held_numbers++;
+        if (seen.data[31:24] !== 8'h00 && seen.last === 1'b1)
+          held_lasts++;
+      end
       if (model.idx_expected.size() == 0) begin
         fail("m_idx_tvalid high with no index entry left to send");
         idx_pending = 0;
       end else if (m_idx_tready) begin
-        expected = model.idx_expected.pop_front();
-        if (!same_idx(seen, expected))
+        expected = model.send_idx();
+        if (seen.data[31:24] !== expected.data[31:24])
+          fail($sformatf("index beat %0d carries tile number %0d, expected %0d",
+                         idx_beats_sent, seen.data[31:24], expected.data[31:24]));
+        if (seen.data[23:0] !== expected.data[23:0] || seen.user !== expected.user || seen.last !== expected.last)
           fail($sformatf("index beat %0d is %h user %b last %b, expected %h user %b last %b",
                          idx_beats_sent, seen.data, seen.user, seen.last,
                          expected.data, expected.user, expected.last));
+
+        // First beat after a core reset that found a numbered tile half sent
+        if (idx_after_reset && reset_numbered && seen.data[31:24] === 8'h00)
+          resets_mid_tile++;
+        idx_after_reset   = 0;
+        idx_last_taken    = expected.last;
+        idx_tile_position = expected.last ? 0 : idx_tile_position + 1;
         idx_beats_sent++;
         idx_pending = 0;
       end else begin
@@ -553,6 +579,16 @@
         fail("m_bev_tvalid high while the core is in reset");
       if (m_idx_tvalid !== 1'b0)
         fail("m_idx_tvalid high while the core is in reset");
+
+      // Index stream as the reset found it, with the transfer of the edge before
+      if (!core_in_reset) begin
+        reset_numbered = model.tile_number != 0 && idx_tile_position > 0;
+        if (idx_last_taken && model.tile_number != 0)
+          resets_at_last++;
+      end
+      idx_after_reset    = 1;
+      idx_tile_position  = 0;
+      idx_last_taken     = 0;
       core_was_in_reset  = 1;
       core_reset_edges++;
       status_unknown     = 0;
@@ -1134,6 +1170,25 @@
     first_access(address == PILLAR_ADDRESS ? STATUS_ADDRESS : PILLAR_ADDRESS);
   endtask
 
+  // A core reset in mid-traffic. The beats left at the ingress are dropped
+  // for new short tiles, whose first beat waits inside the reset and so is
+  // taken at the first edge after it.
+  task automatic core_reset_into(input int tiles);
+    fork
+      reset_pulse(1, 0, MIN_RESET_NS);
+      begin
+        wait (core_in_reset);
+        ingress_queue.delete();
+        ingress_loaded  = 0;
+        ingress_counted = 0;
+        stimulus.tile_random(1);
+        repeat (tiles - 1)
+          stimulus.tile_random(stimulus_random.range(1, 4));
+        queue_stimulus();
+      end
+    join
+  endtask
+
   // ----------------------------------------------------------------------
   // Traffic
   // ----------------------------------------------------------------------
@@ -1478,6 +1533,10 @@
     stimulus.gap_percent = 0;
     queue_stimulus();
     wait_idle(60000);
+    $display("backpressure: %0d numbered index beats waited, %0d of them with m_idx_tlast",
+             held_numbers, held_lasts);
+    if (held_numbers == 0 || held_lasts == 0)
+      fail("no numbered index beat that ends a tile waited for m_idx_tready");
     finish_checks();
   endtask
 
@@ -1569,6 +1628,23 @@
     if (excess > 32 * 8)
       fail($sformatf("alternating long and short tiles lost %0d cycles", excess));
 
+    // Tile numbers through the wrap from 255 to 0, on short tiles of every
+    // kind, with the index stream held at random
+    set_backpressure(100, 60);
+    for (int tile = 0; tile < 300; tile++)
+      case (stimulus_random.below(4))
+        0:       stimulus.add_void(1);
+        1:       stimulus.tile_random(1);
+        2:       stimulus.tile_void_end(1, 0);
+        default: stimulus.tile_random(stimulus_random.range(2, 4));
+      endcase
+    queue_stimulus();
+    wait_idle(40000);
+    set_backpressure(100, 100);
+    $display("tile numbers: %0d tiles numbered since reset", model.tiles_numbered);
+    if (model.tiles_numbered < 300)
+      fail($sformatf("only %0d tiles numbered, too few to pass the wrap", model.tiles_numbered));
+
     repeat (6) stimulus.tile_mixed();
     queue_stimulus();
     finish_checks();
@@ -1787,6 +1863,9 @@
 
   task automatic test_reset_core();
     int pulses;
+    int numbered;
+    int mid_tile;
+    int at_last;
     power_on(0);
     access(1, SCRATCH_ADDRESS, 32'h5a5a_0001);
     set_backpressure(70, 70);
@@ -1820,6 +1899,45 @@
       pulses++;
     end
 
+    // In mid-tile, five tiles and a hundred entries into the index stream
+    traffic_on = 0;
+    set_backpressure(100, 100);
+    wait_idle(40000);
+    mid_tile = resets_mid_tile;
+    numbered = model.tiles_numbered;
+    repeat (5) stimulus.tile_random(stimulus_random.range(1, 6));
+    stimulus.tile_permutation();
+    queue_stimulus();
+    while (model.tiles_numbered < numbered + 5 || idx_tile_position < 100)
+      @(posedge core_clk);
+    core_reset_into(4);
+    pulses++;
+    wait_idle(20000);
+    if (resets_mid_tile == mid_tile)
+      fail("no index beat numbered 0 followed a core reset in mid-tile");
+
+    // At the transfer of an entry with m_idx_tlast. One-entry tiles wait
+    // in the index store and then leave back to back, so every transfer
+    // ends a tile.
+    at_last  = resets_at_last;
+    idx_hold = 4000;
+    repeat (20) stimulus.tile_random(1);
+    queue_stimulus();
+    while (ingress_queue.size() > 0 || ingress_loaded)
+      @(posedge core_clk);
+    repeat (8) @(posedge core_clk);
+    numbered = model.tiles_numbered;
+    idx_hold = 0;
+    while (model.tiles_numbered < numbered + 6)
+      @(posedge core_clk);
+    core_reset_into(3);
+    pulses++;
+    wait_idle(20000);
+    if (resets_at_last == at_last)
+      fail("no core reset met the transfer of an entry with m_idx_tlast");
+    $display("reset_core: %0d resets in a numbered tile, %0d at a transfer with m_idx_tlast",
+             resets_mid_tile, resets_at_last);
+
     repeat (300) @(posedge core_clk);
     if (first_transfers < pulses)
       fail($sformatf("%0d of %0d core resets had a beat taken at the first edge", first_transfers, pulses));
@@ -1833,15 +1951,22 @@
 
   task automatic test_reset_apb();
     logic [11:0] after [3];
+    int          core_resets;
+    int          numbered;
     power_on(0);
     set_backpressure(80, 80);
     start_traffic();
-    after = '{ID_ADDRESS, SCRATCH_ADDRESS, PILLAR_ADDRESS};
+    after       = '{ID_ADDRESS, SCRATCH_ADDRESS, PILLAR_ADDRESS};
+    core_resets = core_reset_edges;
+    while (model.tiles_numbered == 0)
+      @(posedge core_clk);
 
-    // APB reset alone, with an access in the first cycle after it
+    // APB reset alone, with an access in the first cycle after it. The
+    // tile number runs on through it.
     for (int n = 0; n < 6; n++) begin
       access(1, SCRATCH_ADDRESS, stimulus_random.next());
       repeat (stimulus_random.range(2, 20)) @(posedge apb_pclk);
+      numbered = model.tiles_numbered;
       reset_pulse(0, 1, MIN_RESET_NS, 9400, n % 2 == 1);
       first_access(after[n % 3]);
       access(0, SCRATCH_ADDRESS);
@@ -1872,6 +1997,10 @@
 
     access(0, SCRATCH_ADDRESS);
     finish_checks();
+    if (core_reset_edges != core_resets)
+      fail("the core domain was reset in the APB reset test");
+    if (model.tiles_numbered <= numbered)
+      fail("no tile was numbered after the last APB reset of the traffic");
   endtask
 
   // ----------------------------------------------------------------------
