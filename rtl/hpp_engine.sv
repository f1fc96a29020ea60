// Pointer interpreter of one STS-1 slot for one frame.
module hpp_engine (
  input  logic [31:0] context_in,    // {run, loss, match, candidate, kind, ptr, state}
  input  logic [9:0]  value,         // pointer value of {H1, H2}
  input  logic        ais,           // {H1, H2} all ones
  input  logic        concat,        // NDF enabled and value all ones
  input  logic        ndf,           // NDF enabled and value in range
  input  logic        normal,        // NDF normal
  input  logic        in_range,      // value at most 782
  output logic [31:0] context_out,
  output logic [15:0] entry          // {state, valid, inc, dec, ptr}
);

  localparam logic [2:0] NORM   = 3'd0;
  localparam logic [2:0] AIS    = 3'd1;
  localparam logic [2:0] CONC   = 3'd4;
  localparam logic [2:0] AIS_C  = 3'd5;

  localparam logic [9:0] LAST_OFFSET = 10'd782;

  function automatic logic at_least_three(input logic [4:0] bits);
    logic [2:0] ones;
    ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]} + {2'b00, bits[4]};
    return ones >= 3'd3;
  endfunction

  logic [2:0] state;
  logic [9:0] ptr;
  logic [1:0] kind;
  logic [9:0] candidate;
  logic [1:0] match;
  logic       run;
  logic [3:0] loss;

  assign {run, loss, match, candidate, kind, ptr, state} = context_in;

  // EVENT
  logic       in_norm;
  logic       member;
  logic [9:0] difference;
  logic       same;
  logic       i_many;
  logic       d_many;
  logic       norm_check;
  logic       event_normp;
  logic       event_inc;
  logic       event_dec;
  logic       event_new;

  assign in_norm     = state == NORM;
  assign member      = state[2];
  assign difference  = value ^ ptr;
  assign same        = difference == 10'd0;
  assign i_many      = at_least_three({difference[9], difference[7], difference[5], difference[3], difference[1]});
  assign d_many      = at_least_three({difference[8], difference[6], difference[4], difference[2], difference[0]});
  assign norm_check  = in_norm & normal;
  assign event_normp = norm_check & same;
  assign event_inc   = norm_check & i_many & ~d_many;
  assign event_dec   = norm_check & d_many & ~i_many;
  assign event_new   = normal & in_range & ~(in_norm & (same | (i_many ^ d_many)));

  // MATCH COUNT
  logic       key_event;
  logic [1:0] key_kind;
  logic       key_match;
  logic [1:0] match_step;
  logic [1:0] match_next;
  logic       three;

  assign key_event  = ais | concat | event_new;
  assign key_kind   = {ais | concat, concat | event_new};
  assign key_match  = (match != 2'd0) & (kind == key_kind) & (~event_new | (candidate == value));
  assign match_step = (match == 2'd3) ? match : match + 2'd1;
  assign match_next = ~key_event ? 2'd0 : key_match ? match_step : 2'd1;
  assign three      = key_event & key_match & match[1];

  // LOSS COUNT
  logic       loss_event;
  logic       run_next;
  logic       same_run;
  logic [3:0] loss_next;
  logic       eight;

  // A head counts runs of invalid pointers (INV and NEW) and of NDFs apart, and
  // run tells which one the count belongs to. A member counts INV, NDF and NEW
  // in one run.
  assign loss_event = ~(ais | concat | event_normp | event_inc | event_dec);
  assign run_next   = ndf & ~member;
  assign same_run   = run == run_next;
  assign loss_next  = ~loss_event ? 4'd0 : ~same_run ? 4'd1 : loss[3] ? loss : loss + 4'd1;
  assign eight      = loss_event & same_run & (loss[3] | (loss == 4'd7));

  // TRANSITION
  logic       loss_exit;
  logic [2:0] state_next;
  logic       take_value;
  logic [9:0] ptr_up;
  logic [9:0] ptr_down;
  logic [9:0] ptr_next;
  logic       clear;

  // 8 x loss comes last, so NDF in AIS and 3 x NEW in a member win over it. In NORM
  // it ends an NDF row in LOP, and the pointer still takes the NDF value.
  assign loss_exit = eight & ~state[1];

  always_comb begin
    if (event_new & three) begin
      state_next = NORM;
    end else if (ais & three) begin
      state_next = {member, 2'b01};
    end else if (concat & (three | (state == AIS_C))) begin
      state_next = CONC;
    end else if (ndf & (state == AIS)) begin
      state_next = NORM;
    end else if (loss_exit) begin
      state_next = {member, 2'b10};
    end else begin
      state_next = state;
    end
  end

  assign take_value = (event_new & three) | (ndf & (in_norm | (state == AIS)));
  assign ptr_up     = (ptr == LAST_OFFSET) ? 10'd0 : ptr + 10'd1;
  assign ptr_down   = (ptr == 10'd0) ? LAST_OFFSET : ptr - 10'd1;

  always_comb begin
    if (take_value) begin
      ptr_next = value;
    end else if (event_inc) begin
      ptr_next = ptr_up;
    end else if (event_dec) begin
      ptr_next = ptr_down;
    end else begin
      ptr_next = ptr;
    end
  end

  assign clear = (state_next != state) | (event_new & three);

  // OUTPUTS
  assign context_out = {~clear & run_next, clear ? 4'd0 : loss_next, clear ? 2'd0 : match_next, value, key_kind, ptr_next, state_next};
  assign entry       = {state_next, state_next == NORM, event_inc, event_dec, ptr_next};

endmodule
