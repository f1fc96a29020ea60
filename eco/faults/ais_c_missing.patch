deliberate test bug: AIS-C is left out of the AIS decode
--- a/build/eco/source/rtl/hpp_pointer_pass.sv
+++ b/build/eco/source/rtl/hpp_pointer_pass.sv
@@ -204,7 +204,7 @@
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_alarm
     assign step_lop[e] = result_entries[16 * e + 13 +: 2] == 2'b10;
-    assign step_ais[e] = result_entries[16 * e + 13 +: 2] == 2'b01;
+    assign step_ais[e] = result_entries[16 * e + 13 +: 3] == 3'b001;
   end
 
   assign pass_lop = result_valid & (|step_lop);
