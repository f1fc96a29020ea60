`timescale 1ns/1ps

module marietta_hpp_extra_tb;

  // LIMITS
  localparam int MaxFrames = 64;
  localparam int MaxTables = 64;
  localparam int MaxPages = 16;
  localparam int LatencyLimit = 48;      // sys_clk cycles from word k+192 to the output of word k
  localparam int ReadyLimit = 100;
  localparam int ErrorLimit = 10;
  localparam int SquelchEdges = 5;       // edges from the SQUELCH word taken to the first changed word sampled
  localparam real OutputWindow = 0.1;    // ns after a sys_clk rising edge in which outputs may change
  localparam int FallWatch = 64;         // sys_clk edges a line reset fall is followed for its figures

  // LINE PROGRAM WORD FLAGS
  localparam int LineReset = 1;
  localparam int SysReset = 2;
  localparam int NoFrame = 4;
  localparam int NoRow = 8;
  localparam int ForceFrame = 16;
  localparam int ForceRow = 32;

  localparam int RowWords = 1080;
  localparam int H1First = 3240;
  localparam int H2First = 3252;
  localparam int H2Last = 3263;

  // DUT PORTS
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

  // RUN STATE
  string  test_name = "";
  string  case_root = "tests/extra_cases/"; // +cases=DIR/ reads DIR/<test>/ instead
  string  case_dir;
  real    sys_period = 7.142;
  real    line_period = 7.142;
  real    stop_total = 0.0;
  int     total_cycles = 0;
  int     frame_count = 0;
  int     errors = 0;
  int     sys_cycles = 0;
  int     line_count = 0;
  int     line_sys[];
  realtime line_rise[];                       // time of each line_clk rising edge
  bit     started = 1'b0;
  bit     line_done = 1'b0;
  bit     cfg_done = 1'b0;
  bit     ending = 1'b0;
  int     measure_from = -1;
  int     measure_to = -1;
  int     measure_cycles = 0;
  int     measure_words = 0;
  int     latency_max = 0;
  int     pass_largest = 0;
  bit     print_pass_figure = 1'b0;
  int     ready_rise_max = -1;
  int     rsp_stall = 0;
  int     rsp_stall_max = 0;                  // cfg_rsp_valid high and cfg_rsp_ready low
  int     req_streak = 0;
  int     req_streak_max = 0;                 // request words taken with cfg_req_valid never low
  realtime req_word_end = -1.0;
  bit     in_init = 1'b1;
  int     release_cycle = -1;
  logic [31:0] rng = 32'd1;

  // line reset falls
  bit      fall_pending = 1'b0;
  int      falls_planned = 0;
  int      falls_done = 0;
  realtime fall_time = -1.0;                  // last fall of line_rst_n, placed or not
  int      fall_cycle = -1;                   // sys_clk rising edges before the fall
  int      fall_last_word = 0;                // edge of the last mapper word after the fall
  int      fall_drop_edge = -1;

  // squelch
  int     squelch_edge = 0;                   // rising edges of sys_clk
  bit     squelch_shown = 1'b0;
  int     squelch_model = 0;                  // 0 open, 1 squelched, 2 either
  bit     squelch_offered = 1'b0;             // the request word offered is an accepted SQUELCH
  bit     squelch_value = 1'b0;
  int     squelch_number = 0;
  int     squelch_exact_planned = 0;
  int     squelch_exact_checked = 0;
  bit     word_checked = 1'b0;
  int     word_squelch = 2;                   // 0 open, 1 squelched, 2 no flags to show it
  int     word_number = 0;
  int     informed_edge = -1;                 // last edge that sampled a word showing the squelch
  int     word_fid = 0;
  int     word_idx = 0;

  // responses that carry what the extra runs look for
  int     status_flagged = 0;                 // STATUS_READ data with bit 27 or 26 set
  int     status_clear = 0;
  int     counts_nonzero = 0;

  logic [15:0] pointer_words [MaxFrames * 192];
  logic [15:0] tables [MaxTables][192];
  logic [63:0] pages [MaxPages][12];

  // COMMON FUNCTIONS
  function automatic int slot_at(int w, int lane);
    return 3 * (16 * (w % 4) + lane) + w / 4;
  endfunction

  function automatic logic [7:0] payload(int fid, int idx, int lane);
    int value;
    value = fid * 59 + idx * 7 + (idx >> 8) * 29 + lane * 17 + 90;
    return value[7:0];
  endfunction

  function automatic logic [7:0] line_byte(int fid, int idx, int lane);
    logic [15:0] pointer;
    if (idx >= H1First && idx <= H2Last) begin
      pointer = pointer_words[fid * 192 + slot_at((idx - H1First) % 12, lane)];
      return (idx < H2First) ? pointer[15:8] : pointer[7:0];
    end
    return payload(fid, idx, lane);
  endfunction

  function automatic logic [31:0] rotl(logic [31:0] value, int count);
    return (value << count) | (value >> (32 - count));
  endfunction

  function automatic logic [31:0] signature_step(logic [31:0] signature, logic [31:0] x);
    return (rotl(signature, 5) ^ x) * 32'h0100_0193;
  endfunction

  function automatic logic [31:0] data_fold(logic [127:0] data);
    return data[127:96] ^ rotl(data[95:64], 7) ^ rotl(data[63:32], 13) ^ rotl(data[31:0], 19);
  endfunction

  function automatic int random_below(int limit);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return int'(rng % limit);
  endfunction

  function automatic int random_percent();
    return random_below(100);
  endfunction

  // MISMATCHES AND THE END OF A RUN
  task automatic end_run();
    ending = 1'b1;
    $display("INFO %s: %0d sys cycles, %0d line words, output latency up to %0d cycles",
             test_name, sys_cycles, line_count, latency_max);
    if (ready_rise_max >= 0)
      $display("INFO cfg_req_ready rose %0d cycles after sys_rst_n", ready_rise_max);
    $display("INFO up to %0d request words in one cfg_req_valid burst, responses held up to %0d cycles",
             req_streak_max, rsp_stall_max);
    if (measure_cycles > 0)
      $display("FIGURE words_per_cycle %0.4f", real'(measure_words) / real'(measure_cycles));
    if (print_pass_figure)
      $display("FIGURE pass_cycles %0d", pass_largest);
    $display("INFO STATUS_READ data: %0d with a justification flag, %0d with both clear; COUNT_READ data: %0d not 0",
             status_flagged, status_clear, counts_nonzero);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $fatal(1, "marietta_hpp_extra_tb %s failed", test_name);
    end
  endtask

  task automatic mismatch(string what);
    errors++;
    if (errors <= ErrorLimit)
      $display("MISMATCH at %0.1f ns, line word %0d: %s", $realtime, line_count, what);
    if (errors == ErrorLimit && !ending)
      end_run();
  endtask

  // FILES
  function automatic void case_error(string what);
    $display("BENCH FAIL %s: %s", case_dir, what);
    $fatal(1, "unusable case files");
  endfunction

  function automatic int open_case(string file);
    int fd;
    fd = $fopen({case_dir, file}, "r");
    if (fd == 0)
      case_error({"cannot read ", file});
    return fd;
  endfunction

  function automatic string next_key(int fd);
    string key;
    string rest;
    int    r;
    forever begin
      r = $fscanf(fd, "%s", key);
      if (r != 1)
        return "EOF";
      if (key != "#")
        return key;
      r = $fgets(rest, fd);
    end
  endfunction

  int line_fd;
  int cfg_fd;
  int out_fd;

  initial begin : setup
    int    r;
    int    line_ps;
    string key;
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "BENCH FAIL: no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 7.142;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    else if (case_root.len() == 0 || case_root[case_root.len() - 1] != "/")
      case_root = {case_root, "/"};
    case_dir = {case_root, test_name, "/"};
    $fclose(open_case("pointers.mem"));
    $readmemh({case_dir, "pointers.mem"}, pointer_words);

    line_fd = open_case("line.txt");
    key = next_key(line_fd);
    r = $fscanf(line_fd, "%d", line_ps);
    if (key != "P" || r != 1)
      case_error("line.txt has no line clock period");
    line_period = (line_ps == 0) ? sys_period : real'(line_ps) / 1000.0;
    key = next_key(line_fd);
    r = $fscanf(line_fd, "%d %d %f", total_cycles, frame_count, stop_total);
    if (key != "N" || r != 3 || frame_count > MaxFrames)
      case_error("line.txt has no valid size line");
    line_sys = new[total_cycles + 2];
    line_rise = new[total_cycles + 2];
    cfg_fd = open_case("cfg.txt");
    out_fd = open_case("out.txt");
    $display("INFO %s: sys_clk %0.3f ns, line_clk %0.3f ns, %0d line words", test_name, sys_period,
             line_period, total_cycles);
    read_output_header();
    started = 1'b1;
  end

  // WATCHDOG
  initial begin : watchdog
    real limit;
    wait (started);
    limit = 1.3 * total_cycles * line_period + stop_total + 400000.0;
    #(limit);
    mismatch($sformatf("watchdog: run not finished after %0.0f ns", limit));
    end_run();
  end

  // CLOCKS
  // The release edge is taken here, after the count, so the ready rise time is exact.
  always @(posedge sys_clk) begin
    sys_cycles++;
    if (sys_rst_n && in_init && release_cycle < 0)
      release_cycle = sys_cycles;
  end

  realtime sys_rise_time = -1.0;

  initial begin : sys_clock
    wait (started);
    forever begin
      #(sys_period / 2.0);
      if (!sys_clk)
        sys_rise_time = $realtime;
      sys_clk = ~sys_clk;
    end
  end

  // LINE SIDE
  int line_left = 0;
  int line_fid = 0;
  int line_idx = 0;
  int line_flags = 0;

  task automatic next_line_word();
    string key;
    int    r;
    int    ns;
    logic [127:0] word;
    while (line_left == 0 && !line_done) begin
      key = next_key(line_fd);
      if (key == "D") begin
        r = $fscanf(line_fd, "%d %d %d %d", line_left, line_fid, line_idx, line_flags);
        if (r != 4)
          case_error("line.txt has a bad D line");
      end else if (key == "S") begin
        r = $fscanf(line_fd, "%d", ns);
        if (r != 1)
          case_error("line.txt has a bad S line");
        #(real'(ns));
      end else if (key == "M") begin
        r = $fscanf(line_fd, "%d %d", measure_from, measure_to);
      end else if (key == "RF") begin
        r = $fscanf(line_fd, "%d", ns);
        if (r != 1 || ns < 0 || real'(ns) / 1000.0 >= sys_period || fall_pending)
          case_error("line.txt has a bad RF line");
        fall_pending = 1'b1;
        falls_planned++;
        fork
          line_reset_fall(real'(ns) / 1000.0);
        join_none
      end else if (key == "END") begin
        line_done = 1'b1;
      end else begin
        case_error({"line.txt has an unknown line ", key});
      end
    end
    if (line_done)
      return;
    for (int lane = 0; lane < 16; lane++)
      word[127 - 8 * lane -: 8] = line_byte(line_fid, line_idx, lane);
    line_data = word;
    line_frame = ((line_idx == 0) && ((line_flags & NoFrame) == 0)) || ((line_flags & ForceFrame) != 0);
    line_row = ((line_idx % RowWords == 0) && ((line_flags & NoRow) == 0)) || ((line_flags & ForceRow) != 0);
    if (!fall_pending) begin
      if (line_rst_n && (line_flags & LineReset) != 0)
        fall_time = $realtime;
      line_rst_n = ((line_flags & LineReset) == 0);
    end
    sys_rst_n = ((line_flags & SysReset) == 0);
    line_idx++;
    line_left--;
  endtask

  initial begin : line_side
    wait (started);
    next_line_word();
    #(0.37 * sys_period + 0.5 * line_period);
    while (!line_done) begin
      if (fall_pending && (line_flags & LineReset) != 0)
        mismatch("line_rst_n falls after the edge that samples the first word of its reset (bench)");
      line_clk = 1'b1;
      line_sys[line_count] = sys_cycles;
      line_rise[line_count] = $realtime;
      line_count++;
      #(line_period / 2.0);
      line_clk = 1'b0;
      next_line_word();
      if (!line_done)
        #(line_period / 2.0);
    end
  end

  // LINE RESET FALLS
  // An RF line comes one word ahead of the first word of a line reset. The fall
  // then lands at the given time after a sys_clk rising edge, after the line_clk
  // edge that samples the word before the reset and no later than the next one.
  task automatic line_reset_fall(real after);
    realtime target;
    @(posedge line_clk);
    target = sys_rise_time + after;
    while (target <= $realtime)
      target += sys_period;
    #(target - $realtime);

    // A fall with a word on the mapper port shows whether the word is cut short.
    if (map_valid !== 1'b1)
      mismatch("map_valid is 0 where line_rst_n falls (case plan)");
    line_rst_n = 1'b0;
    fall_pending = 1'b0;
    falls_done++;
    fall_time = $realtime;
    fall_cycle = sys_cycles;
    fall_last_word = 0;
    fall_drop_edge = -1;
    $display("INFO line_rst_n fell at %0.3f ns, %0.3f ns after a sys_clk rising edge", $realtime,
             $realtime - sys_rise_time);
    repeat (FallWatch) @(negedge sys_clk);
    $display("INFO line reset at %0.3f ns: last mapper word at edge %0d after the fall%s", target, fall_last_word,
             fall_drop_edge < 0 ? "" : $sformatf(", DROP set at edge %0d", fall_drop_edge));
  endtask

  // OUTPUT TIMING
  // Every system side output changes only just after a rising edge of sys_clk,
  // except while sys_rst_n is asserted. After a line reset fall no change at all
  // is allowed until the next edge, however close the fall is to the last one.
  real output_offset_max = 0.0;

  always @(map_valid, map_data, map_spe, map_j1, map_frame, map_row, cfg_req_ready, cfg_rsp_valid, cfg_rsp_data,
           cfg_rsp_last) begin : output_timing
    real offset;
    if (started && !ending && sys_rise_time >= 0.0 && sys_rst_n === 1'b1) begin
      offset = $realtime - sys_rise_time;
      if (offset > output_offset_max)
        output_offset_max = offset;
      if (fall_time > sys_rise_time)
        mismatch($sformatf("outputs changed %0.3f ns after line_rst_n fell, before the next sys_clk edge: valid %b frame %b ready %b rsp_valid %b",
                           $realtime - fall_time, map_valid, map_frame, cfg_req_ready, cfg_rsp_valid));
      else if (offset > OutputWindow)
        mismatch($sformatf("outputs changed %0.3f ns after a sys_clk rising edge: valid %b frame %b ready %b rsp_valid %b",
                           offset, map_valid, map_frame, cfg_req_ready, cfg_rsp_valid));
    end
  end

`ifdef MEASURE_LATENCY
  // LATENCY PROBE
  // Follows the FIFO's pointers a quarter period after each edge, when the
  // edge's updates have settled. Only figures are printed, nothing is checked.
  int      fifo_words[$];                     // line words pushed and not yet taken
  int      pop_cycle[];                       // sys_clk edge that took each line word
  real     fifo_ns_min = 1.0e9;
  real     fifo_ns_max = 0.0;
  int      fifo_edges_min = 1000;             // from the sampling edge
  int      fifo_edges_max = 0;
  int      take_edges_min = 1000;             // from the arrival edge, the line edge after it
  int      take_edges_max = 0;
  int      fifo_taken = 0;
  int      map_edges_min = 1000;              // from the FIFO read of word k + 192
  int      map_edges_max = 0;
  int      arrival_edges_min = 1000;          // from the arrival of word k + 192
  int      arrival_edges_max = 0;
  int      map_sampled = 0;

  initial begin : probe_line
    logic [3:0] last_bin;
    wait (started);
    pop_cycle = new[total_cycles + 2];
    foreach (pop_cycle[k])
      pop_cycle[k] = -1;
    last_bin = '0;
    forever begin
      @(posedge line_clk);
      #(line_period / 4.0);
      if (dut.line_flush_rst_n !== 1'b1 || dut.sys_flush_rst_n !== 1'b1) begin
        fifo_words.delete();
      end else if (dut.u_fifo.write_bin !== last_bin) begin
        fifo_words.push_back(line_count - 2);
      end
      last_bin = dut.u_fifo.write_bin;
    end
  end

  initial begin : probe_sys
    logic [3:0] last_bin;
    int         word;
    int         edges;
    real        wait_ns;
    wait (started);
    last_bin = '0;
    forever begin
      @(posedge sys_clk);
      #(sys_period / 4.0);
      if (dut.line_flush_rst_n !== 1'b1 || dut.sys_flush_rst_n !== 1'b1) begin
        fifo_words.delete();
      end else if (dut.u_fifo.read_bin !== last_bin && fifo_words.size() > 0) begin
        word = fifo_words.pop_front();
        pop_cycle[word] = sys_cycles;
        wait_ns = sys_rise_time - line_rise[word];
        edges = sys_cycles - line_sys[word];
        fifo_taken++;
        if (wait_ns < fifo_ns_min) fifo_ns_min = wait_ns;
        if (wait_ns > fifo_ns_max) fifo_ns_max = wait_ns;
        if (edges < fifo_edges_min) fifo_edges_min = edges;
        if (edges > fifo_edges_max) fifo_edges_max = edges;
        edges = sys_cycles - line_sys[word + 1];
        if (edges < take_edges_min) take_edges_min = edges;
        if (edges > take_edges_max) take_edges_max = edges;
      end
      last_bin = dut.u_fifo.read_bin;
      if (fall_cycle >= 0 && fall_drop_edge < 0 && dut.u_cfg_control.drop === 1'b1 &&
          sys_cycles - fall_cycle <= FallWatch)
        fall_drop_edge = sys_cycles - fall_cycle;
    end
  end

  // Edges from the one that took word k + 192 from the FIFO to the one that sent word k
  task automatic probe_output(int arrival);
    int edges;
    if (pop_cycle[arrival + 192] < 0)
      return;
    edges = sys_cycles - pop_cycle[arrival + 192];
    map_sampled++;
    if (edges < map_edges_min) map_edges_min = edges;
    if (edges > map_edges_max) map_edges_max = edges;
    edges = sys_cycles - line_sys[arrival + 193];
    if (edges < arrival_edges_min) arrival_edges_min = edges;
    if (edges > arrival_edges_max) arrival_edges_max = edges;
  endtask

  final begin
    $display("PROBE line_clk sampling edge to FIFO read: %0.3f to %0.3f ns, sys_clk edge %0d to %0d after it, over %0d words",
             fifo_ns_min, fifo_ns_max, fifo_edges_min, fifo_edges_max, fifo_taken);
    $display("PROBE arrival (the next line_clk edge) to FIFO read: sys_clk edge %0d to %0d after it",
             take_edges_min, take_edges_max);
    $display("PROBE FIFO read of word k + 192 to map_valid of word k: sys_clk edge %0d to %0d after it, over %0d words",
             map_edges_min, map_edges_max, map_sampled);
    $display("PROBE arrival of word k + 192 to map_valid of word k: sys_clk edge %0d to %0d after it",
             arrival_edges_min, arrival_edges_max);
  end
