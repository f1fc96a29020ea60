deliberate test bug: the squelch register has no reset, so it survives sys_rst_n
diff --git a/build/eco/source/rtl/hpp_cfg_control.sv b/build/eco/source/rtl/hpp_cfg_control.sv
index 89227d7..d135bd7 100644
--- a/build/eco/source/rtl/hpp_cfg_control.sv
+++ b/build/eco/source/rtl/hpp_cfg_control.sv
@@ -218,10 +218,8 @@ module hpp_cfg_control (
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      squelch <= 1'b0;
-    end else if (command_ok & (op == OP_SQUELCH)) begin
+  always_ff @(posedge clk) begin
+    if (command_ok & (op == OP_SQUELCH)) begin
       squelch <= index[0];
     end
   end
