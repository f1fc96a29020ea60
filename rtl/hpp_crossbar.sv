// Output lane crossbar and the mapper port registers.
module hpp_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         select_valid,   // the trackers' outputs hold a word
  input  logic [127:0] lane_data,      // from the trackers, lane 0 in [127:120]
  input  logic [15:0]  lane_spe,       // lane 0 in bit 15
  input  logic [15:0]  lane_j1,
  input  logic [63:0]  lane_select,    // field k selects the input lane of output lane k
  input  logic         out_valid,
  input  logic         out_frame,
  input  logic         out_row,
  input  logic         squelch,        // map_spe and map_j1 held at 0
  output logic         map_valid,
  output logic [127:0] map_data,
  output logic [15:0]  map_spe,
  output logic [15:0]  map_j1,
  output logic         map_frame,
  output logic         map_row
);

  logic [127:0] gather_data;
  logic [15:0]  gather_spe;
  logic [15:0]  gather_j1;
  logic [127:0] cross_data;
  logic [15:0]  cross_spe;
  logic [15:0]  cross_j1;

  // GATHER REGISTERS

  // The gathered bus runs the length of the strip, so it starts from a
  // register of its own. It loads only with a word, through one gate for
  // each quarter's four lanes.
  for (genvar q = 0; q < 4; q++) begin : g_gather
    logic        gather_clk;
    logic [31:0] data;
    logic [3:0]  spe;
    logic [3:0]  j1;

    hpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (select_valid),
      .test_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      data <= lane_data[(3-q)*32 +: 32];
      spe <= lane_spe[(3-q)*4 +: 4];
      j1 <= lane_j1[(3-q)*4 +: 4];
    end

    assign gather_data[(3-q)*32 +: 32] = data;
    assign gather_spe[(3-q)*4 +: 4] = spe;
    assign gather_j1[(3-q)*4 +: 4] = j1;
  end

  // CROSSBAR

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      cross_data[(15-k)*8 +: 8] = gather_data[(15-int'(lane_select[4*k +: 4]))*8 +: 8];
      cross_spe[15-k] = gather_spe[15-int'(lane_select[4*k +: 4])];
      cross_j1[15-k] = gather_j1[15-int'(lane_select[4*k +: 4])];
    end
  end

  // OUTPUT REGISTERS

  // The port registers stay on the free clock. With a word in every other
  // cycle they load either a word or the zeros of an idle cycle in nearly
  // every cycle, so a gate would stay open. They are kept over a line reset
  // and go idle at the edge after the flush has cleared out_valid.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_data <= '0;
      map_spe <= '0;
      map_j1 <= '0;
      map_frame <= 1'b0;
      map_row <= 1'b0;
    end else begin
      map_valid <= out_valid;
      map_data <= out_valid ? cross_data : '0;
      map_spe <= out_valid ? cross_spe & ~{16{squelch}} : '0;
      map_j1 <= out_valid ? cross_j1 & ~{16{squelch}} : '0;
      map_frame <= out_frame;
      map_row <= out_row;
    end
  end

endmodule
