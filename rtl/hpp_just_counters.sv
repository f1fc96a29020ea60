// Justification counters of the 192 slots, three slots to a memory word.
module hpp_just_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_write,
  input  logic [5:0]   init_address,
  input  logic         sweep_soon,     // sweep_start may follow at the next edge
  input  logic         sweep_start,
  input  logic [383:0] head_flags,     // STS-1 n: {dec, inc} at [2 n +: 2]
  input  logic         count_req,
  input  logic [7:0]   count_slot,
  output logic         count_ack,
  output logic [9:0]   count_inc,
  output logic [9:0]   count_dec
);

  // Word i holds slot 3 i + k at [20 k +: 20] as {dec, inc}, and bits 63:60 stay 0.

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  // SWEEP
  // The sweep reads every other cycle. Each write-back comes three cycles after
  // its read, in the free cycle between two reads.
  logic        sweep_active;
  logic        sweep_slot;
  logic [5:0]  sweep_address;
  logic [5:0]  next_address;
  logic        sweep_read;
  logic        stage_1;
  logic        stage_2;
  logic        stage_3;

  assign sweep_read   = sweep_active & sweep_slot;
  assign next_address = sweep_address + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b0;
      sweep_slot    <= 1'b0;
      sweep_address <= 6'd0;
      stage_1       <= 1'b0;
      stage_2       <= 1'b0;
      stage_3       <= 1'b0;
    end else begin
      sweep_slot <= sweep_start | ~sweep_slot;
      stage_1    <= sweep_read;
      stage_2    <= stage_1;
      stage_3    <= stage_2;
      if (sweep_start) begin
        sweep_active  <= 1'b1;
        sweep_address <= 6'd0;
      end else if (sweep_read) begin
        sweep_active  <= sweep_address != 6'd63;
        sweep_address <= next_address;
      end
    end
  end

  // FLAG PICK
  // The flags of STS-3 s sit in lane s mod 16 of the pointer table. The STS-3 is
  // picked within each lane, and the lane a cycle later, so that neither step
  // crosses the whole strip and back in one cycle. The pick runs two cycles and
  // the lane select one cycle ahead of the word's read, so that a word whose
  // three slots add nothing is neither read nor written. The first word is
  // picked in the cycle before sweep_start, when the head flags are final.
  logic       pick;
  logic [1:0] pick_group;
  logic [3:0] select_lane;
  logic [5:0] lane_justify [16];
  logic [5:0] selected;
  logic       word_flagged;     // the word read next has a flag to add

  assign pick         = sweep_soon | sweep_read;
  assign pick_group   = sweep_read ? next_address[5:4] : 2'd0;
  assign select_lane  = sweep_start ? 4'd0 : sweep_address[3:0];
  assign selected     = lane_justify[select_lane];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic pick_clk;

    hpp_clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (pick),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    for (genvar index = 0; index < 4; index++) begin : g_lane_pick
      localparam int LANE = 4 * quarter + index;

      logic [5:0] picked;

      always_ff @(posedge pick_clk) begin
        picked <= head_flags[6 * {pick_group, 4'(LANE)} +: 6];
      end

      assign lane_justify[LANE] = picked;
    end
  end

  always_ff @(posedge clk) begin
    word_flagged <= |selected;
  end

  // READ AND UPDATE
  // Each stage is clocked only in the cycle that carries a sweep word into it.
  logic [5:0]  justify;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  logic [59:0] update;
  logic        update_changed;  // the word read gets a new count
  logic        justify_clk;
  logic        update_clk;

  hpp_clock_gate u_justify_gate (
    .clk         (clk),
    .enable      (sweep_read),
    .test_enable (scan_en),
    .gated_clk   (justify_clk)
  );

  hpp_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (stage_2),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge justify_clk) begin
    read_address <= sweep_address;
    justify      <= selected;
  end

  always_ff @(posedge update_clk) begin
    write_address  <= read_address;
    update_changed <= |justify;
  end

  for (genvar k = 0; k < 3; k++) begin : g_update
    always_ff @(posedge update_clk) begin
      update[20 * k +: 10]      <= read_data[20 * k +: 10] + {9'd0, justify[2 * k]};
      update[20 * k + 10 +: 10] <= read_data[20 * k + 10 +: 10] + {9'd0, justify[2 * k + 1]};
    end
  end

  // COUNT READ
  logic       count_held;
  logic [1:0] count_wait;
  logic [5:0] count_word;
  logic [1:0] count_field;
  logic       count_read;

  assign count_read = count_held & ~(init_write | sweep_read | stage_3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_held <= 1'b0;
      count_wait <= 2'b00;
      count_ack  <= 1'b0;
    end else begin
      count_held <= (count_held & ~count_read) | (count_req & ~count_held & (count_wait == 2'b00) & ~count_ack);
      count_wait <= {count_wait[0], count_read};
      count_ack  <= count_wait[1];
    end
  end

  logic count_clk;

  hpp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_wait[1]),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge clk) begin
    if (~count_held) begin
      count_word  <= 6'(count_slot / 8'd3);
      count_field <= 2'(count_slot % 8'd3);
    end
  end

  // The counts are read only with count_ack, so they load in the cycle before it
  always_ff @(posedge count_clk) begin
    if (count_field[1]) begin
      {count_dec, count_inc} <= read_data[59:40];
    end else if (count_field[0]) begin
      {count_dec, count_inc} <= read_data[39:20];
    end else begin
      {count_dec, count_inc} <= read_data[19:0];
    end
  end

  // COUNTER MEMORY
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] write_data;

  // A word that adds nothing is neither read nor written back. The sweep
  // keeps its cycles all the same, so that a count read waits for it as it did
  // when every word was read and written.
  assign memory_enable  = init_write | (stage_3 & update_changed) | (sweep_read & word_flagged) | count_read;
  assign memory_write   = init_write | stage_3;
  assign memory_address = init_write ? init_address : stage_3 ? write_address : sweep_read ? sweep_address : count_word;
  assign write_data     = init_write ? 64'd0 : {4'd0, update};

  hpp_sram_1p_64x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
