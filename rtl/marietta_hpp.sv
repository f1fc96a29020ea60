// Top level of the STS-192 receive path processor.
module marietta_hpp #(
  parameter int ENGINES = 4
) (
  input  logic         sys_clk,
  input  logic         line_clk,
  input  logic         sys_rst_n,
  input  logic         line_rst_n,
  input  logic [127:0] line_data,
  input  logic         line_frame,
  input  logic         line_row,
  output logic         map_valid,
  output logic [127:0] map_data,
  output logic [15:0]  map_spe,
  output logic [15:0]  map_j1,
  output logic         map_frame,
  output logic         map_row,
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [31:0]  cfg_req_data,
  input  logic         cfg_req_last,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_last,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic          sys_main_rst_n;
  // Also sampled as data, by the DROP flag
  /* verilator lint_off SYNCASYNCNET */
  logic          sys_flush_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic          line_flush_rst_n;

  logic          line_word_valid;
  logic [129:0]  line_word;
  logic          fifo_valid;
  logic [129:0]  fifo_word;

  logic          live_valid;
  logic [127:0]  live_data;
  logic [3:0]    live_row;
  logic [10:0]   live_index;
  logic [6:0]    live_column;
  logic [3:0]    live_position;
  logic          aligned;
  logic          realign;

  logic          load_active;
  logic          entry_valid;
  logic [3:0]    entry_position;
  logic          tracker_valid;
  logic [127:0]  delayed_data;
  logic          payload;
  logic          h3;
  logic          first_byte;
  logic [9:0]    offset;
  logic          select_valid;
  logic [3:0]    select_position;
  logic          out_valid;
  logic          out_frame;
  logic          out_row;
  logic          copy_word;
  logic [3:0]    copy_position;
  logic          stream_quiet;

  logic [3071:0] active_table;
  logic [127:0]  lane_data;
  logic [15:0]   lane_spe;
  logic [15:0]   lane_j1;
  logic [63:0]   lane_select;

  logic          map_init_done;
  logic          pass_init_done;
  logic          init_done;
  logic          map_write;
  logic [3:0]    map_position;
  logic [63:0]   map_word;
  logic          swap_request;
  logic          swap_pending;
  logic          active_page;

  logic          head_valid;
  logic [31:0]   head_data;
  logic          head_last;
  logic          head_pop;
  logic          push;
  logic [31:0]   push_data;
  logic          push_last;
  logic          push_ready;

  logic [7:0]    status_slot;
  logic [15:0]   status_entry;
  logic          count_req;
  logic [7:0]    count_slot;
  logic          count_ack;
  logic [9:0]    count_inc;
  logic [9:0]    count_dec;
  logic          pass_abort;
  logic          pass_lop;
  logic          pass_ais;
  logic [7:0]    pass_last;
  logic [7:0]    pass_max;
  logic          pass_max_clear;
  logic          squelch;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // RESETS

  hpp_reset_ctrl u_reset (
    .sys_clk          (sys_clk),
    .line_clk         (line_clk),
    .sys_rst_n        (sys_rst_n),
    .line_rst_n       (line_rst_n),
    .test_mode        (test_mode),
    .sys_main_rst_n   (sys_main_rst_n),
    .sys_flush_rst_n  (sys_flush_rst_n),
    .line_flush_rst_n (line_flush_rst_n)
  );

  // LINE SIDE AND FIFO

  hpp_line_input u_line_input (
    .clk        (line_clk),
    .rst_n      (line_flush_rst_n),
    .line_data  (line_data),
    .line_frame (line_frame),
    .line_row   (line_row),
    .word_valid (line_word_valid),
    .word       (line_word)
  );

  hpp_word_fifo u_fifo (
    .line_clk    (line_clk),
    .line_rst_n  (line_flush_rst_n),
    .sys_clk     (sys_clk),
    .sys_rst_n   (sys_flush_rst_n),
    .scan_en     (scan_en),
    .write_valid (line_word_valid),
    .write_word  (line_word),
    .read_valid  (fifo_valid),
    .read_word   (fifo_word)
  );

  // POSITION AND DELAY LINE

  hpp_position u_position (
    .clk           (sys_clk),
    .rst_n         (sys_flush_rst_n),
    .scan_en       (scan_en),
    .word_valid    (fifo_valid),
    .word          (fifo_word),
    .live_valid    (live_valid),
    .live_data     (live_data),
    .live_row      (live_row),
    .live_index    (live_index),
    .live_column   (live_column),
    .live_position (live_position),
    .aligned       (aligned),
    .realign       (realign)
  );

  hpp_delay_line u_delay_line (
    .clk             (sys_clk),
    .rst_n           (sys_flush_rst_n),
    .scan_en         (scan_en),
    .live_valid      (live_valid),
    .live_data       (live_data),
    .live_row        (live_row),
    .live_column     (live_column),
    .live_position   (live_position),
    .aligned         (aligned),
    .realign         (realign),
    .load_active     (load_active),
    .entry_valid     (entry_valid),
    .entry_position  (entry_position),
    .tracker_valid   (tracker_valid),
    .delayed_data    (delayed_data),
    .payload         (payload),
    .h3              (h3),
    .first_byte      (first_byte),
    .offset          (offset),
    .select_valid    (select_valid),
    .select_position (select_position),
    .out_valid       (out_valid),
    .out_frame       (out_frame),
    .out_row         (out_row),
    .copy_word       (copy_word),
    .copy_position   (copy_position),
    .stream_quiet    (stream_quiet)
  );

  // POINTER PASS

  hpp_pointer_pass #(
    .ENGINES (ENGINES)
  ) u_pointer_pass (
    .clk            (sys_clk),
    .rst_n          (sys_main_rst_n),
    .flush_n        (sys_flush_rst_n),
    .scan_en        (scan_en),
    .live_valid     (live_valid),
    .live_data      (live_data),
    .live_row       (live_row),
    .live_index     (live_index),
    .realign        (realign),
    .load_active    (load_active),
    .active_table   (active_table),
    .status_slot    (status_slot),
    .status_entry   (status_entry),
    .count_req      (count_req),
    .count_slot     (count_slot),
    .count_ack      (count_ack),
    .count_inc      (count_inc),
    .count_dec      (count_dec),
    .init_done      (pass_init_done),
    .pass_abort     (pass_abort),
    .pass_lop       (pass_lop),
    .pass_ais       (pass_ais),
    .pass_last      (pass_last),
    .pass_max       (pass_max),
    .pass_max_clear (pass_max_clear)
  );

  // SPE TRACKERS

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    hpp_spe_tracker u_tracker (
      .clk            (sys_clk),
      .scan_en        (scan_en),
      .entries        (active_table[lane*192 +: 192]),
      .entry_valid    (entry_valid),
      .entry_position (entry_position),
      .tracker_valid  (tracker_valid),
      .byte_in        (delayed_data[(15-lane)*8 +: 8]),
      .payload        (payload),
      .h3             (h3),
      .first_byte     (first_byte),
      .offset         (offset),
      .byte_out       (lane_data[(15-lane)*8 +: 8]),
      .spe            (lane_spe[15-lane]),
      .j1             (lane_j1[15-lane])
    );
  end

  // SLOT MAP AND OUTPUT

  hpp_slot_map u_slot_map (
    .clk             (sys_clk),
    .rst_n           (sys_main_rst_n),
    .scan_en         (scan_en),
    .init_done       (map_init_done),
    .map_write       (map_write),
    .map_position    (map_position),
    .map_word        (map_word),
    .swap_request    (swap_request),
    .swap_pending    (swap_pending),
    .active_page     (active_page),
    .select_valid    (select_valid),
    .select_position (select_position),
    .copy_word       (copy_word),
    .copy_position   (copy_position),
    .stream_quiet    (stream_quiet),
    .lane_select     (lane_select)
  );

  hpp_crossbar u_crossbar (
    .clk          (sys_clk),
    .rst_n        (sys_main_rst_n),
    .scan_en      (scan_en),
    .select_valid (select_valid),
    .lane_data    (lane_data),
    .lane_spe     (lane_spe),
    .lane_j1      (lane_j1),
    .lane_select  (lane_select),
    .out_valid    (out_valid),
    .out_frame    (out_frame),
    .out_row      (out_row),
    .squelch      (squelch),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_spe      (map_spe),
    .map_j1       (map_j1),
    .map_frame    (map_frame),
    .map_row      (map_row)
  );

  // CONFIGURATION

  assign init_done = map_init_done & pass_init_done;

  hpp_cfg_request u_cfg_request (
    .clk           (sys_clk),
    .rst_n         (sys_main_rst_n),
    .scan_en       (scan_en),
    .enable        (init_done),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_pop      (head_pop)
  );

  hpp_cfg_control u_cfg_control (
    .clk             (sys_clk),
    .rst_n           (sys_main_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .push_ready      (push_ready),
    .push            (push),
    .push_data       (push_data),
    .push_last       (push_last),
    .map_write       (map_write),
    .map_position    (map_position),
    .map_word        (map_word),
    .swap_request    (swap_request),
    .swap_pending    (swap_pending),
    .active_page     (active_page),
    .aligned         (aligned),
    .realign         (realign),
    .sys_flush_rst_n (sys_flush_rst_n),
    .status_slot     (status_slot),
    .status_entry    (status_entry),
    .count_req       (count_req),
    .count_slot      (count_slot),
    .count_ack       (count_ack),
    .count_inc       (count_inc),
    .count_dec       (count_dec),
    .pass_abort      (pass_abort),
    .pass_lop        (pass_lop),
    .pass_ais        (pass_ais),
    .pass_last       (pass_last),
    .pass_max        (pass_max),
    .pass_max_clear  (pass_max_clear),
    .squelch         (squelch)
  );

  hpp_cfg_response u_cfg_response (
    .clk           (sys_clk),
    .rst_n         (sys_main_rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .push_ready    (push_ready),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_last  (cfg_rsp_last)
  );

endmodule
