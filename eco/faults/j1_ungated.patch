deliberate test bug: map_j1 is not squelched
diff --git a/build/eco/source/rtl/hpp_crossbar.sv b/build/eco/source/rtl/hpp_crossbar.sv
index e2323de..aab0cf7 100644
--- a/build/eco/source/rtl/hpp_crossbar.sv
+++ b/build/eco/source/rtl/hpp_crossbar.sv
@@ -57,7 +57,7 @@ module hpp_crossbar (
       map_valid <= out_valid;
       map_data <= out_valid ? cross_data : '0;
       map_spe <= out_valid ? cross_spe & ~{16{squelch}} : '0;
-      map_j1 <= out_valid ? cross_j1 & ~{16{squelch}} : '0;
+      map_j1 <= out_valid ? cross_j1 : '0;
       map_frame <= out_frame;
       map_row <= out_row;
     end
