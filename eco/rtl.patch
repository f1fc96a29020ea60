diff -ru a/rtl/hpp_cfg_control.sv b/rtl/hpp_cfg_control.sv
--- a/rtl/hpp_cfg_control.sv	2026-12-20 20:46:11.748161290 +0000
+++ b/rtl/hpp_cfg_control.sv	2026-12-20 20:46:11.977783853 +0000
@@ -37,7 +37,9 @@
   input  logic        pass_ais,
   input  logic [7:0]  pass_last,
   input  logic [7:0]  pass_max,
-  output logic        pass_max_clear
+  output logic        pass_max_clear,
+  // mapper
+  output logic        squelch
 );
 
   localparam logic [3:0] OP_MAP_WRITE = 4'd1;
@@ -46,6 +48,7 @@
   localparam logic [3:0] OP_STATUS_READ = 4'd4;
   localparam logic [3:0] OP_FLAGS_READ = 4'd5;
   localparam logic [3:0] OP_FLAGS_CLEAR = 4'd6;
+  localparam logic [3:0] OP_SQUELCH = 4'd7;
 
   localparam logic [2:0] ST_OK = 3'd0;
   localparam logic [2:0] ST_BAD_OP = 3'd1;
@@ -134,7 +137,7 @@
 
   // STATUS
 
-  assign op_bad = (op == 4'd0) | (op > OP_FLAGS_CLEAR);
+  assign op_bad = (op == 4'd0) | (op > OP_SQUELCH);
   assign length_bad = (op == OP_MAP_WRITE) ? (extra != 2'd2) : (extra != 2'd0);
   assign index_bad = (op == OP_MAP_WRITE) ? (index > 8'd11) : (((op == OP_COUNT_READ) | (op == OP_STATUS_READ)) & (index > 8'd191));
   assign busy = ((op == OP_MAP_WRITE) | (op == OP_SWAP)) & swap_pending;
@@ -215,6 +218,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      squelch <= 1'b0;
+    end else if (command_ok & (op == OP_SQUELCH)) begin
+      squelch <= index[0];
+    end
+  end
+
   assign map_position = index[3:0];
   assign status_slot = index;
   assign count_slot = index;
@@ -252,7 +263,7 @@
     end
   end
 
-  assign flags_word = {pass_last, pass_max, 5'd0, active_page, aligned, swap_pending, 2'd0, ais, lop, 1'b0, abort, drop, loa};
+  assign flags_word = {pass_last, pass_max, 4'd0, squelch, active_page, aligned, swap_pending, 2'd0, ais, lop, 1'b0, abort, drop, loa};
 
   // RESPONSE
 
diff -ru a/rtl/hpp_crossbar.sv b/rtl/hpp_crossbar.sv
--- a/rtl/hpp_crossbar.sv	2026-12-20 20:46:11.748349882 +0000
+++ b/rtl/hpp_crossbar.sv	2026-12-20 20:46:11.978026318 +0000
@@ -9,6 +9,7 @@
   input  logic         out_valid,
   input  logic         out_frame,
   input  logic         out_row,
+  input  logic         squelch,        // map_spe and map_j1 held at 0
   output logic         map_valid,
   output logic [127:0] map_data,
   output logic [15:0]  map_spe,
@@ -55,8 +56,8 @@
     end else begin
       map_valid <= out_valid;
       map_data <= out_valid ? cross_data : '0;
-      map_spe <= out_valid ? cross_spe : '0;
-      map_j1 <= out_valid ? cross_j1 : '0;
+      map_spe <= out_valid ? cross_spe & ~{16{squelch}} : '0;
+      map_j1 <= out_valid ? cross_j1 & ~{16{squelch}} : '0;
       map_frame <= out_frame;
       map_row <= out_row;
     end
diff -ru a/rtl/marietta_hpp.sv b/rtl/marietta_hpp.sv
--- a/rtl/marietta_hpp.sv	2026-12-20 20:46:11.749260191 +0000
+++ b/rtl/marietta_hpp.sv	2026-12-20 20:46:13.476425244 +0000
@@ -105,6 +105,7 @@
   logic [7:0]    pass_last;
   logic [7:0]    pass_max;
   logic          pass_max_clear;
+  logic          squelch;
 
   // Scan chains are stitched in the layout
   assign scan_out = '0;
@@ -269,6 +270,7 @@
     .out_valid   (out_valid),
     .out_frame   (out_frame),
     .out_row     (out_row),
+    .squelch     (squelch),
     .map_valid   (map_valid),
     .map_data    (map_data),
     .map_spe     (map_spe),
@@ -329,7 +331,8 @@
     .pass_ais        (pass_ais),
     .pass_last       (pass_last),
     .pass_max        (pass_max),
-    .pass_max_clear  (pass_max_clear)
+    .pass_max_clear  (pass_max_clear),
+    .squelch         (squelch)
   );
 
   hpp_cfg_response u_cfg_response (
