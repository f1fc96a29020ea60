deliberate test bug: FLAGS_READ returns the squelch at bit 12 instead of bit 11
diff --git a/build/eco/source/rtl/hpp_cfg_control.sv b/build/eco/source/rtl/hpp_cfg_control.sv
index 89227d7..1ae8356 100644
--- a/build/eco/source/rtl/hpp_cfg_control.sv
+++ b/build/eco/source/rtl/hpp_cfg_control.sv
@@ -263,7 +263,7 @@ module hpp_cfg_control (
     end
   end
 
-  assign flags_word = {pass_last, pass_max, 4'd0, squelch, active_page, aligned, swap_pending, 2'd0, ais, lop, 1'b0, abort, drop, loa};
+  assign flags_word = {pass_last, pass_max, 3'd0, squelch, 1'b0, active_page, aligned, swap_pending, 2'd0, ais, lop, 1'b0, abort, drop, loa};
 
   // RESPONSE
 
