// H1 and H2 capture of row 4 and the prefetch of decoded pointer bytes for the walk.
module hpp_capture (
  input  logic           clk,
  input  logic           flush_n,
  input  logic           scan_en,
  input  logic           live_valid,
  input  logic [127:0]   live_data,
  input  logic [3:0]     live_row,
  input  logic [10:0]    live_index,
  input  logic           realign,
  output logic           word_write,       // H1 or H2 word taken this cycle
  output logic           word_h2,
  output logic [3:0]     word_position,
  output logic           realign_seen,
  input  logic           fetch_start,
  input  logic           fetch_stop,
  input  logic [1:0]     half_release,     // engines are done with a half buffer
  output logic [1:0]     half_ready,       // half buffer holds, or takes now, the next position
  output logic [239:0]   half_lanes        // 15 decoded bits per lane, lane 0 lowest
);

  localparam logic [9:0] LAST_OFFSET = 10'd782;

  // INPUT STAGE
  logic         live_capture;
  logic         live_h2;
  logic [127:0] word_data;
  logic         word_clk;

  assign live_capture = live_valid & (live_row == 4'd4) & (live_index < 11'd24);
  assign live_h2      = live_index[4:0] >= 5'd12;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      word_write   <= 1'b0;
      realign_seen <= 1'b0;
    end else begin
      word_write   <= live_capture;
      realign_seen <= realign;
    end
  end

  // The word registers load only with an H1 or H2 word, so they also hold the
  // capture memories' write data still between writes. Every use of them is
  // qualified by word_write.
  hpp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (live_capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data     <= live_data;
    word_h2       <= live_h2;
    word_position <= live_h2 ? live_index[3:0] - 4'd12 : live_index[3:0];
  end

  // POSITIONS 0 AND 1 IN FLOPS
  // The walk reads these from flops because at one word per cycle the capture
  // memories are written in every cycle until the last H2 word.
  logic [127:0] early_word [4];   // H1 0, H2 0, H1 1, H2 1

  for (genvar k = 0; k < 4; k++) begin : g_early
    localparam logic       IS_H2    = (k % 2) == 1;
    localparam logic [3:0] POSITION = 4'(k / 2);

    logic         early_enable;
    logic         early_clk;
    logic [127:0] stored;

    assign early_enable = word_write & (word_h2 == IS_H2) & (word_position == POSITION);

    hpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (early_enable),
      .test_enable (scan_en),
      .gated_clk   (early_clk)
    );

    always_ff @(posedge early_clk) begin
      stored <= word_data;
    end

    assign early_word[k] = stored;
  end

  // PREFETCH CONTROL
  logic       fetch_active;
  logic [3:0] fetch_position;
  logic       fetch_memory;      // position 2 or later, read from the capture memories
  logic [3:0] h2_position;       // last H2 word position written
  logic       h1_sent;
  logic       h2_sent;
  logic [1:0] h1_arriving;
  logic       h2_arriving;
  logic       h2_present;
  logic       loaded_a;
  logic       loaded_b;
  logic       full_a;
  logic       full_b;
  logic       read_h1;
  logic       read_h2;
  logic       source_ready;
  logic       load_a;
  logic       load_b;
  logic       advance;

  assign read_h1      = fetch_active & fetch_memory & ~h1_sent & ~word_write;
  assign read_h2      = fetch_active & fetch_memory & h1_sent & ~h2_sent & ~word_write & (fetch_position <= h2_position);
  assign source_ready = fetch_memory ? h2_present : (~fetch_position[0] | (h2_position != 4'd0));
  assign load_a       = fetch_active & source_ready & ~loaded_a & (~full_a | half_release[0]);
  assign load_b       = fetch_active & source_ready & ~loaded_b & (~full_b | half_release[1]);
  assign advance      = (loaded_a | load_a) & (loaded_b | load_b);
  assign half_ready   = {full_b | load_b, full_a | load_a};

  always_ff @(posedge clk) begin
    if (word_write & word_h2) begin
      h2_position <= word_position;
    end
  end

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      fetch_active   <= 1'b0;
      fetch_position <= 4'd0;
      fetch_memory   <= 1'b0;
      h1_sent        <= 1'b0;
      h2_sent        <= 1'b0;
      h1_arriving    <= 2'b00;
      h2_arriving    <= 1'b0;
      h2_present     <= 1'b0;
      loaded_a       <= 1'b0;
      loaded_b       <= 1'b0;
      full_a         <= 1'b0;
      full_b         <= 1'b0;
    end else begin
      h1_arriving <= {h1_arriving[0], read_h1};
      h2_arriving <= read_h2;
      if (fetch_stop) begin
        fetch_active <= 1'b0;
      end else if (fetch_start) begin
        fetch_active   <= 1'b1;
        fetch_position <= 4'd0;
        fetch_memory   <= 1'b0;
        h1_sent        <= 1'b0;
        h2_sent        <= 1'b0;
        h2_present     <= 1'b0;
        loaded_a       <= 1'b0;
        loaded_b       <= 1'b0;
        full_a         <= 1'b0;
        full_b         <= 1'b0;
      end else begin
        full_a <= load_a | (full_a & ~half_release[0]);
        full_b <= load_b | (full_b & ~half_release[1]);
        if (advance) begin
          fetch_active   <= fetch_active & (fetch_position != 4'd11);
          fetch_position <= fetch_position + 4'd1;
          fetch_memory   <= fetch_memory | fetch_position[0];
          h1_sent        <= 1'b0;
          h2_sent        <= 1'b0;
          h2_present     <= 1'b0;
          loaded_a       <= 1'b0;
          loaded_b       <= 1'b0;
        end else begin
          h1_sent    <= h1_sent | read_h1;
          h2_sent    <= h2_sent | read_h2;
          h2_present <= h2_present | h2_arriving;
          loaded_a   <= loaded_a | load_a;
          loaded_b   <= loaded_b | load_b;
        end
      end
    end
  end

  // CAPTURE MEMORIES
  logic         memory_enable;
  logic [5:0]   memory_address;
  logic [127:0] memory_data;    // lanes 0 to 7 in the upper half

  assign memory_enable  = word_write | read_h1 | read_h2;
  assign memory_address = word_write ? {1'b0, word_h2, word_position} : {1'b0, read_h2, fetch_position};

  hpp_sram_1p_64x64 u_memory_low_lanes (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (word_write),
    .addr       (memory_address),
    .write_data (word_data[127:64]),
    .read_data  (memory_data[127:64])
  );

  hpp_sram_1p_64x64 u_memory_high_lanes (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (word_write),
    .addr       (memory_address),
    .write_data (word_data[63:0]),
    .read_data  (memory_data[63:0])
  );

  // H1 HOLD
  logic [127:0] h1_hold;
  logic         h1_hold_clk;

  hpp_clock_gate u_h1_hold_gate (
    .clk         (clk),
    .enable      (h1_arriving[1]),
    .test_enable (scan_en),
    .gated_clk   (h1_hold_clk)
  );

  always_ff @(posedge h1_hold_clk) begin
    h1_hold <= memory_data;
  end

  // DECODE
  logic [127:0] source_h1;
  logic [127:0] source_h2;
  logic [239:0] decoded;

  always_comb begin
    if (fetch_memory) begin
      source_h1 = h1_hold;
      source_h2 = memory_data;
    end else if (fetch_position[0]) begin
      source_h1 = early_word[2];
      source_h2 = early_word[3];
    end else begin
      source_h1 = early_word[0];
      source_h2 = early_word[1];
    end
  end

  function automatic logic one_bit_at_most(input logic [3:0] bits);
    return (bits & (bits - 4'd1)) == 4'd0;
  endfunction

  for (genvar lane = 0; lane < 16; lane++) begin : g_decode
    logic [7:0] h1;
    logic [7:0] h2;
    logic [9:0] value;
    logic       normal;
    logic       enabled;
    logic       in_range;

    assign h1       = source_h1[127 - 8 * lane -: 8];
    assign h2       = source_h2[127 - 8 * lane -: 8];
    assign value    = {h1[1:0], h2};
    assign normal   = one_bit_at_most(h1[7:4] ^ 4'b0110);
    assign enabled  = one_bit_at_most(h1[7:4] ^ 4'b1001);
    assign in_range = value <= LAST_OFFSET;

    // {in_range, normal, ndf, concat, ais, value}
    assign decoded[15 * lane +: 15] = {in_range, normal, enabled & in_range, enabled & (&value), (&h1) & (&h2), value};
  end

  // HALF BUFFERS
  logic [119:0] half_a;
  logic [119:0] half_b;
  logic         half_a_clk;
  logic         half_b_clk;

  hpp_clock_gate u_half_a_gate (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (half_a_clk)
  );

  hpp_clock_gate u_half_b_gate (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (half_b_clk)
  );

  always_ff @(posedge half_a_clk) begin
    half_a <= decoded[119:0];
  end

  always_ff @(posedge half_b_clk) begin
    half_b <= decoded[239:120];
  end

  assign half_lanes = {half_b, half_a};

endmodule
