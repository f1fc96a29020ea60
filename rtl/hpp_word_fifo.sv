// Eight-word FIFO from the line clock to the system clock.
module hpp_word_fifo (
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic         sys_clk,
  input  logic         sys_rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [129:0] write_word,
  output logic         read_valid,
  output logic [129:0] read_word
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][129:0] entry;
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       push;
  logic       pop;
  logic       read_clk;

  // WRITE SIDE

  // A word offered while the FIFO is full is dropped. This cannot happen
  // while sys_clk is faster than line_clk.
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign push = write_valid & ~full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [129:0] entry_word;

    hpp_clock_gate u_gate (
      .clk         (line_clk),
      .enable      (push & (write_bin[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_word;
    end

    assign entry[i] = entry_word;
  end

  // POINTER SYNCHRONIZERS
  // The write pointer takes one stage more than the system side's flush, so the
  // jump of a line reset reaches the read side only once the flush holds it.

  for (genvar b = 0; b < 4; b++) begin : g_sync
    hpp_sync_bit #(.STAGES(3)) u_write_gray (
      .clk      (sys_clk),
      .rst_n    (sys_rst_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_sync[b])
    );

    hpp_sync_bit u_read_gray (
      .clk      (line_clk),
      .rst_n    (line_rst_n),
      .data_in  (read_gray[b]),
      .data_out (read_gray_sync[b])
    );
  end

  // READ SIDE

  assign pop = (read_gray != write_gray_sync);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      if (pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // The entry is taken only once the synchronized write pointer shows it
  hpp_clock_gate u_read_gate (
    .clk         (sys_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= entry[read_bin[2:0]];
  end

  // GRAY STEPS
  // The synchronizers are only safe while each pointer moves by one Gray step
  write_gray_step : assert property (@(posedge line_clk) disable iff (!line_rst_n) $countones(write_gray ^ $past(write_gray)) <= 1);
  read_gray_step : assert property (@(posedge sys_clk) disable iff (!sys_rst_n) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
