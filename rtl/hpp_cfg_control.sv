// Configuration command decoder, status flags and response builder.
module hpp_cfg_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // request words
  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic        head_last,
  output logic        head_pop,
  // response words
  input  logic        push_ready,
  output logic        push,
  output logic [31:0] push_data,
  output logic        push_last,
  // slot map
  output logic        map_write,
  output logic [3:0]  map_position,
  output logic [63:0] map_word,
  output logic        swap_request,
  input  logic        swap_pending,
  input  logic        active_page,
  // stream and flags
  input  logic        aligned,
  input  logic        realign,
  input  logic        sys_flush_rst_n,
  // pointer pass
  output logic [7:0]  status_slot,
  input  logic [15:0] status_entry,
  output logic        count_req,
  output logic [7:0]  count_slot,
  input  logic        count_ack,
  input  logic [9:0]  count_inc,
  input  logic [9:0]  count_dec,
  input  logic        pass_abort,
  input  logic        pass_lop,
  input  logic        pass_ais,
  input  logic [7:0]  pass_last,
  input  logic [7:0]  pass_max,
  output logic        pass_max_clear,
  // mapper
  output logic        squelch
);

  localparam logic [3:0] OP_MAP_WRITE = 4'd1;
  localparam logic [3:0] OP_SWAP = 4'd2;
  localparam logic [3:0] OP_COUNT_READ = 4'd3;
  localparam logic [3:0] OP_STATUS_READ = 4'd4;
  localparam logic [3:0] OP_FLAGS_READ = 4'd5;
  localparam logic [3:0] OP_FLAGS_CLEAR = 4'd6;
  localparam logic [3:0] OP_SQUELCH = 4'd7;

  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_BAD_OP = 3'd1;
  localparam logic [2:0] ST_BAD_LENGTH = 3'd2;
  localparam logic [2:0] ST_BUSY = 3'd3;
  localparam logic [2:0] ST_BAD_INDEX = 3'd4;

  typedef enum logic [2:0] {
    HEAD,
    BODY,
    CHECK,
    FETCH,
    HEADER,
    DATA
  } state_t;

  state_t      state;
  logic [3:0]  op;
  logic [7:0]  index;
  logic [1:0]  extra;                  // words after the header, saturating
  logic [2:0]  status;
  logic [2:0]  status_next;
  logic        op_bad;
  logic        length_bad;
  logic        index_bad;
  logic        busy;
  logic        command_ok;
  logic        has_data;
  logic        flags_clear;
  logic [19:0] counts;
  logic        loa;
  logic        drop;
  logic        abort;
  logic        lop;
  logic        ais;
  logic [31:0] flags_word;
  logic [31:0] data_word;
  logic [31:0] map_high;
  logic [31:0] map_low;
  logic        high_clk;
  logic        low_clk;
  logic        counts_clk;
  logic        fields_clk;

  // REQUEST PARSING

  assign head_pop = head_valid & ((state == HEAD) | (state == BODY));

  // Packet fields are loaded by the header before any use
  hpp_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (state == HEAD) begin
      op <= head_data[31:28];
      index <= head_data[7:0];
      extra <= '0;
    end else if (extra != 2'd3) begin
      extra <= extra + 2'd1;
    end
  end

  // MAP WORD

  hpp_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (head_pop & (state == BODY) & (extra == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  hpp_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (head_pop & (state == BODY) & (extra == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge high_clk) begin
    map_high <= head_data;
  end

  always_ff @(posedge low_clk) begin
    map_low <= head_data;
  end

  assign map_word = {map_high, map_low};

  // STATUS

  assign op_bad = (op == 4'd0) | (op > OP_SQUELCH);
  assign length_bad = (op == OP_MAP_WRITE) ? (extra != 2'd2) : (extra != 2'd0);
  assign index_bad = (op == OP_MAP_WRITE) ? (index > 8'd11) : (((op == OP_COUNT_READ) | (op == OP_STATUS_READ)) & (index > 8'd191));
  assign busy = ((op == OP_MAP_WRITE) | (op == OP_SWAP)) & swap_pending;

  always_comb begin
    if (op_bad) begin
      status_next = ST_BAD_OP;
    end else if (length_bad) begin
      status_next = ST_BAD_LENGTH;
    end else if (index_bad) begin
      status_next = ST_BAD_INDEX;
    end else if (busy) begin
      status_next = ST_BUSY;
    end else begin
      status_next = ST_OK;
    end
  end

  assign command_ok = (state == CHECK) & (status_next == ST_OK);
  assign has_data = (status == ST_OK) & ((op == OP_COUNT_READ) | (op == OP_STATUS_READ) | (op == OP_FLAGS_READ));

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      status <= status_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEAD;
    end else begin
      case (state)
        HEAD: begin
          if (head_pop) begin
            state <= head_last ? CHECK : BODY;
          end
        end
        BODY: begin
          if (head_pop & head_last) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= (command_ok & (op == OP_COUNT_READ)) ? FETCH : HEADER;
        end
        FETCH: begin
          if (count_ack) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (push_ready) begin
            state <= has_data ? DATA : HEAD;
          end
        end
        default: begin
          if (push_ready) begin
            state <= HEAD;
          end
        end
      endcase
    end
  end

  // COMMANDS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write <= 1'b0;
      swap_request <= 1'b0;
      flags_clear <= 1'b0;
    end else begin
      map_write <= command_ok & (op == OP_MAP_WRITE);
      swap_request <= command_ok & (op == OP_SWAP);
      flags_clear <= command_ok & (op == OP_FLAGS_CLEAR);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squelch <= 1'b0;
    end else if (command_ok & (op == OP_SQUELCH)) begin
      squelch <= index[0];
    end
  end

  assign map_position = index[3:0];
  assign status_slot = index;
  assign count_slot = index;
  assign count_req = (state == FETCH);
  assign pass_max_clear = flags_clear & index[3];

  hpp_clock_gate u_counts_gate (
    .clk         (clk),
    .enable      (count_ack),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    counts <= {count_dec, count_inc};
  end

  // STICKY FLAGS

  // A flag set in the cycle of a clear stays set. DROP is set while the
  // flush reset holds the system side of the stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loa <= 1'b0;
      drop <= 1'b0;
      abort <= 1'b0;
      lop <= 1'b0;
      ais <= 1'b0;
    end else begin
      loa <= realign | (loa & ~(flags_clear & index[0]));
      drop <= ~sys_flush_rst_n | (drop & ~(flags_clear & index[1]));
      abort <= pass_abort | (abort & ~(flags_clear & index[2]));
      lop <= pass_lop | (lop & ~(flags_clear & index[4]));
      ais <= pass_ais | (ais & ~(flags_clear & index[5]));
    end
  end

  assign flags_word = {pass_last, pass_max, 4'd0, squelch, active_page, aligned, swap_pending, 2'd0, ais, lop, 1'b0, abort, drop, loa};

  // RESPONSE

  always_comb begin
    case (op)
      OP_COUNT_READ:  data_word = {6'd0, counts[19:10], 6'd0, counts[9:0]};
      OP_STATUS_READ: data_word = {status_entry[15:10], 16'd0, status_entry[9:0]};
      default:        data_word = flags_word;
    endcase
  end

  assign push = push_ready & ((state == HEADER) | (state == DATA));
  assign push_data = (state == HEADER) ? {op, 1'b0, status, 16'd0, index} : data_word;
  assign push_last = (state == DATA) | ~has_data;

endmodule
