deliberate test bug: a clear in the cycle of a set wins over the set
--- a/build/eco/source/rtl/hpp_cfg_control.sv
+++ b/build/eco/source/rtl/hpp_cfg_control.sv
@@ -247,8 +247,8 @@
       loa <= realign | (loa & ~(flags_clear & index[0]));
       drop <= ~sys_flush_rst_n | (drop & ~(flags_clear & index[1]));
       abort <= pass_abort | (abort & ~(flags_clear & index[2]));
-      lop <= pass_lop | (lop & ~(flags_clear & index[4]));
-      ais <= pass_ais | (ais & ~(flags_clear & index[5]));
+      lop <= (pass_lop | lop) & ~(flags_clear & index[4]);
+      ais <= (pass_ais | ais) & ~(flags_clear & index[5]);
     end
   end
 
