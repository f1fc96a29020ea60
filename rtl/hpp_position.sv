// Frame position counter and alignment of the incoming word stream.
module hpp_position (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [129:0] word,            // {frame, row, data}
  output logic         live_valid,
  output logic [127:0] live_data,
  output logic [3:0]   live_row,        // 1 to 9
  output logic [10:0]  live_index,      // 0 to 1079
  output logic [6:0]   live_column,     // 0 to 89
  output logic [3:0]   live_position,   // word position, 0 to 11
  output logic         aligned,
  output logic         realign          // with the first word of a realignment, or on a loss
);

  logic word_frame;
  logic word_row;
  logic last_position;
  logic last_column;
  logic last_row;
  logic column_end;
  logic row_end;
  logic frame_end;
  logic start;                          // align, or realign at a frame marker out of place
  logic lost;                           // row marker out of place
  logic advance;
  logic accept;                         // the word enters the live stage
  logic live_clk;

  assign word_frame = word[129];
  assign word_row = word[128];

  // Where the next word is expected. Word position 11, column 89 and row 9
  // are kept as flags to keep the compares off the path into the counters.
  assign column_end = last_position;
  assign row_end = column_end & last_column;
  assign frame_end = row_end & last_row;

  assign start = word_valid & word_frame & (~aligned | ~frame_end);
  assign lost = word_valid & aligned & word_row & ~row_end;
  assign advance = word_valid & aligned & ~start & ~lost;
  assign accept = start | advance;

  // LIVE STAGE

  // The live word and its position load only with a word that is taken,
  // which also holds the delay-line write data while nothing is written.
  hpp_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_data <= word[127:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      live_valid <= 1'b0;
      realign <= 1'b0;
    end else begin
      live_valid <= accept;
      realign <= (start & aligned) | lost;
      if (start) begin
        aligned <= 1'b1;
      end else if (lost) begin
        aligned <= 1'b0;
      end
    end
  end

  // The position is loaded by the aligning word, so it needs no reset
  always_ff @(posedge live_clk) begin
    if (start) begin
      live_row <= 4'd1;
      live_index <= '0;
      live_column <= '0;
      live_position <= '0;
      last_position <= 1'b0;
      last_column <= 1'b0;
      last_row <= 1'b0;
    end else begin
      live_index <= row_end ? 11'd0 : live_index + 11'd1;
      live_position <= column_end ? 4'd0 : live_position + 4'd1;
      last_position <= (live_position == 4'd10);
      if (row_end) begin
        live_column <= '0;
        live_row <= frame_end ? 4'd1 : live_row + 4'd1;
        last_column <= 1'b0;
        last_row <= (live_row == 4'd8);
      end else if (column_end) begin
        live_column <= live_column + 7'd1;
        last_column <= (live_column == 7'd88);
      end
    end
  end

endmodule
