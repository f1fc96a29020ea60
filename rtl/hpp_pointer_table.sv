// Pointer table in lane slices, with head resolution and the status read.
module hpp_pointer_table (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          result_valid,
  input  logic [5:0]    result_step,
  input  logic [63:0]   result_entries,
  input  logic [5:0]    resolve_step,   // one-hot, bit k in step k + 1
  input  logic          load_all,
  input  logic          load_flags,
  output logic [3071:0] active_table,
  output logic [383:0]  head_flags,     // STS-1 n: {dec, inc} at [2 n +: 2]
  input  logic [7:0]    status_slot,
  output logic [15:0]   status_entry  // two cycles after status_slot
);

  // RESOLUTION STEPS
  // Step 1 is the first cycle after the walk's last write-back. The lanes present
  // the STS-3s of group q in step q + 1, the resolver carries them in step q + 2
  // and the lanes write them in step q + 3, so group 3 ends the pass in step 6.
  logic [1:0] summary_group;
  logic       group_first;
  logic [3:0] group_write;

  always_comb begin
    summary_group = 2'd0;
    if (resolve_step[1]) begin
      summary_group = 2'd1;
    end else if (resolve_step[2]) begin
      summary_group = 2'd2;
    end else if (resolve_step[3]) begin
      summary_group = 2'd3;
    end
  end

  assign group_first = resolve_step[1];
  assign group_write = resolve_step[5:2];

  // LANES
  logic [239:0] forward_summaries;
  logic [127:0] backward_summaries;
  logic [223:0] carries;
  logic [63:0]  bad_after;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        walk_write;
    logic [7:0]  lane_backward;
    logic [3:0]  lane_bad_after;
    logic [23:0] lane_flags;

    assign walk_write = result_valid & (result_step[1:0] == 2'(lane / 4));

    for (genvar q = 0; q < 4; q++) begin : g_sts3
      assign backward_summaries[2 * (16 * q + lane) +: 2] = lane_backward[2 * q +: 2];
      assign lane_bad_after[q] = bad_after[16 * q + lane];
    end

    hpp_table_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .walk_write       (walk_write),
      .walk_position    (result_step[5:2]),
      .walk_entry       (result_entries[16 * (lane % 4) +: 16]),
      .summary_group    (summary_group),
      .forward_summary  (forward_summaries[15 * lane +: 15]),
      .backward_summary (lane_backward),
      .group_write      (group_write),
      .carry_head       (carries[14 * lane +: 14]),
      .bad_after        (lane_bad_after),
      .load_all         (load_all),
      .load_flags       (load_flags),
      .active_entries   (active_table[192 * lane +: 192]),
      .head_flags       (lane_flags)
    );

    // Word position w of lane L carries STS-1 number 48 (w mod 4) + 3 L + w / 4.
    for (genvar w = 0; w < 12; w++) begin : g_flags
      assign head_flags[2 * (48 * (w % 4) + 3 * lane + w / 4) +: 2] = lane_flags[2 * w +: 2];
    end
  end

  hpp_head_resolve u_resolve (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold_enable        (|resolve_step[3:0]),
    .carry_enable       (|resolve_step[4:1]),
    .group_first        (group_first),
    .forward_summaries  (forward_summaries),
    .backward_summaries (backward_summaries),
    .carries            (carries),
    .bad_after          (bad_after)
  );

  // STATUS READ
  // Slot n is STS-1 m = n mod 3 of STS-3 s = n / 3, so it sits in lane s mod 16
  // at word position 4 m + s / 16. Each lane picks by word position into a
  // register beside its table, and the lane is picked in the next cycle, because
  // the read crosses the whole strip. The configuration port holds status_slot
  // for both cycles.
  logic [5:0]  status_sts3;
  logic [1:0]  status_member;
  logic [3:0]  status_lane;
  logic [3:0]  status_position;
  logic [3:0]  status_lane_q;
  logic [15:0] lane_pick [16];

  assign status_sts3     = 6'(status_slot / 8'd3);
  assign status_member   = 2'(status_slot % 8'd3);
  assign status_lane     = status_sts3[3:0];
  assign status_position = {status_member, status_sts3[5:4]};

  for (genvar lane = 0; lane < 16; lane++) begin : g_pick
    logic [15:0] position_entry;

    always_comb begin
      position_entry = 16'd0;
      for (int position = 0; position < 12; position++) begin
        if (status_position == 4'(position)) begin
          position_entry = active_table[192 * lane + 16 * position +: 16];
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_pick[lane] <= position_entry;
    end
  end

  always_ff @(posedge clk) begin
    status_lane_q <= status_lane;
    status_entry <= lane_pick[status_lane_q];
  end

endmodule
