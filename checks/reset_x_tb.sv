`timescale 1ns/1ps

module reset_x_tb;
  localparam int PowerCycles = 20;       // sys_clk cycles in the power-on reset
  localparam int PowerFrames = 3;        // whole frames before the first mid-traffic reset
  localparam int HoldCycles = 30;        // sys_clk cycles in each later reset
  localparam int StartCycles = 150;      // from a release to the first word of a frame
  localparam int ResetWord = 3270;       // frame word of each later reset, in the pointer pass
  localparam int LastWords = 1500;       // frame words after the last release
  localparam int CycleLimit = 120000;
  localparam int FrameWords = 9720;
  localparam int RowWords = 1080;
  localparam int H1First = 3240;
  localparam int H2First = 3252;
  localparam int H3First = 3264;
  localparam real SysHalf = 3.571;
  localparam real LineHalf = 6.43;

  logic         sys_clk = 1'b0;
  logic         line_clk = 1'b0;
  logic         sys_rst_n = 1'b0;
  logic         line_rst_n = 1'b0;
  logic [127:0] line_data = '0;
  logic         line_frame = 1'b0;
  logic         line_row = 1'b0;
  logic         map_valid;
  logic [127:0] map_data;
  logic [15:0]  map_spe;
  logic [15:0]  map_j1;
  logic         map_frame;
  logic         map_row;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_ready;
  logic [31:0]  cfg_req_data = '0;
  logic         cfg_req_last = 1'b0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready = 1'b0;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  marietta_hpp dut (
    .sys_clk       (sys_clk),
    .line_clk      (line_clk),
    .sys_rst_n     (sys_rst_n),
    .line_rst_n    (line_rst_n),
    .line_data     (line_data),
    .line_frame    (line_frame),
    .line_row      (line_row),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .map_spe       (map_spe),
    .map_j1        (map_j1),
    .map_frame     (map_frame),
    .map_row       (map_row),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_last  (cfg_rsp_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(SysHalf) sys_clk = ~sys_clk;
  always #(LineHalf) line_clk = ~line_clk;

  // LINE FRAMES
  // Every slot carries pointer 522 with a normal NDF. Between a reset and the
  // next frame the bus carries words without markers.
  int word = -1;
  int frame = 0;

  function automatic logic [7:0] line_byte(int position, int lane);
    if (position >= H1First && position < H2First)
      return 8'h62;
    if (position >= H2First && position < H3First)
      return 8'h0a;
    return 8'((position * 7 + lane * 29 + frame * 13) ^ (position >> 5));
  endfunction

  always @(negedge line_clk) begin
    for (int lane = 0; lane < 16; lane++)
      line_data[127 - 8 * lane -: 8] = line_byte(word < 0 ? frame : word, lane);
    line_frame = word == 0;
    line_row = word >= 0 && word % RowWords == 0;
    if (word >= 0)
      word = word == FrameWords - 1 ? 0 : word + 1;
    else
      frame++;
  end

  // SAMPLES
  // Inputs change on the falling edge of sys_clk and outputs are sampled half a
  // nanosecond later, so each line shows what the next rising edge takes.
  int  samples = 0;
  bit  done = 1'b0;
  bit  request_taken = 1'b0;

  always @(negedge sys_clk) begin
    #0.5;
    $display("RESET %0d %b %b %b %b %b %b %b %b %h %h %h %h %h %b %b %h %b", samples, sys_rst_n, line_rst_n,
             map_valid, map_frame, map_row, cfg_req_ready, cfg_rsp_valid, cfg_rsp_last, map_spe, map_j1, map_data,
             cfg_rsp_data, scan_out, cfg_req_valid, cfg_req_last, cfg_req_data, cfg_rsp_ready);
    request_taken = cfg_req_valid && cfg_req_ready === 1'b1;
    samples++;
    if (done) begin
      $display("RESET DONE %0d", samples);
      $finish;
    end
    if (samples >= CycleLimit) begin
      $display("RESET TIMEOUT %0d", samples);
      $finish;
    end
  end

  // CONFIGURATION REQUESTS
  // Reads and map writes in turn, a few cycles apart, with the response side
  // held off one cycle in five. A system reset drops the packet being sent.
  logic [31:0] packet[3];
  int          length = 0;
  int          sent = 0;
  int          gap = 0;
  int          requests = 0;

  task automatic next_packet();
    int slot;
    slot = (requests * 37) % 192;
    case (requests % 4)
      0: begin packet[0] = 32'h5000_0000; length = 1; end
      1: begin packet[0] = 32'h4000_0000 | slot; length = 1; end
      2: begin packet[0] = 32'h3000_0000 | slot; length = 1; end
      default: begin
        packet[0] = 32'h1000_0000 | (requests % 12);
        packet[1] = 32'hfedc_ba98;
        packet[2] = 32'h7654_3210;
        length = 3;
      end
    endcase
    requests++;
    sent = 0;
  endtask

  always @(negedge sys_clk) begin
    cfg_rsp_ready = samples % 5 != 3;
    if (request_taken) begin
      sent++;
      if (sent == length) begin
        length = 0;
        gap = 6;
      end
    end
    if (!sys_rst_n)
      length = 0;
    else if (length == 0 && gap > 0)
      gap--;
    else if (length == 0)
      next_packet();
    cfg_req_valid = length != 0;
    cfg_req_data = length != 0 ? packet[sent] : '0;
    cfg_req_last = length != 0 && sent == length - 1;
  end

  // RESETS
  // Every assertion and release falls 1 ns after a falling edge of sys_clk,
  // between a sample and the next rising edge, and off the edges of line_clk
  // as it happens.
  task automatic change_resets(bit system, bit line, bit level);
    @(negedge sys_clk);
    #1.0;
    if (system)
      sys_rst_n = level;
    if (line)
      line_rst_n = level;
  endtask

  task automatic start_frames();
    repeat (StartCycles) @(negedge sys_clk);
    @(posedge line_clk);
    word = 0;
  endtask

  task automatic mid_traffic(string name, bit system, bit line);
    wait (word == ResetWord);
    $display("PHASE %s %0d", name, samples);
    change_resets(system, line, 1'b0);
    word = -1;
    repeat (HoldCycles) @(negedge sys_clk);
    change_resets(system, line, 1'b1);
    start_frames();
  endtask

  initial begin
    $display("PHASE power 0");
    repeat (PowerCycles - 1) @(negedge sys_clk);
    change_resets(1'b1, 1'b1, 1'b1);
    start_frames();
    repeat (PowerFrames) begin
      wait (word == ResetWord);
      wait (word != ResetWord);
    end
    mid_traffic("sys", 1'b1, 1'b0);
    mid_traffic("line", 1'b0, 1'b1);
    mid_traffic("both", 1'b1, 1'b1);
    wait (word == LastWords);
    done = 1'b1;
  end
endmodule
