# ----------------------------------------------------------------------
# rtl.patch    Clock gates on registers and macros that seldom load
# ----------------------------------------------------------------------

--- a/rtl/psd_bank.sv
+++ b/rtl/psd_bank.sv
@@ -302,8 +302,26 @@
     .gated_clk   (read_clk[1])
   );
 
+  // The macros' views charge energy on every clock edge, so each macro is
+  // clocked only in the cycles in which it is enabled.
+  logic [1:0] macro_clk;
+
+  psd_icg u_buf0_gate (
+    .clk         (clk),
+    .enable      (macro_ce[0]),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk[0])
+  );
+
+  psd_icg u_buf1_gate (
+    .clk         (clk),
+    .enable      (macro_ce[1]),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk[1])
+  );
+
   psd_sram_64x256 u_buf0 (
-    .clk   (clk),
+    .clk   (macro_clk[0]),
     .ce    (macro_ce[0]),
     .we    (we_q[0]),
     .addr  (addr_q[0]),
@@ -312,7 +330,7 @@
   );
 
   psd_sram_64x256 u_buf1 (
-    .clk   (clk),
+    .clk   (macro_clk[1]),
     .ce    (macro_ce[1]),
     .we    (we_q[1]),
     .addr  (addr_q[1]),
--- a/rtl/psd_cdc.sv
+++ b/rtl/psd_cdc.sv
@@ -77,17 +77,31 @@
     logic [15:0] high_q;
     logic        low_full_q;
 
+    logic        high_clk;
+
     always_ff @(posedge core_clk) begin
       if (!core_rst_n) begin
         low_q      <= '0;
-        high_q     <= '0;
         low_full_q <= 1'b0;
       end else begin
         low_q      <= low_q + {15'd0, count_event[index]};
         low_full_q <= count_event[index] ? (low_q == 16'hFFFE) : (low_q == 16'hFFFF);
-        if (count_event[index] && low_full_q) begin
-          high_q <= high_q + 16'd1;
-        end
+      end
+    end
+
+    // The upper half changes only at reset and on a carry
+    psd_icg u_high_gate (
+      .clk         (core_clk),
+      .enable      (!core_rst_n || (count_event[index] && low_full_q)),
+      .test_enable (scan_en),
+      .gated_clk   (high_clk)
+    );
+
+    always_ff @(posedge high_clk) begin
+      if (!core_rst_n) begin
+        high_q <= '0;
+      end else if (count_event[index] && low_full_q) begin
+        high_q <= high_q + 16'd1;
       end
     end
 
--- a/rtl/psd_index.sv
+++ b/rtl/psd_index.sv
@@ -55,15 +55,26 @@
     end
   end
 
+  // The held entry loads only when a new write meets a read on its macro
+  logic held_clk;
+
+  psd_icg u_held_gate (
+    .clk         (clk),
+    .enable      (new_valid_q && !new_go),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
   always_ff @(posedge clk) begin
     if (entry_valid) begin
       new_index_q <= next_index_q;
       new_data_q  <= entry_data;
     end
-    if (new_valid_q && !new_go) begin
-      held_index_q <= new_index_q;
-      held_data_q  <= new_data_q;
-    end
+  end
+
+  always_ff @(posedge held_clk) begin
+    held_index_q <= new_index_q;
+    held_data_q  <= new_data_q;
   end
 
   // Entries stored and not yet read
@@ -182,8 +193,25 @@
     assign list_wdata[list] = wdata_q;
   end
 
+  // Each list macro is clocked only in the cycles in which it is enabled
+  logic [1:0] list_clk;
+
+  psd_icg u_list0_gate (
+    .clk         (clk),
+    .enable      (list_ce_q[0]),
+    .test_enable (scan_en),
+    .gated_clk   (list_clk[0])
+  );
+
+  psd_icg u_list1_gate (
+    .clk         (clk),
+    .enable      (list_ce_q[1]),
+    .test_enable (scan_en),
+    .gated_clk   (list_clk[1])
+  );
+
   psd_sram_256x32 u_list0 (
-    .clk   (clk),
+    .clk   (list_clk[0]),
     .ce    (list_ce_q[0]),
     .we    (list_we_q[0]),
     .addr  (list_addr_q[0]),
@@ -192,7 +220,7 @@
   );
 
   psd_sram_256x32 u_list1 (
-    .clk   (clk),
+    .clk   (list_clk[1]),
     .ce    (list_ce_q[1]),
     .we    (list_we_q[1]),
     .addr  (list_addr_q[1]),
--- a/rtl/psd_occupancy.sv
+++ b/rtl/psd_occupancy.sv
@@ -5,6 +5,7 @@
 module psd_occupancy (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
 
   input  logic       set_valid,
   input  logic       set_buffer,
@@ -36,17 +37,40 @@
   assign lookup_word = {lookup_cell[7:5], lookup_cell[3:1]};
 
   // Set at issue, cleared on release
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      occupied_q <= '0;
-    end else begin
-      for (int buffer = 0; buffer < 2; buffer++) begin
-        if (release_valid && (release_buffer == buffer[0])) begin
-          occupied_q[buffer] <= '0;
-        end else if (set_valid && (set_buffer == buffer[0])) begin
-          occupied_q[buffer][set_bank][set_word] <= 1'b1;
+  // Each bank's words of one buffer have a clock gate of their own. The
+  // gate opens for reset, for the buffer's release and for a set of one of
+  // its words, which are the only cycles in which the words change.
+  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
+    logic release_here;
+
+    assign release_here = release_valid && (release_buffer == buffer[0]);
+
+    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
+      logic set_here;
+      logic word_clk;
+
+      assign set_here = set_valid && (set_buffer == buffer[0]) && (set_bank == bank[1:0]);
+
+      psd_icg u_word_gate (
+        .clk         (clk),
+        .enable      (!rst_n || release_here || set_here),
+        .test_enable (scan_en),
+        .gated_clk   (word_clk)
+      );
+
+      logic [63:0] words_q;
+
+      always_ff @(posedge word_clk) begin
+        if (!rst_n) begin
+          words_q <= '0;
+        end else if (release_here) begin
+          words_q <= '0;
+        end else if (set_here) begin
+          words_q[set_word] <= 1'b1;
         end
       end
+
+      assign occupied_q[buffer][bank] = words_q;
     end
   end
 
--- a/rtl/psd_top.sv
+++ b/rtl/psd_top.sv
@@ -151,6 +151,7 @@
   psd_occupancy u_occupancy (
     .clk            (core_clk),
     .rst_n          (core_reset_n),
+    .scan_en        (scan_en),
     .set_valid      (set_valid),
     .set_buffer     (lookup_buffer),
     .set_cell       (lookup_cell),
