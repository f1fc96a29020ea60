// Slot map memory, the select registers in use and the page swap.
module hpp_slot_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,
  input  logic        map_write,
  input  logic [3:0]  map_position,
  input  logic [63:0] map_word,
  input  logic        swap_request,
  output logic        swap_pending,
  output logic        active_page,
  input  logic        select_valid,
  input  logic [3:0]  select_position,
  input  logic        copy_word,
  input  logic [3:0]  copy_position,
  input  logic        stream_quiet,
  output logic [63:0] lane_select
);

  localparam logic [63:0] IDENTITY = 64'hFEDC_BA98_7654_3210;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_WORDS,
    COPY_NOW,
    COPY_DRAIN
  } copy_state_t;

  logic              init_write;
  logic [4:0]        init_count;
  logic [63:0]       memory_data;
  logic              memory_enable;
  logic              memory_write;
  logic [5:0]        memory_address;
  logic [63:0]       read_data;
  copy_state_t       copy_state;
  logic [3:0]        copy_count;
  logic              copy_issue;
  logic              quiet;
  logic              tag1_valid;
  logic [3:0]        tag1_position;
  logic              tag1_last;
  logic              tag2_valid;
  logic [3:0]        tag2_position;
  logic              tag2_last;
  logic              tag3_valid;
  logic [3:0]        tag3_position;
  logic              tag3_last;
  logic [63:0]       copy_data;
  logic              ram_clk;
  logic              copy_clk;
  logic              lane_clk;
  logic [11:0][63:0] select_table;
  logic [63:0]       select_next;

  // INIT SWEEP

  // Both pages, addresses {page, position}, get the identity map. The sweep
  // ends with a swap from page 1 to page 0, which loads the identity selects
  // through the copy path, so the select registers need no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_count <= '0;
    end else if (init_write) begin
      init_count <= init_count + 5'd1;
      if (init_count == 5'd31) begin
        init_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (tag3_last) begin
      init_done <= 1'b1;
    end
  end

  // MAP MEMORY

  // Configuration writes only the inactive page and never while a swap is
  // pending, so it can not meet a copy read.
  assign memory_enable = init_write | map_write | copy_issue;
  assign memory_write = init_write | map_write;
  assign memory_address = init_write ? {1'b0, init_count} : {1'b0, ~active_page, map_write ? map_position : copy_count};
  assign memory_data = init_write ? IDENTITY : map_word;

  // The macro draws clock power with its chip enable low too, so the memory
  // and its read register are clocked only for an access and for the read
  // data that follows it.
  hpp_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (memory_enable | tag1_valid),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  hpp_sram_1p_64x64 u_ram (
    .clk        (ram_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_address),
    .write_data (memory_data),
    .read_data  (read_data)
  );

  // PAGE SWAP

  always_ff @(posedge clk) begin
    quiet <= stream_quiet;
  end

  // While the stream runs, position w is copied after the last word of the
  // frame at that position has taken its select, so the next frame starts
  // on the new page. A quiet stream is copied at once.
  always_comb begin
    copy_issue = 1'b0;
    case (copy_state)
      COPY_IDLE:  copy_issue = swap_pending & ~init_write & (quiet | (copy_word & (copy_position == 4'd0)));
      COPY_WORDS: copy_issue = ~quiet & copy_word;
      COPY_NOW:   copy_issue = 1'b1;
      default:    copy_issue = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_count <= '0;
      swap_pending <= 1'b1;
      active_page <= 1'b1;
    end else begin
      if (swap_request) begin
        swap_pending <= 1'b1;
      end

      if (copy_issue) begin
        copy_count <= (copy_count == 4'd11) ? 4'd0 : copy_count + 4'd1;
      end

      case (copy_state)
        COPY_IDLE: begin
          if (copy_issue) begin
            copy_state <= quiet ? COPY_NOW : COPY_WORDS;
          end
        end
        COPY_WORDS: begin
          if (quiet) begin
            copy_state <= COPY_NOW;
          end else if (copy_issue & (copy_count == 4'd11)) begin
            copy_state <= COPY_DRAIN;
          end
        end
        COPY_NOW: begin
          if (copy_count == 4'd11) begin
            copy_state <= COPY_DRAIN;
          end
        end
        default: begin
          if (tag3_last) begin
            copy_state <= COPY_IDLE;
            swap_pending <= 1'b0;
            active_page <= ~active_page;
          end
        end
      endcase
    end
  end

  // Read data follow the issue by two edges, then one register stage on
  // the way to the output lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_last <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_last <= 1'b0;
      tag3_valid <= 1'b0;
      tag3_last <= 1'b0;
    end else begin
      tag1_valid <= copy_issue;
      tag1_last <= copy_issue & (copy_count == 4'd11);
      tag2_valid <= tag1_valid;
      tag2_last <= tag1_last;
      tag3_valid <= tag2_valid;
      tag3_last <= tag2_last;
    end
  end

  always_ff @(posedge ram_clk) begin
    tag1_position <= copy_count;
    tag2_position <= tag1_position;
  end

  hpp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (tag2_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    tag3_position <= tag2_position;
    copy_data <= read_data;
  end

  // SELECT REGISTERS

  for (genvar w = 0; w < 12; w++) begin : g_select
    logic        select_clk;
    logic [63:0] select_word;

    hpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag3_valid & (tag3_position == 4'(w))),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_word <= copy_data;
    end

    assign select_table[w] = select_word;
  end

  // Selects of the next word, one register ahead of the crossbar. They load
  // with the word, so a copy between words leaves the crossbar still.
  always_comb begin
    select_next = '0;
    for (int w = 0; w < 12; w++) begin
      if (select_position == 4'(w)) begin
        select_next = select_table[w];
      end
    end
  end

  hpp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_select <= select_next;
  end

endmodule
