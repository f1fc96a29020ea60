// Path carries across the STS-3s in STS-1 order, one group of 16 STS-3s per cycle.
module hpp_head_resolve (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         hold_enable,        // the lanes present a group's summaries
  input  logic         carry_enable,       // the held summaries are those of a group
  input  logic         group_first,        // the held summaries are those of group 0
  input  logic [239:0] forward_summaries,  // lane L at [15 L +: 15], {found, norm, inc, dec, ptr, bad}
  input  logic [127:0] backward_summaries, // STS-3 s at [2 s +: 2], {found, bad}
  output logic [223:0] carries,            // lane L at [14 L +: 14], {norm, inc, dec, ptr, bad}
  output logic [63:0]  bad_after           // STS-3 s: a failed member follows it in its path
);

  // STAGE CLOCKS
  // Both stages run only during the four groups of a path resolution. Their
  // registers are read only by the group writes, so they may hold anything
  // between passes.
  logic hold_clk;
  logic carry_clk;

  hpp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  hpp_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  // SUMMARIES
  logic [14:0] forward_held [16];
  logic [1:0]  backward_held [64];

  for (genvar lane = 0; lane < 16; lane++) begin : g_forward_held
    always_ff @(posedge hold_clk) begin
      forward_held[lane] <= forward_summaries[15 * lane +: 15];
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_backward_held
    always_ff @(posedge hold_clk) begin
      backward_held[s] <= backward_summaries[2 * s +: 2];
    end
  end

  // FORWARD CHAIN
  // The path open at the end of a group carries into the next one. Before the
  // first head the carry is 0, which gives a member no head.
  logic [13:0] running;
  logic [13:0] chain [17];

  assign chain[0] = group_first ? 14'd0 : running;

  for (genvar lane = 0; lane < 16; lane++) begin : g_chain
    assign chain[lane + 1] = forward_held[lane][14] ? forward_held[lane][13:0]
                                                    : {chain[lane][13:1], chain[lane][0] | forward_held[lane][0]};

    always_ff @(posedge carry_clk) begin
      carries[14 * lane +: 14] <= chain[lane];
    end
  end

  always_ff @(posedge carry_clk) begin
    running <= chain[16];
  end

  // BACKWARD CHAIN
  // Failures run back to the nearest head, first within each group of 16 STS-3s
  // and then across the groups.
  logic [1:0] later [64];       // {found, bad} of the later STS-3s of the same group
  logic [1:0] group_total [4];
  logic [3:0] group_after;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign later[16 * g + 15] = 2'b00;

    for (genvar k = 0; k < 15; k++) begin : g_within
      localparam int S = 16 * g + 14 - k;

      assign later[S] = backward_held[S + 1][1] ? backward_held[S + 1]
                                                 : {later[S + 1][1], later[S + 1][0] | backward_held[S + 1][0]};
    end

    assign group_total[g] = backward_held[16 * g][1] ? backward_held[16 * g]
                                                     : {later[16 * g][1], later[16 * g][0] | backward_held[16 * g][0]};
  end

  assign group_after[3] = 1'b0;

  for (genvar g = 0; g < 3; g++) begin : g_across
    assign group_after[g] = group_total[g + 1][0] | (~group_total[g + 1][1] & group_after[g + 1]);
  end

  for (genvar s = 0; s < 64; s++) begin : g_after
    always_ff @(posedge carry_clk) begin
      bad_after[s] <= later[s][0] | (~later[s][1] & group_after[s / 16]);
    end
  end

endmodule
