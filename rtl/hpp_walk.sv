// Walk of the 192 slot contexts, four slots of one word position every two cycles.
module hpp_walk #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         walk_start,
  input  logic         walk_stop,
  input  logic         init_write,
  input  logic [5:0]   init_address,
  input  logic [1:0]   half_ready,
  input  logic [239:0] half_lanes,
  output logic [1:0]   half_release,
  output logic         result_valid,
  output logic [5:0]   result_step,      // {word position, lane group}
  output logic [63:0]  result_entries,   // engine 0 lowest
  output logic         walk_done
);

  // Context of a slot after the init sweep: state LOP, everything else 0.
  localparam logic [31:0] INIT_CONTEXT = 32'h0000_0002;

  // SEQUENCE
  logic       walk_active;
  logic       read_slot;      // reads on one cycle of two, write-backs on the other
  logic [5:0] step;
  logic       read_issue;
  logic       read_valid_1;
  logic       read_valid_2;
  logic [5:0] read_step_1;
  logic [5:0] read_step_2;

  assign read_issue   = walk_active & read_slot & half_ready[step[1]];
  assign half_release = {2{read_valid_1 & read_step_1[0]}} & {read_step_1[1], ~read_step_1[1]};
  assign walk_done    = result_valid & (result_step == 6'd47);

  // The walk drives the context memories, so a flush stops it through walk_stop at a
  // clock edge. An asynchronous clear here could cut a context write short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      read_slot    <= 1'b0;
      step         <= 6'd0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_slot <= walk_start | ~read_slot;
      if (walk_stop) begin
        walk_active  <= 1'b0;
        read_valid_1 <= 1'b0;
        read_valid_2 <= 1'b0;
        result_valid <= 1'b0;
      end else begin
        read_valid_1 <= read_issue;
        read_valid_2 <= read_valid_1;
        result_valid <= read_valid_2;
        if (walk_start) begin
          walk_active <= 1'b1;
          step        <= 6'd0;
        end else if (read_issue) begin
          walk_active <= step != 6'd47;
          step        <= step + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_step_1 <= step;
  end

  // STAGE CLOCKS
  // The engine inputs are taken only in the cycle after a context read and the
  // results one cycle later. Nothing uses either of them in other cycles.
  logic lanes_clk;
  logic result_clk;

  hpp_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (read_valid_1),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  hpp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_valid_2),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge lanes_clk) begin
    read_step_2 <= read_step_1;
  end

  always_ff @(posedge result_clk) begin
    result_step <= read_step_2;
  end

  // CONTEXT MEMORIES
  logic [31:0]  result_context [4];
  logic [15:0]  result_entry   [4];
  logic [63:0]  context_read   [2];
  logic         context_enable;
  logic         context_write;
  logic [5:0]   context_address;

  assign context_enable  = init_write | result_valid | read_issue;
  assign context_write   = init_write | result_valid;
  assign context_address = init_write ? init_address : result_valid ? result_step : step;

  for (genvar m = 0; m < 2; m++) begin : g_context
    logic [63:0] write_data;

    assign write_data = init_write ? {2{INIT_CONTEXT}} : {result_context[2 * m + 1], result_context[2 * m]};

    hpp_sram_1p_64x64 u_memory (
      .clk        (clk),
      .enable     (context_enable),
      .write      (context_write),
      .addr       (context_address),
      .write_data (write_data),
      .read_data  (context_read[m])
    );
  end

  // ENGINE INPUTS
  // The four lanes of the step are taken from the half buffers one cycle ahead of
  // the context, which keeps the lane select out of the engine path and lets the
  // prefetch refill a half buffer one cycle sooner.
  logic [59:0] step_lanes;

  always_ff @(posedge lanes_clk) begin
    case (read_step_1[1:0])
      2'd0:    step_lanes <= half_lanes[59:0];
      2'd1:    step_lanes <= half_lanes[119:60];
      2'd2:    step_lanes <= half_lanes[179:120];
      default: step_lanes <= half_lanes[239:180];
    endcase
  end

  // ENGINES
  // Engine e takes lane 4 g + e of lane group g, so lane L always goes through engine L mod 4.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [14:0] lane_bytes;
    logic [31:0] context_in;
    logic [31:0] context_out;
    logic [15:0] entry;

    assign lane_bytes = step_lanes[15 * e +: 15];
    assign context_in = context_read[e / 2][32 * (e % 2) +: 32];

    hpp_engine u_engine (
      .context_in  (context_in),
      .value       (lane_bytes[9:0]),
      .ais         (lane_bytes[10]),
      .concat      (lane_bytes[11]),
      .ndf         (lane_bytes[12]),
      .normal      (lane_bytes[13]),
      .in_range    (lane_bytes[14]),
      .context_out (context_out),
      .entry       (entry)
    );

    always_ff @(posedge result_clk) begin
      result_context[e] <= context_out;
      result_entry[e]   <= entry;
    end

    assign result_entries[16 * e +: 16] = result_entry[e];
  end

endmodule
