// Configuration request port registers and skid buffer.
module hpp_cfg_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,          // init sweeps done
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,
  input  logic        cfg_req_last,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_last,
  input  logic        head_pop
);

  logic              pin_valid;
  logic [31:0]       pin_data;
  logic              pin_last;
  logic              pin_ready;
  logic              pin_clk;
  logic              take;
  logic [1:0][32:0]  entry;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        count;
  logic [1:0]        count_next;

  // PIN REGISTERS

  always_ff @(posedge clk) begin
    pin_valid <= cfg_req_valid;
  end

  // The word is used only with its valid, so the valid pin itself opens the
  // gate. This puts an input path on the gate enable.
  hpp_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= cfg_req_data;
    pin_last <= cfg_req_last;
  end

  // Ready as it was seen at the pins when the word was sampled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= cfg_req_ready;
    end
  end

  assign take = pin_valid & pin_ready;

  // SKID BUFFER

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry_word;

    hpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (take & (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {pin_last, pin_data};
    end

    assign entry[i] = entry_word;
  end

  assign head_valid = (count != 2'd0);
  assign head_last = entry[read_slot][32];
  assign head_data = entry[read_slot][31:0];
  assign count_next = count + {1'b0, take} - {1'b0, head_pop};

  // Ready leaves room for a word taken in this cycle and one already in the
  // pin registers, since it reacts one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= '0;
      cfg_req_ready <= 1'b0;
    end else begin
      count <= count_next;
      cfg_req_ready <= enable & ((count_next == 2'd0) | ((count_next == 2'd1) & ~cfg_req_ready));
      if (take) begin
        write_slot <= ~write_slot;
      end
      if (head_pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

endmodule