`endif

  // CONFIGURATION REQUESTS
  typedef struct packed {
    logic [31:0] number;
    logic [31:0] header;
    logic        has_data;
    logic [31:0] mask;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] window;
    logic [7:0]  passes;
    logic [31:0] request;
  } response_t;

  response_t expected[$];
  int        request_count = 0;
  int        backpressure = 0;
  int        gaps = 0;
  int        hold_percent = 0;                // chance of starting a long cfg_rsp_ready low period
  int        hold_max = 0;
  int        hold_left = 0;
  bit        rsp_data_phase = 1'b0;

  task automatic send_word(logic [31:0] word, logic last, response_t response);
    while (random_percent() < gaps) begin
      cfg_req_valid = 1'b0;
      cfg_req_data = '0;
      cfg_req_last = 1'b0;
      @(negedge sys_clk);
    end
    if ($realtime != req_word_end)
      req_streak = 0;
    cfg_req_valid = 1'b1;
    cfg_req_data = word;
    cfg_req_last = last;
    squelch_offered = last && response.header[31:24] == 8'h70;
    squelch_value = word[0];
    squelch_number = response.number;
    while (cfg_req_ready !== 1'b1)
      @(negedge sys_clk);
    if (last)
      expected.push_back(response);
    @(negedge sys_clk);
    squelch_offered = 1'b0;
    req_streak++;
    if (req_streak > req_streak_max)
      req_streak_max = req_streak;
    cfg_req_valid = 1'b0;
    cfg_req_data = '0;
    cfg_req_last = 1'b0;
    req_word_end = $realtime;
  endtask

  initial begin : cfg_driver
    string       key;
    int          r;
    int          count;
    int          value;
    int          seed;
    logic [31:0] words [16];
    logic [31:0] header;
    logic [31:0] mask;
    logic [31:0] first;
    logic [31:0] last;
    int          has_data;
    int          window;
    int          passes;
    response_t   response;
    wait (started);
    @(negedge sys_clk);
    forever begin
      key = next_key(cfg_fd);
      if (key == "O") begin
        r = $fscanf(cfg_fd, "%d %d %d", backpressure, gaps, seed);
        rng = 32'(seed) * 32'd7919 + 32'd1;
      end else if (key == "WL") begin
        r = $fscanf(cfg_fd, "%d", value);
        while (line_count < value && !line_done)
          @(negedge sys_clk);
      end else if (key == "WS") begin
        r = $fscanf(cfg_fd, "%d", value);
        repeat (value) @(negedge sys_clk);
      end else if (key == "WR") begin
        while (expected.size() > 0)
          @(negedge sys_clk);
      end else if (key == "BP") begin
        r = $fscanf(cfg_fd, "%d %d %d %d", backpressure, gaps, hold_percent, hold_max);
        if (r != 4 || (hold_percent > 0 && hold_max < 1))
          case_error("cfg.txt has a bad BP line");
      end else if (key == "F") begin
        print_pass_figure = 1'b1;
      end else if (key == "SX") begin
        r = $fscanf(cfg_fd, "%d", squelch_exact_planned);
      end else if (key == "Q") begin
        r = $fscanf(cfg_fd, "%d", count);
        for (int k = 0; k < count; k++)
          r = $fscanf(cfg_fd, "%h", words[k]);
        r = $fscanf(cfg_fd, "%h %d %h %h %h %d %d", header, has_data, mask, first, last, window, passes);
        if (r != 7 || count < 1 || count > 16)
          case_error("cfg.txt has a bad Q line");
        response.header = header;
        response.has_data = has_data[0];
        response.mask = mask;
        response.first = first;
        response.last = last;
        response.window = window;
        response.passes = passes[7:0];
        response.number = request_count;
        response.request = words[0];
        request_count++;
        for (int k = 0; k < count; k++)
          send_word(words[k], k == count - 1, response);
      end else if (key == "END") begin
        break;
      end else begin
        case_error({"cfg.txt has an unknown line ", key});
      end
    end
    cfg_done = 1'b1;
  end

  // CONFIGURATION RESPONSES AND PORT RULES
  logic        rsp_held = 1'b0;
  logic [31:0] rsp_held_data = '0;
  logic        rsp_held_last = 1'b0;

  task automatic check_response(response_t e);
    logic [31:0] value;
    logic [7:0]  last_pass;
    logic [7:0]  largest;
    value = cfg_rsp_data;
    if (!rsp_data_phase) begin
      if (line_count > e.window)
        mismatch($sformatf("request %0d (%h) answered at line word %0d, after its window %0d",
                           e.number, e.request, line_count, e.window));
      if (value !== e.header || cfg_rsp_last !== !e.has_data)
        mismatch($sformatf("request %0d (%h): header %h last %b, expected %h last %b",
                           e.number, e.request, value, cfg_rsp_last, e.header, !e.has_data));
      if (e.has_data && cfg_rsp_last !== 1'b1)
        rsp_data_phase = 1'b1;
      else
        void'(expected.pop_front());
      return;
    end
    rsp_data_phase = 1'b0;
    void'(expected.pop_front());
    if (cfg_rsp_last !== 1'b1)
      mismatch($sformatf("request %0d (%h): data word without last", e.number, e.request));
    if ((value & e.mask) !== (e.first & e.mask) && (value & e.mask) !== (e.last & e.mask))
      mismatch($sformatf("request %0d (%h): data %h, expected %h or %h under mask %h",
                         e.number, e.request, value, e.first, e.last, e.mask));
    if (e.header[31:24] == 8'h40) begin
      if (value[27] || value[26])
        status_flagged++;
      else
        status_clear++;
    end
    if (e.header[31:24] == 8'h30 && value !== '0)
      counts_nonzero++;
    if (e.header[31:28] == 4'd5) begin
      last_pass = value[31:24];
      largest = value[23:16];
      if (int'(largest) > pass_largest)
        pass_largest = int'(largest);
      if (last_pass > 8'd100 || largest > 8'd100)
        mismatch($sformatf("pass time over 100 cycles: last %0d, largest %0d", last_pass, largest));
      if (e.passes[0] && last_pass == 0)
        mismatch("last pass time is 0 after a completed pass");
      if (e.passes[1] && (largest < last_pass || largest == 0))
        mismatch($sformatf("largest pass time %0d below last %0d", largest, last_pass));
      if (e.passes[2] && largest != 0)
        mismatch($sformatf("largest pass time %0d, expected 0 after clear", largest));
      if (e.passes[3] && last_pass != 0)
        mismatch($sformatf("last pass time %0d before any pass", last_pass));
    end
  endtask

  always @(negedge sys_clk) begin : responses
    logic ready_next;
    if (started && !ending) begin

      // reset and init sweep
      if (!sys_rst_n) begin
        if (!in_init && expected.size() > 0)
          mismatch("sys_rst_n asserted with responses outstanding (case plan)");
        in_init = 1'b1;
        release_cycle = -1;
        rsp_held = 1'b0;
        rsp_data_phase = 1'b0;
      end
      if (in_init) begin
        if (cfg_req_ready !== 1'b0 && !sys_rst_n)
          mismatch("cfg_req_ready high during sys_rst_n");
        if (cfg_rsp_valid !== 1'b0 || map_valid !== 1'b0)
          mismatch($sformatf("cfg_rsp_valid %b map_valid %b during reset or init sweep", cfg_rsp_valid,
                             map_valid));
        if (sys_rst_n && release_cycle >= 0 && cfg_req_ready !== 1'b1 && sys_cycles - release_cycle == ReadyLimit + 1)
          mismatch($sformatf("cfg_req_ready still low %0d cycles after sys_rst_n", ReadyLimit + 1));
        if (sys_rst_n && cfg_req_ready === 1'b1) begin
          in_init = 1'b0;
          if (sys_cycles - release_cycle > ready_rise_max)
            ready_rise_max = sys_cycles - release_cycle;
          if (sys_cycles - release_cycle > ReadyLimit)
            mismatch($sformatf("cfg_req_ready rose %0d cycles after sys_rst_n", sys_cycles - release_cycle));
        end
      end

      // response stream
      if (cfg_rsp_valid !== 1'b1) begin
        if (cfg_rsp_valid !== 1'b0 || cfg_rsp_data !== '0 || cfg_rsp_last !== 1'b0)
          mismatch($sformatf("idle response port: valid %b data %h last %b", cfg_rsp_valid, cfg_rsp_data,
                             cfg_rsp_last));
        if (rsp_held)
          mismatch("cfg_rsp_valid dropped before the word was taken");
      end else if (rsp_held && (cfg_rsp_data !== rsp_held_data || cfg_rsp_last !== rsp_held_last)) begin
        mismatch($sformatf("response changed while not taken: %h/%b to %h/%b", rsp_held_data, rsp_held_last,
                           cfg_rsp_data, cfg_rsp_last));
      end
      if (cfg_rsp_valid === 1'b1 && !rsp_data_phase && expected.size() > 0)
        squelch_header(expected[0].number);
      if (hold_left == 0 && hold_percent > 0 && random_percent() < hold_percent)
        hold_left = 1 + random_below(hold_max);
      if (hold_left > 0) begin
        hold_left--;
        ready_next = 1'b0;
      end else begin
        ready_next = sys_rst_n && (random_percent() >= backpressure);
      end
      if (cfg_rsp_valid === 1'b1 && ready_next) begin
        if (expected.size() == 0)
          mismatch($sformatf("response %h without a request", cfg_rsp_data));
        else
          check_response(expected[0]);
      end
      rsp_held = (cfg_rsp_valid === 1'b1) && !ready_next;
      rsp_held_data = cfg_rsp_data;
      rsp_held_last = cfg_rsp_last;
      cfg_rsp_ready = ready_next;

      // request and response stream figures
      rsp_stall = (cfg_rsp_valid === 1'b1 && !ready_next) ? rsp_stall + 1 : 0;
      if (rsp_stall > rsp_stall_max)
        rsp_stall_max = rsp_stall;
    end
  end

  // SQUELCH
  // Changes taken and not yet seen on the mapper port, in order. Each shows
  // from the first word sampled SquelchEdges edges after its request word was
  // taken when no response was outstanding and cfg_rsp_ready stayed high, and
  // otherwise at the latest from the first word sampled with its response
  // header.
  typedef struct packed {
    logic        value;
    logic        exact;
    logic [31:0] number;
    logic [31:0] taken;
    logic [31:0] header;                      // edge that first samples the header, 0 before
  } squelch_change_t;

  squelch_change_t squelch_changes[$];

  function automatic string squelch_name(int state);
    return (state == 1) ? "squelched" : "open";
  endfunction

  task automatic squelch_header(int number);
    for (int k = 0; k < squelch_changes.size(); k++)
      if (int'(squelch_changes[k].number) == number && squelch_changes[k].header == 0)
        squelch_changes[k].header = squelch_edge + 1;
  endtask

  task automatic squelch_word();
    int              forced;
    int              possible;
    int              shown;
    bit              value;
    string           how;
    string           rule;
    squelch_change_t change;

    // changes that must and that may have shown by this edge
    forced = 0;
    possible = 0;
    for (int k = 0; k < squelch_changes.size(); k++) begin
      change = squelch_changes[k];
      if (squelch_edge < int'(change.taken) + SquelchEdges)
        break;
      possible = k + 1;
      if (change.exact || (change.header != 0 && squelch_edge >= int'(change.header)))
        forced = k + 1;
    end

    // the earliest state in order that the word agrees with
    shown = forced;
    if (word_squelch != 2) begin
      shown = -1;
      value = squelch_shown;
      for (int k = 0; k <= possible && shown < 0; k++) begin
        if (k > 0)
          value = squelch_changes[k - 1].value;
        if (k >= forced && int'(value) == word_squelch)
          shown = k;
      end
      if (shown < 0) begin
        if (squelch_changes.size() == 0)
          mismatch($sformatf("mapper word %0d sampled at edge %0d is %s, expected %s", word_number, squelch_edge,
                             squelch_name(word_squelch), squelch_name(squelch_shown)));
        else
          mismatch($sformatf("mapper word %0d sampled at edge %0d is %s: SQUELCH of request %0d taken at edge %0d, %s",
                             word_number, squelch_edge, squelch_name(word_squelch), squelch_changes[0].number,
                             squelch_changes[0].taken,
                             squelch_changes[0].exact ? $sformatf("exact change due at edge %0d",
                                                                  squelch_changes[0].taken + SquelchEdges)
                                                      : $sformatf("header at edge %0d", squelch_changes[0].header)));
        shown = forced;
      end
    end

    // changes now shown
    for (int k = 0; k < shown; k++) begin
      change = squelch_changes.pop_front();
      squelch_shown = change.value;
      if (k == shown - 1 && word_squelch != 2 && change.exact && informed_edge == squelch_edge - 1 &&
          squelch_edge == int'(change.taken) + SquelchEdges)
        squelch_exact_checked++;
      how = (word_squelch == 2) ? "due by word" : "first changed word";
      rule = change.exact ? "exact" : $sformatf("header at edge %0d", change.header);
      $display("INFO squelch %0d by request %0d: taken at edge %0d, %s %0d (frame %0d word %0d) sampled at edge %0d, %0d edges later (%s)",
               change.value, change.number, change.taken, how, word_number, word_fid, word_idx, squelch_edge,
               squelch_edge - int'(change.taken), rule);
    end
    if (word_squelch != 2)
      informed_edge = squelch_edge;
  endtask

  // The word checked at the falling edge is sampled here, before a request
  // word taken at this edge counts.
  always @(posedge sys_clk) begin : squelch_edges
    if (started && !ending) begin
      squelch_edge++;
      if (word_checked)
        squelch_word();
      word_checked = 1'b0;
      if (squelch_offered && cfg_req_valid === 1'b1 && cfg_req_ready === 1'b1)
        squelch_changes.push_back('{squelch_value, expected.size() == 1, squelch_number, squelch_edge, 0});
      for (int k = 0; k < squelch_changes.size(); k++)
        if (cfg_rsp_ready !== 1'b1 && squelch_edge < int'(squelch_changes[k].taken) + SquelchEdges)
          squelch_changes[k].exact = 1'b0;
      if (!sys_rst_n) begin
        squelch_changes.delete();
        squelch_shown = 1'b0;
      end
    end
  end

  // EXPECTED OUTPUT RECORDS
  int          seg_required = 0;
  int          seg_optional = 0;
  int          seg_position = 0;
  bit          seg_active = 1'b0;
  int          run_left = 0;
  int          run_fid = 0;
  int          run_idx = 0;
  int          run_arrival = 0;
  int          run_table = 0;
  int          run_page0 = 0;
  int          run_page1 = 0;
  bit          page_ok0 = 1'b1;
  bit          page_ok1 = 1'b0;
  logic [31:0] row_data_sig = '0;
  logic [31:0] row_flag_sig = '0;
  int          out_words = 0;
  int          rows_checked = 0;

  task automatic read_output_header();
    string key;
    int    r;
    int    index;
    logic [31:0] high;
    logic [31:0] low;
    forever begin
      key = next_key(out_fd);
      if (key == "PV") begin
        r = $fscanf(out_fd, "%d", index);
        if (index < 0 || index >= MaxPages)
          case_error("too many map pages");
        for (int w = 0; w < 12; w++) begin
          r = $fscanf(out_fd, "%h %h", high, low);
          pages[index][w] = {high, low};
        end
      end else if (key == "TB") begin
        r = $fscanf(out_fd, "%d", index);
        if (index < 0 || index >= MaxTables)
          case_error("too many pointer tables");
        for (int n = 0; n < 192; n++)
          r = $fscanf(out_fd, "%h", tables[index][n]);
      end else if (key == "SEG") begin
        r = $fscanf(out_fd, "%d %d", seg_required, seg_optional);
        seg_active = 1'b1;
        seg_position = 0;
        return;
      end else if (key == "END") begin
        seg_active = 1'b0;
        return;
      end else begin
        case_error({"out.txt has an unknown line ", key});
      end
    end
  endtask

  // Reads records up to the next RUN of the segment; more is 0 at a SEG or the end.
  task automatic next_run(output bit more);
    string key;
    int    r;
    logic [31:0] data_sig;
    logic [31:0] flag_sig;
    forever begin
      key = next_key(out_fd);
      if (key == "RUN") begin
        r = $fscanf(out_fd, "%d %d %d %d %d %d %d", run_left, run_fid, run_idx, run_arrival, run_table,
                    run_page0, run_page1);
        if (r != 7)
          case_error("out.txt has a bad RUN line");
        more = 1'b1;
        return;
      end else if (key == "SQ") begin
        r = $fscanf(out_fd, "%d", squelch_model);
      end else if (key == "SG") begin
        r = $fscanf(out_fd, "%h %h", data_sig, flag_sig);
        rows_checked++;
        if (data_sig !== row_data_sig || flag_sig !== row_flag_sig)
          mismatch($sformatf("row signature of frame %0d row %0d: model %h/%h, testbench %h/%h", run_fid,
                             (run_idx - 1) / RowWords + 1, data_sig, flag_sig, row_data_sig, row_flag_sig));
      end else if (key == "SEG") begin
        r = $fscanf(out_fd, "%d %d", seg_required, seg_optional);
        seg_active = 1'b1;
        seg_position = 0;
        more = 1'b0;
        return;
      end else if (key == "END") begin
        seg_active = 1'b0;
        more = 1'b0;
        return;
      end else begin
        case_error({"out.txt has an unknown line ", key});
      end
    end
  endtask

  // Leaves the current segment and moves to the next one.
  task automatic next_segment();
    bit more;
    if (seg_position < seg_required)
      mismatch($sformatf("output stopped after %0d of %0d words of a segment", seg_position, seg_required));
    do
      next_run(more);
    while (more);
    run_left = 0;
  endtask

  // Expected lane flags of an input lane, from the active entry of its slot.
  function automatic logic [1:0] lane_flags(int table_id, int idx, int lane);
    int          row;
    int          column;
    int          offset;
    logic [15:0] e;
    logic [2:0]  state;
    logic        valid;
    logic        inc;
    logic        dec;
    int          ptr;
    row = idx / RowWords + 1;
    column = (idx % RowWords) / 12;
    e = tables[table_id][slot_at(idx % 12, lane)];
    state = e[15:13];
    valid = e[12];
    inc = e[11];
    dec = e[10];
    ptr = int'(e[9:0]);
    if (!valid || column < 2 || (column == 2 && row != 4))
      return 2'b00;
    if (column == 2)
      return {dec, dec && state == 3'd0 && ptr == 782};
    offset = (row >= 4 ? (row - 4) * 87 : (row + 5) * 87) + column - 3;
    return {!(offset == 0 && inc), state == 3'd0 && offset == ptr && !(inc && ptr == 0)};
  endfunction

  task automatic check_output_word();
    logic [127:0] input_word;
    logic [15:0]  input_spe;
    logic [15:0]  input_j1;
    logic [127:0] want_data [2];
    logic [15:0]  want_spe [2];
    logic [15:0]  want_j1 [2];
    logic [63:0]  select;
    logic [1:0]   flags;
    bit           match [2];
    bit           open [2];
    bit           shut;
    int           page [2];
    int           source;
    int           wait_cycles;
    bit           more;
    string        other_page = " or the other";

    // segment and record
    if (!seg_active) begin
      mismatch($sformatf("mapper word %h after the expected output", map_data));
      return;
    end
    if (seg_position >= seg_required && (seg_position == seg_required + seg_optional || map_frame === 1'b1))
      next_segment();
    if (run_left == 0 && seg_active) begin
      next_run(more);
      if (!more)
        next_segment();
    end
    if (!seg_active || run_left == 0) begin
      mismatch($sformatf("mapper word %h after the expected output", map_data));
      return;
    end

    // input word and flags
    for (int lane = 0; lane < 16; lane++) begin
      input_word[127 - 8 * lane -: 8] = line_byte(run_fid, run_idx, lane);
      flags = lane_flags(run_table, run_idx, lane);
      input_spe[15 - lane] = flags[1];
      input_j1[15 - lane] = flags[0];
    end
    if (run_idx % RowWords == 0) begin
      row_data_sig = '0;
      row_flag_sig = '0;
    end
    row_data_sig = signature_step(row_data_sig, data_fold(input_word));
    row_flag_sig = signature_step(row_flag_sig, {input_spe, input_j1});

    // mapped under each allowed page
    if (run_idx == 0) begin
      page_ok0 = 1'b1;
      page_ok1 = run_page1 != run_page0;
    end
    page[0] = run_page0;
    page[1] = run_page1;
    shut = map_spe === '0 && map_j1 === '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 16; k++) begin
        select = pages[page[p]][run_idx % 12];
        source = int'(select[4 * k +: 4]);
        want_data[p][127 - 8 * k -: 8] = input_word[127 - 8 * source -: 8];
        want_spe[p][15 - k] = input_spe[15 - source];
        want_j1[p][15 - k] = input_j1[15 - source];
      end
      open[p] = map_spe === want_spe[p] && map_j1 === want_j1[p];
      match[p] = map_data === want_data[p] && ((open[p] && squelch_model != 1) || (shut && squelch_model != 0));
    end
    if ((page_ok0 && match[0]) || (page_ok1 && match[1])) begin
      page_ok0 = page_ok0 && match[0];
      page_ok1 = page_ok1 && match[1];

      // squelch shown, checked at the edge that samples the word
      word_squelch = (shut && ((page_ok0 && open[0]) || (page_ok1 && open[1]))) ? 2 : (shut ? 1 : 0);
      word_number = out_words;
      word_fid = run_fid;
      word_idx = run_idx;
      word_checked = 1'b1;
    end else begin
      // Only a plain literal is taken as a format string, so the message is built in two parts.
      mismatch({$sformatf("mapper word %0d (frame %0d word %0d, row %0d word %0d): data %h spe %h j1 %h, ",
                          out_words, run_fid, run_idx, run_idx / RowWords + 1, run_idx % RowWords, map_data,
                          map_spe, map_j1),
                $sformatf("expected %h spe %h j1 %h (page %0d%s%s)", want_data[page_ok0 ? 0 : 1],
                          (squelch_model == 1) ? 16'h0 : want_spe[page_ok0 ? 0 : 1],
                          (squelch_model == 1) ? 16'h0 : want_j1[page_ok0 ? 0 : 1],
                          page_ok0 ? run_page0 : run_page1, run_page0 != run_page1 ? other_page : "",
                          (squelch_model == 1) ? ", squelched" : (squelch_model == 2) ? ", or squelched" : "")});
    end
    if (map_frame !== (run_idx == 0) || map_row !== (run_idx % RowWords == 0))
      mismatch($sformatf("mapper word %0d (frame %0d word %0d): map_frame %b map_row %b", out_words, run_fid,
                         run_idx, map_frame, map_row));

`ifdef MEASURE_LATENCY
    probe_output(run_arrival);
