diff --git a/rtl/hpp_cfg_control.sv b/rtl/hpp_cfg_control.sv
index 8031e11..e3c41b9 100644
--- a/rtl/hpp_cfg_control.sv
+++ b/rtl/hpp_cfg_control.sv
@@ -33,6 +33,8 @@ module hpp_cfg_control (
   input  logic [9:0]  count_inc,
   input  logic [9:0]  count_dec,
   input  logic        pass_abort,
+  input  logic        pass_lop,
+  input  logic        pass_ais,
   input  logic [7:0]  pass_last,
   input  logic [7:0]  pass_max,
   output logic        pass_max_clear
@@ -77,6 +79,8 @@ module hpp_cfg_control (
   logic        loa;
   logic        drop;
   logic        abort;
+  logic        lop;
+  logic        ais;
   logic [31:0] flags_word;
   logic [31:0] data_word;
   logic [31:0] map_high;
@@ -237,14 +241,18 @@ module hpp_cfg_control (
       loa <= 1'b0;
       drop <= 1'b0;
       abort <= 1'b0;
+      lop <= 1'b0;
+      ais <= 1'b0;
     end else begin
       loa <= realign | (loa & ~(flags_clear & index[0]));
       drop <= ~sys_flush_rst_n | (drop & ~(flags_clear & index[1]));
       abort <= pass_abort | (abort & ~(flags_clear & index[2]));
+      lop <= pass_lop | (lop & ~(flags_clear & index[4]));
+      ais <= pass_ais | (ais & ~(flags_clear & index[5]));
     end
   end
 
-  assign flags_word = {pass_last, pass_max, 5'd0, active_page, aligned, swap_pending, 5'd0, abort, drop, loa};
+  assign flags_word = {pass_last, pass_max, 5'd0, active_page, aligned, swap_pending, 2'd0, ais, lop, 1'b0, abort, drop, loa};
 
   // RESPONSE
 
diff --git a/rtl/hpp_pointer_pass.sv b/rtl/hpp_pointer_pass.sv
index 25dedbe..95553ea 100644
--- a/rtl/hpp_pointer_pass.sv
+++ b/rtl/hpp_pointer_pass.sv
@@ -22,6 +22,8 @@ module hpp_pointer_pass #(
   output logic [9:0]    count_dec,
   output logic          init_done,
   output logic          pass_abort,
+  output logic          pass_lop,
+  output logic          pass_ais,
   output logic [7:0]    pass_last,
   output logic [7:0]    pass_max,
   input  logic          pass_max_clear
@@ -194,6 +196,20 @@ module hpp_pointer_pass #(
     .walk_done      (walk_done)
   );
 
+  // ALARM SUMMARY
+  // Entry bits 14:13 are the low bits of the stepped slot's new state, which
+  // tell LOP and LOP-C (2'b10) and AIS and AIS-C (2'b01) from the rest.
+  logic [ENGINES-1:0] step_lop;
+  logic [ENGINES-1:0] step_ais;
+
+  for (genvar e = 0; e < ENGINES; e++) begin : g_alarm
+    assign step_lop[e] = result_entries[16 * e + 13 +: 2] == 2'b10;
+    assign step_ais[e] = result_entries[16 * e + 13 +: 2] == 2'b01;
+  end
+
+  assign pass_lop = result_valid & (|step_lop);
+  assign pass_ais = result_valid & (|step_ais);
+
   // POINTER TABLE
   logic [383:0] head_flags;
 
diff --git a/rtl/marietta_hpp.sv b/rtl/marietta_hpp.sv
index e21a486..0a06ad8 100644
--- a/rtl/marietta_hpp.sv
+++ b/rtl/marietta_hpp.sv
@@ -100,6 +100,8 @@ module marietta_hpp #(
   logic [9:0]    count_inc;
   logic [9:0]    count_dec;
   logic          pass_abort;
+  logic          pass_lop;
+  logic          pass_ais;
   logic [7:0]    pass_last;
   logic [7:0]    pass_max;
   logic          pass_max_clear;
@@ -212,6 +214,8 @@ module marietta_hpp #(
     .count_dec      (count_dec),
     .init_done      (pass_init_done),
     .pass_abort     (pass_abort),
+    .pass_lop       (pass_lop),
+    .pass_ais       (pass_ais),
     .pass_last      (pass_last),
     .pass_max       (pass_max),
     .pass_max_clear (pass_max_clear)
@@ -321,6 +325,8 @@ module marietta_hpp #(
     .count_inc       (count_inc),
     .count_dec       (count_dec),
     .pass_abort      (pass_abort),
+    .pass_lop        (pass_lop),
+    .pass_ais        (pass_ais),
     .pass_last       (pass_last),
     .pass_max        (pass_max),
     .pass_max_clear  (pass_max_clear)
