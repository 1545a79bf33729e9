// Replay output

module replay_out
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  ports_open,
  input  logic                  scan_en,
  input  logic                  token_valid,
  output logic                  token_ready,
  input  logic                  token_end,
  input  logic [DRAW_BITS-1:0]  token_draw,
  input  logic [BLOCKS-1:0]     token_mask,
  input  logic [BIN_BITS-1:0]   token_bin,
  input  logic                  fetch_grant,
  output logic                  fetch_space,
  input  logic                  fill_valid,
  input  logic [BLOCK_BITS-1:0] fill_data,
  output logic [WORD_BITS-1:0]  core_tdata,
  output logic                  core_tvalid,
  input  logic                  core_tready,
  output logic                  core_tlast,
  output logic                  idle
);

  localparam int TOKEN_DEPTH = 2;
  localparam int TOKEN_COUNT_BITS = $clog2(TOKEN_DEPTH + 1);
  localparam int USED_BITS = $clog2(PREFETCH_DEPTH + 1);
  localparam int HALF_BITS = BLOCK_BITS / 2;

  typedef enum logic [2:0] {
    STEP_KIND,
    STEP_FIELD,
    STEP_MASK,
    STEP_LOW,
    STEP_HIGH
  } step_t;

  step_t step;
  logic  push;
  logic  pop;
  logic  free;

  // Token queue
  logic [TOKEN_DEPTH-1:0]                     token_write;
  logic [TOKEN_DEPTH-1:0]                     token_read;
  logic [TOKEN_COUNT_BITS-1:0]                token_count;
  logic                                       token_push;
  logic [TOKEN_DEPTH-1:0]                     entry_end;
  logic [TOKEN_DEPTH-1:0][DRAW_BITS-1:0]      entry_field;
  logic [TOKEN_DEPTH-1:0][BLOCKS-1:0]         entry_mask;

  assign token_ready = token_count != TOKEN_COUNT_BITS'(TOKEN_DEPTH);
  assign token_push = token_valid & token_ready;

  for (genvar i = 0; i < TOKEN_DEPTH; i++) begin : g_token
    logic                 gclk;
    logic                 end_flag;
    logic [DRAW_BITS-1:0] field;
    logic [BLOCKS-1:0]    mask;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (token_push & token_write[i]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    // A tile end carries its bin where a token carries its draw
    always_ff @(posedge gclk) begin
      end_flag <= token_end;
      field <= token_end ? token_bin : token_draw;
      mask <= token_mask;
    end

    assign entry_end[i] = end_flag;
    assign entry_field[i] = field;
    assign entry_mask[i] = mask;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      token_write <= TOKEN_DEPTH'(1);
      token_read <= TOKEN_DEPTH'(1);
      token_count <= '0;
    end else begin
      if (token_push) begin
        token_write <= (token_write << 1) | (token_write >> (TOKEN_DEPTH - 1));
      end
      if (pop) begin
        token_read <= (token_read << 1) | (token_read >> (TOKEN_DEPTH - 1));
      end
      token_count <= token_count + TOKEN_COUNT_BITS'(token_push) - TOKEN_COUNT_BITS'(pop);
    end
  end

  // Head of the queue
  logic                 head_end;
  logic [DRAW_BITS-1:0] head_field;
  logic [BLOCKS-1:0]    head_mask;
  logic                 queue_empty;
  logic                 kind_ready;
  logic                 kind_end;

  always_comb begin
    head_end = 1'b0;
    head_field = '0;
    head_mask = '0;
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      head_end = head_end | (entry_end[i] & token_read[i]);
      head_field = head_field | (entry_field[i] & {DRAW_BITS{token_read[i]}});
      head_mask = head_mask | (entry_mask[i] & {BLOCKS{token_read[i]}});
    end
  end

  // An empty queue passes the kind word straight through to save a cycle.
  assign queue_empty = token_count == '0;
  assign kind_ready = ~queue_empty | token_valid;
  assign kind_end = queue_empty ? token_end : head_end;

  // Prefetch buffer
  logic [PREFETCH_DEPTH-1:0]                 fill_slot;
  logic [PREFETCH_DEPTH-1:0]                 read_slot;
  logic [PREFETCH_DEPTH-1:0]                 filled;
  logic [USED_BITS-1:0]                      used;
  logic [PREFETCH_DEPTH-1:0][BLOCK_BITS-1:0] prefetch;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic                  gclk;
    logic [BLOCK_BITS-1:0] block;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & fill_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      block <= fill_data;
    end

    assign prefetch[i] = block;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_slot <= PREFETCH_DEPTH'(1);
      read_slot <= PREFETCH_DEPTH'(1);
      filled <= '0;
      used <= '0;
    end else begin
      if (fill_valid) begin
        fill_slot <= (fill_slot << 1) | (fill_slot >> (PREFETCH_DEPTH - 1));
      end
      if (free) begin
        read_slot <= (read_slot << 1) | (read_slot >> (PREFETCH_DEPTH - 1));
      end
      filled <= (filled | (fill_slot & {PREFETCH_DEPTH{fill_valid}})) & ~(read_slot & {PREFETCH_DEPTH{free}});
      used <= used + USED_BITS'(fetch_grant) - USED_BITS'(free);
    end
  end

  // Space is judged after this cycle's grant and free, because the walk registers its request.
  assign fetch_space = (fetch_grant & ~free) ? (used < USED_BITS'(PREFETCH_DEPTH - 1)) : (free | (used < USED_BITS'(PREFETCH_DEPTH)));

  // Block at the read slot
  logic                  block_ready;
  logic [BLOCK_BITS-1:0] block_data;
  logic [WORD_BITS-1:0]  block_word;

  assign block_ready = |(filled & read_slot);

  always_comb begin
    block_data = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      block_data = block_data | (prefetch[i] & {BLOCK_BITS{read_slot[i]}});
    end
  end

  assign block_word = (step == STEP_HIGH) ? block_data[BLOCK_BITS-1:HALF_BITS] : block_data[HALF_BITS-1:0];

  // Next word
  logic                 word_valid;
  logic [WORD_BITS-1:0] word_data;
  logic                 word_last;

  always_comb begin
    word_valid = 1'b0;
    word_data = '0;
    word_last = 1'b0;
    case (step)
      STEP_KIND: begin
        word_valid = kind_ready;
        word_data[7:0] = kind_end ? KIND_TILE_END : KIND_TOKEN;
      end
      STEP_FIELD: begin
        word_valid = 1'b1;
        word_data[DRAW_BITS-1:0] = head_field;
        word_last = head_end;
      end
      STEP_MASK: begin
        word_valid = 1'b1;
        word_data[BLOCKS-1:0] = head_mask;
      end
      default: begin
        word_valid = block_ready;
        word_data = block_word;
      end
    endcase
  end

  // Sequencer
  logic              accept;
  logic [BLOCKS-1:0] remaining;
  logic              remaining_enable;
  logic              remaining_gclk;

  assign push = word_valid & accept;
  assign free = push & (step == STEP_HIGH);

  always_comb begin
    pop = 1'b0;
    if (push) begin
      case (step)
        STEP_FIELD: pop = head_end;
        STEP_MASK: pop = head_mask == '0;
        STEP_HIGH: pop = remaining == '0;
        default: pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step <= STEP_KIND;
    end else if (push) begin
      case (step)
        STEP_KIND: step <= STEP_FIELD;
        STEP_FIELD: step <= head_end ? STEP_KIND : STEP_MASK;
        STEP_MASK: step <= pop ? STEP_KIND : STEP_LOW;
        STEP_LOW: step <= STEP_HIGH;
        default: step <= pop ? STEP_KIND : STEP_LOW;
      endcase
    end
  end

  // Blocks still to send after the current one
  assign remaining_enable = push & ((step == STEP_MASK) | (step == STEP_LOW));

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_enable),
    .test_enable (scan_en),
    .gated_clk   (remaining_gclk)
  );

  always_ff @(posedge remaining_gclk) begin
    if (step == STEP_MASK) begin
      remaining <= head_mask;
    end else begin
      remaining <= remaining & (remaining - 1'b1);
    end
  end

  // Output register and skid
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic                 skid_last;
  logic                 out_free;
  logic                 out_load;
  logic                 skid_load;
  logic                 out_gclk;
  logic                 skid_gclk;

  // The sequencer sees a registered ready, so a word pushed while the core stalls waits in the skid.
  assign accept = ~skid_valid;
  assign out_free = ~core_tvalid | core_tready;
  assign out_load = out_free & (skid_valid | push);
  assign skid_load = push & ~out_free;

  always_ff @(posedge clk) begin
    core_tvalid <= rst_n & ports_open & (~out_free | skid_valid | push);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? ~out_free : skid_load;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    core_tdata <= skid_valid ? skid_data : word_data;
    core_tlast <= skid_valid ? skid_last : word_last;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= word_data;
    skid_last <= word_last;
  end

  // Every reserved entry belongs to a queued token, so the queue also covers the prefetch buffer.
  assign idle = queue_empty & ~core_tvalid & ~skid_valid;

endmodule
