diff --git a/design.json b/design.json
index 572fd0a..398c935 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=alignment",
       "+test=config",
       "+test=swap_stopped",
-      "+test=alarms"
+      "+test=alarms",
+      "+test=squelch",
+      "+test=squelch_resets"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/marietta_hpp_tb.sv b/tb/marietta_hpp_tb.sv
index 0eb4b90..02354a9 100644
--- a/tb/marietta_hpp_tb.sv
+++ b/tb/marietta_hpp_tb.sv
@@ -9,6 +9,7 @@ module marietta_hpp_tb;
   localparam int LatencyLimit = 48;      // sys_clk cycles from word k+192 to the output of word k
   localparam int ReadyLimit = 100;
   localparam int ErrorLimit = 10;
+  localparam int SquelchEdges = 5;       // edges from the SQUELCH word taken to the first changed word sampled
 
   // LINE PROGRAM WORD FLAGS
   localparam int LineReset = 1;
@@ -112,6 +113,20 @@ module marietta_hpp_tb;
   int     release_cycle = -1;
   logic [31:0] rng = 32'd1;
 
+  // squelch
+  int     squelch_edge = 0;                   // rising edges of sys_clk
+  bit     squelch_shown = 1'b0;
+  int     squelch_model = 0;                  // 0 open, 1 squelched, 2 either
+  bit     squelch_offered = 1'b0;             // the request word offered is an accepted SQUELCH
+  bit     squelch_value = 1'b0;
+  int     squelch_number = 0;
+  int     squelch_exact_planned = 0;
+  int     squelch_exact_checked = 0;
+  bit     word_checked = 1'b0;
+  int     word_squelch = 2;                   // 0 open, 1 squelched, 2 no flags to show it
+  int     word_number = 0;
+  int     informed_edge = -1;                 // last edge that sampled a word showing the squelch
+
   logic [15:0] pointer_words [MaxFrames * 192];
   logic [15:0] tables [MaxTables][192];
   logic [63:0] pages [MaxPages][12];
@@ -368,11 +383,15 @@ module marietta_hpp_tb;
     cfg_req_valid = 1'b1;
     cfg_req_data = word;
     cfg_req_last = last;
