// Reset synchronizers for the system and line domains.
module hpp_reset_ctrl (
  input  logic sys_clk,
  input  logic line_clk,
  input  logic sys_rst_n,
  input  logic line_rst_n,
  input  logic test_mode,
  output logic sys_main_rst_n,    // system registers kept over a line reset
  output logic sys_flush_rst_n,   // system side of the FIFO and the stream
  output logic line_flush_rst_n   // whole line domain
);

  logic both_rst_n;

  // A reset of either side flushes both ends of the FIFO
  assign both_rst_n = sys_rst_n & line_rst_n;

  hpp_reset_sync u_sys_main (
    .clk       (sys_clk),
    .rst_n_in  (sys_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sys_main_rst_n)
  );

  // The system side takes a line reset only at sys_clk edges, so registers that
  // it does not clear never see the flush change between edges.
  hpp_flush_sync u_sys_flush (
    .clk        (sys_clk),
    .sys_rst_n  (sys_rst_n),
    .line_rst_n (line_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (sys_flush_rst_n)
  );

  hpp_reset_sync u_line_flush (
    .clk       (line_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (line_flush_rst_n)
  );

endmodule
