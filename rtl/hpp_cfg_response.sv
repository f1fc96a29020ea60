// Configuration response port registers and skid buffer.
module hpp_cfg_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic        push_ready,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_last
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [31:0] next_data;
  logic        next_last;
  logic [34:0] taken_state;
  logic [34:0] held_state;
  logic        skid_clk;
  logic        port_clk;

  assign push_ready = ~skid_valid;

  hpp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
  end

  always_comb begin
    next_data = '0;
    next_last = 1'b0;
    if (skid_valid) begin
      next_data = skid_data;
      next_last = skid_last;
    end else if (push) begin
      next_data = push_data;
      next_last = push_last;
    end
  end

  // Both next states are ready ahead of cfg_rsp_ready, which only picks one
  // of them, because it arrives late in the cycle.
  assign taken_state = {1'b0, skid_valid | push, next_data, next_last};
  assign held_state = cfg_rsp_valid ? {skid_valid | push, 1'b1, cfg_rsp_data, cfg_rsp_last} : taken_state;

  // With no word held, offered or shown the port registers load only zeros,
  // which they already hold. The gate also opens in reset, so that a
  // simulation whose reset starts low, with no falling edge, still clears
  // the port.
  hpp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (skid_valid | cfg_rsp_valid | push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data <= '0;
      cfg_rsp_last <= 1'b0;
    end else begin
      {skid_valid, cfg_rsp_valid, cfg_rsp_data, cfg_rsp_last} <= cfg_rsp_ready ? taken_state : held_state;
    end
  end

endmodule
