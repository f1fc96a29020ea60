// 192-word delay line and the position of the delayed stream.
module hpp_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         live_valid,
  input  logic [127:0] live_data,
  input  logic [3:0]   live_row,
  input  logic [6:0]   live_column,
  input  logic [3:0]   live_position,
  input  logic         aligned,
  input  logic         realign,
  output logic         load_active,
  output logic         entry_valid,      // table read stage
  output logic [3:0]   entry_position,
  output logic         tracker_valid,    // tracker stage
  output logic [127:0] delayed_data,
  output logic         payload,
  output logic         h3,
  output logic         first_byte,
  output logic [9:0]   offset,
  output logic         select_valid,     // crossbar input stage
  output logic [3:0]   select_position,
  output logic         out_valid,        // crossbar stage
  output logic         out_frame,
  output logic         out_row,
  output logic         copy_word,
  output logic [3:0]   copy_position,
  output logic         stream_quiet
);

  localparam logic [7:0] DELAY = 8'd192;
  localparam logic [7:0] QUIET_FILL = 8'd184;

  logic [7:0]  fill;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        issue;
  logic        wrap;
  logic [6:0]  column_delayed;
  logic [3:0]  row_delayed;
  logic        d1_valid;
  logic [3:0]  d1_row;
  logic [6:0]  d1_column;
  logic [9:0]  row_base;
  logic        d2_valid;
  logic [3:0]  d2_position;
  logic        d2_frame;
  logic        d2_row;
  logic        d2_copy;
  logic        t_valid;
  logic        t_frame;
  logic        t_row;
  logic        t_copy;
  logic        count_clk;
  logic        d1_clk;
  logic        d2_clk;

  // WRITE AND READ

  // Word k is read when word k + 192 is written, 64 addresses on
  assign issue = live_valid & (fill == DELAY) & ~realign;
  assign read_address = {write_address[7:6] + 2'd1, write_address[5:0]};

  // The aligning word itself counts as the first word of the new fill, and
  // the words of the old alignment still in the memory are never read.
  // The counters move only with a word or while not aligned. Their gate
  // also opens in reset, so that a simulation whose reset starts low, with
  // no falling edge, still clears the fill.
  hpp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (live_valid | ~aligned | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      write_address <= '0;
    end else begin
      if (!aligned) begin
        fill <= '0;
      end else if (live_valid & realign) begin
        fill <= 8'd1;
      end else if (live_valid & (fill != DELAY)) begin
        fill <= fill + 8'd1;
      end
      if (live_valid) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ram
    hpp_sram_2p_256x32 u_ram (
      .clk          (clk),
      .write_enable (live_valid),
      .write_addr   (write_address),
      .write_data   (live_data[(3-i)*32 +: 32]),
      .read_enable  (issue),
      .read_addr    (read_address),
      .read_data    (delayed_data[(3-i)*32 +: 32])
    );
  end

  // DELAYED POSITION

  // 192 words are 16 columns, so the word position is the live one
  assign wrap = (live_column < 7'd16);
  assign column_delayed = wrap ? live_column + 7'd74 : live_column - 7'd16;

  always_comb begin
    row_delayed = live_row;
    if (wrap) begin
      row_delayed = (live_row == 4'd1) ? 4'd9 : live_row - 4'd1;
    end
  end

  // The pointer table loads one word ahead of the first H3 word, so that
  // the H3 word is the first to read the new entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      load_active <= 1'b0;
    end else begin
      d1_valid <= issue;
      load_active <= issue & (row_delayed == 4'd4) & (column_delayed == 7'd1) & (live_position == 4'd11);
    end
  end

  // Position and offset registers carry no reset, as every use is
  // qualified by the valid beside them. Each stage loads only with a word.
  hpp_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_row <= row_delayed;
    d1_column <= column_delayed;
    entry_position <= live_position;
  end

  // OFFSET FROM H3

  // Offset of column 0 of each row, counted from row 4 column 3
  always_comb begin
    case (d1_row)
      4'd1:    row_base = 10'd519;
      4'd2:    row_base = 10'd606;
      4'd3:    row_base = 10'd693;
      4'd5:    row_base = 10'd84;
      4'd6:    row_base = 10'd171;
      4'd7:    row_base = 10'd258;
      4'd8:    row_base = 10'd345;
      4'd9:    row_base = 10'd432;
      default: row_base = 10'd1021;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_frame <= 1'b0;
      d2_row <= 1'b0;
      d2_copy <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d2_frame <= d1_valid & (d1_row == 4'd1) & (d1_column == 7'd0) & (entry_position == 4'd0);
      d2_row <= d1_valid & (d1_column == 7'd0) & (entry_position == 4'd0);
      d2_copy <= d1_valid & (d1_row == 4'd9) & (d1_column == 7'd89);
    end
  end

  hpp_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_position <= entry_position;
    payload <= (d1_column >= 7'd3);
    h3 <= (d1_row == 4'd4) & (d1_column == 7'd2);
    first_byte <= (d1_row == 4'd4) & (d1_column == 7'd3);
    offset <= row_base + {3'd0, d1_column};
  end

  // TRACKER AND CROSSBAR STAGES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_frame <= 1'b0;
      t_row <= 1'b0;
      t_copy <= 1'b0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_row <= 1'b0;
      copy_word <= 1'b0;
    end else begin
      t_valid <= d2_valid;
      t_frame <= d2_frame;
      t_row <= d2_row;
      t_copy <= d2_copy;
      out_valid <= t_valid;
      out_frame <= t_frame;
      out_row <= t_row;
      copy_word <= t_copy;
    end
  end

  always_ff @(posedge clk) begin
    select_position <= d2_position;
    copy_position <= select_position;
  end

  // Stage valids for the gates of the trackers and the crossbar
  assign entry_valid = d1_valid;
  assign tracker_valid = d2_valid;
  assign select_valid = t_valid;

  // A copy started while the fill is under 184 words loads each select register
  // at least nine cycles before the first word of its position needs it.
  assign stream_quiet = (fill < QUIET_FILL) & ~d1_valid & ~d2_valid & ~t_valid;

endmodule