`endif

    // latency against the line side, from the edge after the one that sampled word k + 192
    if (line_count <= run_arrival + 193) begin
      mismatch($sformatf("frame %0d word %0d left before line word %0d arrived", run_fid, run_idx,
                         run_arrival + 192));
    end else begin
      wait_cycles = sys_cycles - line_sys[run_arrival + 193];
      if (wait_cycles > latency_max)
        latency_max = wait_cycles;
      if (wait_cycles > LatencyLimit)
        mismatch($sformatf("frame %0d word %0d left %0d cycles after line word %0d arrived", run_fid,
                           run_idx, wait_cycles, run_arrival + 192));
    end

    seg_position++;
    run_left--;
    run_idx++;
    run_arrival++;
    out_words++;
  endtask

  always @(negedge sys_clk) begin : outputs
    if (started && !ending) begin
      if (map_valid === 1'b1) begin
        if (fall_cycle >= 0 && sys_cycles - fall_cycle <= FallWatch)
          fall_last_word = sys_cycles - fall_cycle;
        check_output_word();
      end else if (map_valid !== 1'b0 || map_data !== '0 || map_spe !== '0 || map_j1 !== '0 ||
                   map_frame !== 1'b0 || map_row !== 1'b0) begin
        mismatch($sformatf("idle mapper port: valid %b data %h spe %h j1 %h frame %b row %b", map_valid,
                           map_data, map_spe, map_j1, map_frame, map_row));
      end
      if (measure_from >= 0 && line_count >= measure_from && line_count < measure_to) begin
        measure_cycles++;
        if (map_valid === 1'b1)
          measure_words++;
      end
    end
  end

  // END OF RUN
  initial begin : finish
    wait (started);
    wait (line_done && cfg_done);
    while (expected.size() > 0)
      @(negedge sys_clk);
    repeat (400) @(negedge sys_clk);
    if (seg_active)
      next_segment();
    while (seg_active) begin
      if (seg_required > 0)
        mismatch($sformatf("a segment of %0d output words never came", seg_required));
      seg_position = seg_required;
      next_segment();
    end
    $display("INFO %0d mapper words and %0d row signatures checked, %0d requests", out_words, rows_checked,
             request_count);
    if (squelch_exact_planned > 0)
      $display("INFO %0d of %0d planned squelch changes held to their exact word", squelch_exact_checked,
               squelch_exact_planned);
    if (squelch_exact_checked < squelch_exact_planned)
      mismatch($sformatf("only %0d of %0d planned squelch changes were held to their exact word",
                         squelch_exact_checked, squelch_exact_planned));
    if (falls_planned > 0)
      $display("INFO %0d of %0d planned line reset falls placed against sys_clk", falls_done, falls_planned);
    if (falls_done < falls_planned)
      mismatch($sformatf("only %0d of %0d planned line reset falls took place", falls_done, falls_planned));
    $display("INFO outputs changed up to %0.3f ns after a sys_clk rising edge", output_offset_max);
    end_run();
  end

endmodule
