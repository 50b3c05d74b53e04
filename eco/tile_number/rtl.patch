# ----------------------------------------------------------------------
# rtl.patch    Tile number on the index stream's top byte
# ----------------------------------------------------------------------

--- a/rtl/psd_index.sv
+++ b/rtl/psd_index.sv
@@ -286,8 +286,22 @@
     end
   end
 
+  // --------------------------------------------------------------------
+  // Tile number
+  // --------------------------------------------------------------------
+
+  logic [7:0] tile_number_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tile_number_q <= '0;
+    end else if (out_valid_q && m_idx_tready && out_last_q) begin
+      tile_number_q <= tile_number_q + 8'd1;
+    end
+  end
+
   assign m_idx_tvalid   = out_valid_q && rst_n;
-  assign m_idx_tdata    = {8'd0, out_data_q};
+  assign m_idx_tdata    = {tile_number_q, out_data_q};
   assign m_idx_tuser[0] = out_void_q;
   assign m_idx_tlast    = out_last_q;
 
