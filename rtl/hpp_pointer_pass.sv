// Pointer pass: capture, walk, pointer table and justification counters.
module hpp_pointer_pass #(
  parameter int ENGINES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush_n,
  input  logic          scan_en,
  input  logic          live_valid,
  input  logic [127:0]  live_data,
  input  logic [3:0]    live_row,
  input  logic [10:0]   live_index,
  input  logic          realign,
  input  logic          load_active,
  output logic [3071:0] active_table,
  input  logic [7:0]    status_slot,
  output logic [15:0]   status_entry,
  input  logic          count_req,
  input  logic [7:0]    count_slot,
  output logic          count_ack,
  output logic [9:0]    count_inc,
  output logic [9:0]    count_dec,
  output logic          init_done,
  output logic          pass_abort,
  output logic          pass_lop,
  output logic          pass_ais,
  output logic [7:0]    pass_last,
  output logic [7:0]    pass_max,
  input  logic          pass_max_clear
);

  // ENGINE COUNT
  // The context memories give four slots per read and write pair, so exactly four
  // engines meet the pass budget. Any other value stops elaboration here.
  if (ENGINES != 4) begin : g_engines_not_four
    hpp_engine_count_must_be_four u_engine_count ();
  end

  // INIT SWEEP
  logic [5:0] init_address;
  logic       init_write;

  assign init_write = ~init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= 6'd0;
      init_done    <= 1'b0;
    end else if (init_write) begin
      init_address <= init_address + 6'd1;
      init_done    <= init_address == 6'd63;
    end
  end

  // CAPTURE
  logic         word_write;
  logic         word_h2;
  logic [3:0]   word_position;
  logic         realign_seen;
  logic         pass_start;
  logic [1:0]   half_ready;
  logic [1:0]   half_release;
  logic [239:0] half_lanes;

  hpp_capture u_capture (
    .clk           (clk),
    .flush_n       (flush_n),
    .scan_en       (scan_en),
    .live_valid    (live_valid),
    .live_data     (live_data),
    .live_row      (live_row),
    .live_index    (live_index),
    .realign       (realign),
    .word_write    (word_write),
    .word_h2       (word_h2),
    .word_position (word_position),
    .realign_seen  (realign_seen),
    .fetch_start   (pass_start),
    .fetch_stop    (realign_seen),
    .half_release  (half_release),
    .half_ready    (half_ready),
    .half_lanes    (half_lanes)
  );

  // PASS CONTROL
  logic       h1_first;
  logic       h2_first;
  logic       h2_last;
  logic       armed;          // H1 words of this frame taken since the last realignment
  logic       walk_done;
  logic [4:0] resolve;        // steps 1 to 5 of the path resolution
  logic       pass_end;       // step 6, last entries of the next bank written
  logic       pending_load;
  logic [7:0] pass_time;      // cycles since the last H2 word was presented

  assign h1_first   = word_write & ~word_h2 & (word_position == 4'd0);
  assign h2_first   = word_write & word_h2 & (word_position == 4'd0);
  assign h2_last    = word_write & word_h2 & (word_position == 4'd11);
  assign pass_start = h2_first & armed & ~realign_seen;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      armed        <= 1'b0;
      resolve      <= 5'd0;
      pass_end     <= 1'b0;
      pending_load <= 1'b0;
    end else begin
      armed        <= ~realign_seen & (armed | h1_first);
      resolve      <= {5{~realign_seen}} & {resolve[3:0], walk_done};
      pass_end     <= ~realign_seen & resolve[4];
      pending_load <= pass_end | (pending_load & ~pass_start & ~load_active);
    end
  end

  // PASS TIME
  // The count is clocked only while it runs. Its gate also opens during the
  // flush, so that a simulation whose flush starts low still clears it.
  logic time_clk;

  hpp_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (h2_last | (pass_time != 8'd255) | ~flush_n),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge flush_n) begin
    if (!flush_n) begin
      pass_time <= 8'd0;
    end else begin
      // The last H2 word is seen here one cycle after it was presented.
      if (h2_last) begin
        pass_time <= 8'd2;
      end else if (pass_time != 8'd255) begin
        pass_time <= pass_time + 8'd1;
      end
    end
  end

  // FLAGS CLEAR
  // The active flags are cleared when alignment is lost or moved. A flush gives no
  // realignment pulse, so the first word after it does the same.
  logic fresh;          // no word since the last flush
  logic clear_flags;

  assign clear_flags = realign_seen | (fresh & live_valid);

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      fresh <= 1'b1;
    end else if (live_valid) begin
      fresh <= 1'b0;
    end
  end

  // PASS STATUS
  // A flush holds the pass control in reset, so the abort it causes is seen here
  // in the system reset domain.
  logic pass_open;
  logic abort_now;
  logic record_clk;

  assign abort_now = pass_open & ~pass_end & (realign_seen | ~flush_n);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open  <= 1'b0;
      pass_abort <= 1'b0;
    end else begin
      pass_open  <= pass_start | (pass_open & ~pass_end & ~abort_now);
      pass_abort <= abort_now;
    end
  end

  // The pass times reach FLAGS_READ, so their gate also opens during reset.
  hpp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (pass_end | pass_max_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_last <= 8'd0;
      pass_max  <= 8'd0;
    end else begin
      if (pass_end) begin
        pass_last <= pass_time;
      end
      if (pass_max_clear) begin
        pass_max <= pass_end ? pass_time : 8'd0;
      end else if (pass_end & (pass_time > pass_max)) begin
        pass_max <= pass_time;
      end
    end
  end

  // WALK
  logic        result_valid;
  logic [5:0]  result_step;
  logic [63:0] result_entries;

  // FLUSH TO THE WALK
  logic flush_sync_n;   // flush, asserted and released on clock edges

  hpp_sync_bit u_flush_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_n),
    .data_out (flush_sync_n)
  );

  hpp_walk #(
    .ENGINES (ENGINES)
  ) u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .walk_start     (pass_start),
    .walk_stop      (realign_seen | ~flush_sync_n),
    .init_write     (init_write),
    .init_address   (init_address),
    .half_ready     (half_ready),
    .half_lanes     (half_lanes),
    .half_release   (half_release),
    .result_valid   (result_valid),
    .result_step    (result_step),
    .result_entries (result_entries),
    .walk_done      (walk_done)
  );

  // ALARM SUMMARY
  // Entry bits 14:13 are the low bits of the stepped slot's new state, which
  // tell LOP and LOP-C (2'b10) and AIS and AIS-C (2'b01) from the rest.
  logic [ENGINES-1:0] step_lop;
  logic [ENGINES-1:0] step_ais;

  for (genvar e = 0; e < ENGINES; e++) begin : g_alarm
    assign step_lop[e] = result_entries[16 * e + 13 +: 2] == 2'b10;
    assign step_ais[e] = result_entries[16 * e + 13 +: 2] == 2'b01;
  end

  assign pass_lop = result_valid & (|step_lop);
  assign pass_ais = result_valid & (|step_ais);

  // POINTER TABLE
  logic [383:0] head_flags;

  hpp_pointer_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_step    (result_step),
    .result_entries (result_entries),
    .resolve_step   ({pass_end, resolve}),
    .load_all       (load_active & pending_load),
    .load_flags     (load_active | clear_flags),
    .active_table   (active_table),
    .head_flags     (head_flags),
    .status_slot    (status_slot),
    .status_entry   (status_entry)
  );

  // JUSTIFICATION COUNTERS
  hpp_just_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .init_write   (init_write),
    .init_address (init_address),
    .sweep_soon   (resolve[4]),
    .sweep_start  (pass_end),
    .head_flags   (head_flags),
    .count_req    (count_req),
    .count_slot   (count_slot),
    .count_ack    (count_ack),
    .count_inc    (count_inc),
    .count_dec    (count_dec)
  );

endmodule
