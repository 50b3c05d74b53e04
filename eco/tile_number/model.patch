# ----------------------------------------------------------------------
# model.patch    Tile number in the reference model
# ----------------------------------------------------------------------

--- a/model/psd_model_pkg.sv
+++ b/model/psd_model_pkg.sv
@@ -82,6 +82,10 @@
     int unsigned  tile_count;
     bit           list_overflow;
 
+    // Tile number of the index stream
+    logic [7:0]   tile_number;
+    int unsigned  tiles_numbered;
+
     // Outcome of the last accepted beat
     bit           last_collision;
     bit           last_overflow;
@@ -98,6 +102,8 @@
       collision_count = 0;
       tile_count      = 0;
       list_overflow   = 0;
+      tile_number     = 0;
+      tiles_numbered  = 0;
       last_collision  = 0;
       last_overflow   = 0;
     endfunction
@@ -153,6 +159,19 @@
         close_tile();
     endfunction
 
+    // The number counts tiles as they leave, so it is put on an entry at
+    // its transfer, not when the entry is queued
+    function idx_beat_t send_idx();
+      idx_beat_t entry;
+      entry = idx_expected.pop_front();
+      entry.data[31:24] = tile_number;
+      if (entry.last) begin
+        tile_number++;
+        tiles_numbered++;
+      end
+      return entry;
+    endfunction
+
     function void close_tile();
       for (int word = 0; word < WORDS; word++)
         bev_expected.push_back(pool_word(word));
