// Single-port 64x64 SRAM macro with its read data registered at the pins.
module hpp_sram_1p_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  // MACRO
  // Write and read enables stay low outside an access, because the macro's
  // clock pin draws power on an idle edge while either of them is high.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA
  // Read data is taken into a flop straight from the pins, because the macro's
  // clock-to-data leaves no time for logic in the same cycle. The flop takes the
  // macro's own clock, with no gate of its own: behind one its clock came up to
  // 0.27 ns early against the macro's at the slow corner.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
