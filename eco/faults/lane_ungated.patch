deliberate test bug: lane 7 of map_spe is left out of the squelch
diff --git a/build/eco/source/rtl/hpp_crossbar.sv b/build/eco/source/rtl/hpp_crossbar.sv
index e2323de..72ac189 100644
--- a/build/eco/source/rtl/hpp_crossbar.sv
+++ b/build/eco/source/rtl/hpp_crossbar.sv
@@ -56,7 +56,7 @@ module hpp_crossbar (
     end else begin
       map_valid <= out_valid;
       map_data <= out_valid ? cross_data : '0;
-      map_spe <= out_valid ? cross_spe & ~{16{squelch}} : '0;
+      map_spe <= out_valid ? cross_spe & (~{16{squelch}} | 16'h0100) : '0;
       map_j1 <= out_valid ? cross_j1 & ~{16{squelch}} : '0;
       map_frame <= out_frame;
       map_row <= out_row;
