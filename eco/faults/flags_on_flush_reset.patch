deliberate test bug: the new flags are reset by the flush reset that line_rst_n asserts
--- a/build/eco/source/rtl/hpp_cfg_control.sv
+++ b/build/eco/source/rtl/hpp_cfg_control.sv
@@ -241,12 +241,18 @@
       loa <= 1'b0;
       drop <= 1'b0;
       abort <= 1'b0;
-      lop <= 1'b0;
-      ais <= 1'b0;
     end else begin
       loa <= realign | (loa & ~(flags_clear & index[0]));
       drop <= ~sys_flush_rst_n | (drop & ~(flags_clear & index[1]));
       abort <= pass_abort | (abort & ~(flags_clear & index[2]));
+    end
+  end
+
+  always_ff @(posedge clk or negedge sys_flush_rst_n) begin
+    if (!sys_flush_rst_n) begin
+      lop <= 1'b0;
+      ais <= 1'b0;
+    end else begin
       lop <= pass_lop | (lop & ~(flags_clear & index[4]));
       ais <= pass_ais | (ais & ~(flags_clear & index[5]));
     end
