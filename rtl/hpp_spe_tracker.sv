// SPE-valid and J1 marking of one byte lane.
module hpp_spe_tracker (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [191:0] entries,          // active entries of the lane, word position w at [w*16 +: 16]
  input  logic         entry_valid,
  input  logic [3:0]   entry_position,
  input  logic         tracker_valid,
  input  logic [7:0]   byte_in,
  input  logic         payload,
  input  logic         h3,
  input  logic         first_byte,
  input  logic [9:0]   offset,
  output logic [7:0]   byte_out,
  output logic         spe,
  output logic         j1
);

  logic [15:0] entry_selected;
  logic [13:0] entry;                    // {NORM, valid, increment, decrement, pointer}
  logic        norm;
  logic        valid;
  logic        increment;
  logic        decrement;
  logic [9:0]  pointer;
  logic        spe_next;
  logic        j1_next;
  logic        entry_clk;
  logic        mark_clk;

  // TABLE READ

  always_comb begin
    entry_selected = '0;
    for (int w = 0; w < 12; w++) begin
      if (entry_position == 4'(w)) begin
        entry_selected = entries[w*16 +: 16];
      end
    end
  end

  hpp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Marking needs only whether the state is NORM, so the state is decoded
  // before the register.
  always_ff @(posedge entry_clk) begin
    entry <= {entry_selected[15:13] == 3'd0, entry_selected[12:0]};
  end

  // MARKING

  assign norm = entry[13];
  assign valid = entry[12];
  assign increment = entry[11];
  assign decrement = entry[10];
  assign pointer = entry[9:0];

  // Offset 0 is the stuff byte of an increment, H3 carries payload on a
  // decrement. J1 can only fall on an SPE-valid byte of a head, which also
  // covers the increment from 782 (pointer 0, no J1 in this region).
  assign spe_next = valid & ((payload & ~(first_byte & increment)) | (h3 & decrement));
  assign j1_next = spe_next & norm & ((payload & (offset == pointer)) | (h3 & (pointer == 10'd782)));

  hpp_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (tracker_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    byte_out <= byte_in;
    spe <= spe_next;
    j1 <= j1_next;
  end

endmodule
