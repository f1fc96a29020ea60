// Next and active pointer-table banks of one lane, with path resolution inside its STS-3s.
module hpp_table_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         walk_write,
  input  logic [3:0]   walk_position,
  input  logic [15:0]  walk_entry,
  input  logic [1:0]   summary_group,   // group whose forward summary is presented
  output logic [14:0]  forward_summary, // {found, norm, inc, dec, ptr, bad} of the presented STS-3
  output logic [7:0]   backward_summary,// group q at [2 q +: 2], {found, bad}
  input  logic [3:0]   group_write,     // one-hot, resolved entries of group q are written
  input  logic [13:0]  carry_head,      // {norm, inc, dec, ptr, bad} of the path open before the written STS-3
  input  logic [3:0]   bad_after,       // group q: a failed member follows the STS-3 in its path
  input  logic         load_all,
  input  logic         load_flags,
  output logic [191:0] active_entries,  // word position w at [16 w +: 16]
  output logic [23:0]  head_flags       // {dec, inc} of word position w at [2 w +: 2], members 0
);

  localparam logic [15:0] RESET_ENTRY = 16'h4000;   // LOP, not valid
  localparam logic [2:0]  NORM        = 3'd0;
  localparam logic [2:0]  CONC        = 3'd4;

  logic [15:0] next_entry [12];

  // SLOT CLASSES
  // Word position w holds STS-1 number 48 (w mod 4) + 3 L + w / 4, so the STS-3 of
  // group q sits at word positions q, q + 4 and q + 8 in STS-1 order.
  logic [11:0] is_head;
  logic [11:0] failed;          // member not in CONC
  logic [12:0] own_head [12];   // {norm, inc, dec, ptr}

  for (genvar w = 0; w < 12; w++) begin : g_class
    assign is_head[w]  = ~next_entry[w][15];
    assign failed[w]   = next_entry[w][15] & (next_entry[w][15:13] != CONC);
    assign own_head[w] = {next_entry[w][15:13] == NORM, next_entry[w][11:0]};

    assign head_flags[2 * w +: 2] = {2{is_head[w]}} & {next_entry[w][10], next_entry[w][11]};
  end

  // STS-3 PATHS
  logic [14:0] group_forward [4];

  for (genvar q = 0; q < 4; q++) begin : g_group
    logic [13:0] head_before [4];   // {head, bad} open before slot m
    logic [2:0]  bad_behind;        // a failed member follows slot m in its path
    logic        before_first;

    // forward, from the carried path
    assign head_before[0] = carry_head;

    for (genvar m = 0; m < 3; m++) begin : g_forward
      localparam int W = q + 4 * m;

      assign head_before[m + 1] = is_head[W] ? {own_head[W], 1'b0} : {head_before[m][13:1], head_before[m][0] | failed[W]};
    end

    // backward, from the path that goes on into later STS-3s
    assign bad_behind[2] = bad_after[q];
    assign bad_behind[1] = ~is_head[q + 8] & (failed[q + 8] | bad_behind[2]);
    assign bad_behind[0] = ~is_head[q + 4] & (failed[q + 4] | bad_behind[1]);
    assign before_first  = ~is_head[q] & (failed[q] | (~is_head[q + 4] & (failed[q + 4] | failed[q + 8])));

    // The forward summary starts from an empty path, so that without a head it
    // carries only the failures of its own members.
    assign group_forward[q][14]   = |{is_head[q], is_head[q + 4], is_head[q + 8]};
    assign group_forward[q][13:1] = is_head[q + 8] ? own_head[q + 8] : is_head[q + 4] ? own_head[q + 4] : own_head[q];
    assign group_forward[q][0]    = is_head[q + 8] ? 1'b0 : is_head[q + 4] ? failed[q + 8] : failed[q] | failed[q + 4] | failed[q + 8];

    assign backward_summary[2 * q +: 2] = {group_forward[q][14], before_first};

    // NEXT BANK
    for (genvar m = 0; m < 3; m++) begin : g_next
      localparam int W = q + 4 * m;

      logic [15:0] resolved;
      logic        member_valid;
      logic        enable;
      logic        gated_clk;
      logic [15:0] stored;

      assign member_valid = (next_entry[W][15:13] == CONC) & head_before[m][13] & ~head_before[m][0] & ~bad_behind[m];
      assign resolved     = is_head[W] ? {next_entry[W][15:13], own_head[W][12] & ~bad_behind[m], next_entry[W][11:0]}
                                       : {next_entry[W][15:13], member_valid, head_before[m][12:1]};
      assign enable       = (walk_write & (walk_position == 4'(W))) | group_write[q];

      hpp_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= RESET_ENTRY;
        end else begin
          stored <= group_write[q] ? resolved : walk_entry;
        end
      end

      assign next_entry[W] = stored;
    end
  end

  always_comb begin
    forward_summary = group_forward[0];
    for (int q = 1; q < 4; q++) begin
      if (summary_group == 2'(q)) begin
        forward_summary = group_forward[q];
      end
    end
  end

  // ACTIVE BANK
  // State, valid and pointer load only after a completed pass. The flags load at
  // every load point and are cleared when there is nothing new. Both gates also
  // open while in reset, so that a simulation whose reset starts low, with no
  // falling edge, still resets the bank that the outputs show.
  logic all_clk;
  logic flags_clk;

  hpp_clock_gate u_all_gate (
    .clk         (clk),
    .enable      (load_all | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (all_clk)
  );

  hpp_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (load_flags | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  for (genvar w = 0; w < 12; w++) begin : g_active
    logic [13:0] held;    // {state, valid, ptr}
    logic [1:0]  flags;   // {inc, dec}

    always_ff @(posedge all_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= {RESET_ENTRY[15:12], RESET_ENTRY[9:0]};
      end else begin
        held <= {next_entry[w][15:12], next_entry[w][9:0]};
      end
    end

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= RESET_ENTRY[11:10];
      end else begin
        flags <= {2{load_all}} & next_entry[w][11:10];
      end
    end

    assign active_entries[16 * w +: 16] = {held[13:10], flags, held[9:0]};
  end

endmodule