+    squelch_offered = last && response.header[31:24] == 8'h70;
+    squelch_value = word[0];
+    squelch_number = response.number;
     while (cfg_req_ready !== 1'b1)
       @(negedge sys_clk);
     if (last)
       expected.push_back(response);
     @(negedge sys_clk);
+    squelch_offered = 1'b0;
     req_streak++;
     if (req_streak > req_streak_max)
       req_streak_max = req_streak;
@@ -420,6 +439,8 @@ module marietta_hpp_tb;
           case_error("cfg.txt has a bad BP line");
       end else if (key == "F") begin
         print_pass_figure = 1'b1;
+      end else if (key == "SX") begin
+        r = $fscanf(cfg_fd, "%d", squelch_exact_planned);
       end else if (key == "Q") begin
         r = $fscanf(cfg_fd, "%d", count);
         for (int k = 0; k < count; k++)
@@ -533,6 +554,8 @@ module marietta_hpp_tb;
         mismatch($sformatf("response changed while not taken: %h/%b to %h/%b", rsp_held_data, rsp_held_last,
                            cfg_rsp_data, cfg_rsp_last));
       end
+      if (cfg_rsp_valid === 1'b1 && !rsp_data_phase && expected.size() > 0)
+        squelch_header(expected[0].number);
       if (hold_left == 0 && hold_percent > 0 && random_percent() < hold_percent)
         hold_left = 1 + random_below(hold_max);
       if (hold_left > 0) begin
@@ -559,6 +582,116 @@ module marietta_hpp_tb;
     end
   end
 
+  // SQUELCH
+  // Changes taken and not yet seen on the mapper port, in order. Each shows
+  // from the first word sampled SquelchEdges edges after its request word was
+  // taken when no response was outstanding and cfg_rsp_ready stayed high, and
+  // otherwise at the latest from the first word sampled with its response
+  // header.
+  typedef struct packed {
+    logic        value;
+    logic        exact;
+    logic [31:0] number;
+    logic [31:0] taken;
+    logic [31:0] header;                      // edge that first samples the header, 0 before
+  } squelch_change_t;
+
+  squelch_change_t squelch_changes[$];
+
+  function automatic string squelch_name(int state);
+    return (state == 1) ? "squelched" : "open";
+  endfunction
+
+  task automatic squelch_header(int number);
+    for (int k = 0; k < squelch_changes.size(); k++)
+      if (int'(squelch_changes[k].number) == number && squelch_changes[k].header == 0)
+        squelch_changes[k].header = squelch_edge + 1;
+  endtask
+
+  task automatic squelch_word();
+    int              forced;
+    int              possible;
+    int              shown;
+    bit              value;
+    string           how;
+    string           rule;
+    squelch_change_t change;
+
+    // changes that must and that may have shown by this edge
+    forced = 0;
+    possible = 0;
+    for (int k = 0; k < squelch_changes.size(); k++) begin
+      change = squelch_changes[k];
+      if (squelch_edge < int'(change.taken) + SquelchEdges)
+        break;
+      possible = k + 1;
+      if (change.exact || (change.header != 0 && squelch_edge >= int'(change.header)))
+        forced = k + 1;
+    end
+
+    // the earliest state in order that the word agrees with
+    shown = forced;
+    if (word_squelch != 2) begin
+      shown = -1;
+      value = squelch_shown;
+      for (int k = 0; k <= possible && shown < 0; k++) begin
+        if (k > 0)
+          value = squelch_changes[k - 1].value;
+        if (k >= forced && int'(value) == word_squelch)
+          shown = k;
+      end
+      if (shown < 0) begin
+        if (squelch_changes.size() == 0)
+          mismatch($sformatf("mapper word %0d sampled at edge %0d is %s, expected %s", word_number, squelch_edge,
+                             squelch_name(word_squelch), squelch_name(squelch_shown)));
+        else
+          mismatch($sformatf("mapper word %0d sampled at edge %0d is %s: SQUELCH of request %0d taken at edge %0d, %s",
+                             word_number, squelch_edge, squelch_name(word_squelch), squelch_changes[0].number,
+                             squelch_changes[0].taken,
+                             squelch_changes[0].exact ? $sformatf("exact change due at edge %0d",
+                                                                  squelch_changes[0].taken + SquelchEdges)
+                                                      : $sformatf("header at edge %0d", squelch_changes[0].header)));
+        shown = forced;
+      end
+    end
+
+    // changes now shown
+    for (int k = 0; k < shown; k++) begin
+      change = squelch_changes.pop_front();
+      squelch_shown = change.value;
+      if (k == shown - 1 && word_squelch != 2 && change.exact && informed_edge == squelch_edge - 1 &&
+          squelch_edge == int'(change.taken) + SquelchEdges)
+        squelch_exact_checked++;
+      how = (word_squelch == 2) ? "due by word" : "first changed word";
+      rule = change.exact ? "exact" : $sformatf("header at edge %0d", change.header);
+      $display("INFO squelch %0d by request %0d: taken at edge %0d, %s %0d sampled at edge %0d, %0d edges later (%s)",
+               change.value, change.number, change.taken, how, word_number, squelch_edge,
+               squelch_edge - int'(change.taken), rule);
+    end
+    if (word_squelch != 2)
+      informed_edge = squelch_edge;
+  endtask
+
+  // The word checked at the falling edge is sampled here, before a request
+  // word taken at this edge counts.
+  always @(posedge sys_clk) begin : squelch_edges
+    if (started && !ending) begin
+      squelch_edge++;
+      if (word_checked)
+        squelch_word();
+      word_checked = 1'b0;
+      if (squelch_offered && cfg_req_valid === 1'b1 && cfg_req_ready === 1'b1)
+        squelch_changes.push_back('{squelch_value, expected.size() == 1, squelch_number, squelch_edge, 0});
+      for (int k = 0; k < squelch_changes.size(); k++)
+        if (cfg_rsp_ready !== 1'b1 && squelch_edge < int'(squelch_changes[k].taken) + SquelchEdges)
+          squelch_changes[k].exact = 1'b0;
+      if (!sys_rst_n) begin
+        squelch_changes.delete();
+        squelch_shown = 1'b0;
+      end
+    end
+  end
+
   // EXPECTED OUTPUT RECORDS
   int          seg_required = 0;
   int          seg_optional = 0;
@@ -625,6 +758,8 @@ module marietta_hpp_tb;
                     run_page0, run_page1);
         more = 1'b1;
         return;
+      end else if (key == "SQ") begin
+        r = $fscanf(out_fd, "%d", squelch_model);
       end else if (key == "SG") begin
         r = $fscanf(out_fd, "%h %h", data_sig, flag_sig);
         rows_checked++;
@@ -693,6 +828,8 @@ module marietta_hpp_tb;
     logic [63:0]  select;
     logic [1:0]   flags;
     bit           match [2];
+    bit           open [2];
+    bit           shut;
     int           page [2];
     int           source;
     int           wait_cycles;
@@ -737,6 +874,7 @@ module marietta_hpp_tb;
     end
     page[0] = run_page0;
     page[1] = run_page1;
+    shut = map_spe === '0 && map_j1 === '0;
     for (int p = 0; p < 2; p++) begin
       for (int k = 0; k < 16; k++) begin
         select = pages[page[p]][run_idx % 12];
@@ -745,19 +883,27 @@ module marietta_hpp_tb;
         want_spe[p][15 - k] = input_spe[15 - source];
         want_j1[p][15 - k] = input_j1[15 - source];
       end
-      match[p] = map_data === want_data[p] && map_spe === want_spe[p] && map_j1 === want_j1[p];
+      open[p] = map_spe === want_spe[p] && map_j1 === want_j1[p];
+      match[p] = map_data === want_data[p] && ((open[p] && squelch_model != 1) || (shut && squelch_model != 0));
     end
     if ((page_ok0 && match[0]) || (page_ok1 && match[1])) begin
       page_ok0 = page_ok0 && match[0];
       page_ok1 = page_ok1 && match[1];
+
+      // squelch shown, checked at the edge that samples the word
+      word_squelch = (shut && ((page_ok0 && open[0]) || (page_ok1 && open[1]))) ? 2 : (shut ? 1 : 0);
+      word_number = out_words;
+      word_checked = 1'b1;
     end else begin
       // Only a plain literal is taken as a format string, so the message is built in two parts.
       mismatch({$sformatf("mapper word %0d (frame %0d word %0d, row %0d word %0d): data %h spe %h j1 %h, ",
                           out_words, run_fid, run_idx, run_idx / RowWords + 1, run_idx % RowWords, map_data,
                           map_spe, map_j1),
-                $sformatf("expected %h spe %h j1 %h (page %0d%s)", want_data[page_ok0 ? 0 : 1],
-                          want_spe[page_ok0 ? 0 : 1], want_j1[page_ok0 ? 0 : 1],
-                          page_ok0 ? run_page0 : run_page1, run_page0 != run_page1 ? other_page : "")});
+                $sformatf("expected %h spe %h j1 %h (page %0d%s%s)", want_data[page_ok0 ? 0 : 1],
+                          (squelch_model == 1) ? 16'h0 : want_spe[page_ok0 ? 0 : 1],
+                          (squelch_model == 1) ? 16'h0 : want_j1[page_ok0 ? 0 : 1],
+                          page_ok0 ? run_page0 : run_page1, run_page0 != run_page1 ? other_page : "",
+                          (squelch_model == 1) ? ", squelched" : (squelch_model == 2) ? ", or squelched" : "")});
     end
     if (map_frame !== (run_idx == 0) || map_row !== (run_idx % RowWords == 0))
       mismatch($sformatf("mapper word %0d (frame %0d word %0d): map_frame %b map_row %b", out_words, run_fid,
@@ -817,6 +963,12 @@ module marietta_hpp_tb;
     end
     $display("INFO %0d mapper words and %0d row signatures checked, %0d requests", out_words, rows_checked,
              request_count);
+    if (squelch_exact_planned > 0)
+      $display("INFO %0d of %0d planned squelch changes held to their exact word", squelch_exact_checked,
+               squelch_exact_planned);
+    if (squelch_exact_checked < squelch_exact_planned)
+      mismatch($sformatf("only %0d of %0d planned squelch changes were held to their exact word",
+                         squelch_exact_checked, squelch_exact_planned));
     end_run();
   end
 
