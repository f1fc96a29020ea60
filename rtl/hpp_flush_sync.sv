// Flush of the system side, which a line reset reaches only at sys_clk edges.
module hpp_flush_sync (
  input  logic clk,
  input  logic sys_rst_n,
  input  logic line_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       catch_rst_n;
  logic       stage_rst_n;
  logic       seen;
  logic [1:0] stage;

  // Test mode bypasses these flops, so they are held out of reset there, and
  // the tester's reset pins need not meet their removal checks.
  assign catch_rst_n = line_rst_n | test_mode;
  assign stage_rst_n = sys_rst_n | test_mode;

  // Holds a line reset of any length until the stages below have taken it

  always_ff @(posedge clk or negedge catch_rst_n) begin
    if (!catch_rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= 1'b1;
    end
  end

  // A system reset clears the stages at once, with every other system register
  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], seen};
    end
  end

  // Scan controls the reset pin directly in test mode
  assign rst_n_out = test_mode ? sys_rst_n & line_rst_n : stage[1];

endmodule
