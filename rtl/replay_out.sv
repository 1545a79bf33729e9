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

  // Token queue of two, a head and a spare, so that the sequencer reads the head from registers
  logic                 token_push;
  logic [DRAW_BITS-1:0] token_field;
  logic                 head_valid;
  logic                 head_end;
  logic [DRAW_BITS-1:0] head_field;
  logic [BLOCKS-1:0]    head_mask;
  logic                 head_load;
  logic                 head_gclk;
  logic                 spare_valid;
  logic                 spare_end;
  logic [DRAW_BITS-1:0] spare_field;
  logic [BLOCKS-1:0]    spare_mask;
  logic                 spare_load;
  logic                 spare_gclk;

  assign token_ready = ~spare_valid;
  assign token_push = token_valid & token_ready;

  // A tile end carries its bin where a token carries its draw
  assign token_field = token_end ? token_bin : token_draw;

  // The head takes the spare as it pops, or a new token when it is free
  assign head_load = (pop & spare_valid) | (token_push & (~head_valid | pop));
  assign spare_load = token_push & head_valid & ~pop;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_end <= spare_valid ? spare_end : token_end;
    head_field <= spare_valid ? spare_field : token_field;
    head_mask <= spare_valid ? spare_mask : token_mask;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_end <= token_end;
    spare_field <= token_field;
    spare_mask <= token_mask;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= spare_valid | (head_valid & ~pop) | token_push;
      spare_valid <= (spare_valid & ~pop) | spare_load;
    end
  end

  // Head of the queue
  logic queue_empty;
  logic kind_ready;
  logic kind_end;

  // An empty queue passes the kind word straight through to save a cycle.
  assign queue_empty = ~head_valid;
  assign kind_ready = ~queue_empty | token_valid;
  assign kind_end = queue_empty ? token_end : head_end;

  // Prefetch buffer
  logic [PREFETCH_DEPTH-1:0]                 fill_slot;
  logic [PREFETCH_DEPTH-1:0]                 read_slot;
  logic [PREFETCH_DEPTH-1:0]                 filled;
  logic [USED_BITS-1:0]                      used;
  logic                                      reserve;
  logic [USED_BITS-1:0]                      committed;
  logic                                      space_with_grant;
  logic                                      space_without_grant;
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
      reserve <= 1'b0;
    end else begin
      if (fill_valid) begin
        fill_slot <= (fill_slot << 1) | (fill_slot >> (PREFETCH_DEPTH - 1));
      end
      if (free) begin
        read_slot <= (read_slot << 1) | (read_slot >> (PREFETCH_DEPTH - 1));
      end
      filled <= (filled | (fill_slot & {PREFETCH_DEPTH{fill_valid}})) & ~(read_slot & {PREFETCH_DEPTH{free}});
      used <= used + USED_BITS'(reserve) - USED_BITS'(free);
      reserve <= fetch_grant;
    end
  end

  // Space is judged after this cycle's grant and free, because the walk registers its request.
  // The grant is counted a cycle late, and everything but the grant comes from registers, so the
  // grant only picks between two answers. The committed count never exceeds the depth.
  assign committed = used + USED_BITS'(reserve);
  assign space_with_grant = free ? (committed < USED_BITS'(PREFETCH_DEPTH)) : (committed < USED_BITS'(PREFETCH_DEPTH - 1));
  assign space_without_grant = free | (committed < USED_BITS'(PREFETCH_DEPTH));
  assign fetch_space = fetch_grant ? space_with_grant : space_without_grant;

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

  // A block is ready from its low word to its high word, so the free needs no readiness
  assign free = accept & (step == STEP_HIGH);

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

  // Clear the lowest block by groups of four, which is shallower than a borrow chain
  localparam int GROUP = 4;
  localparam int GROUPS = BLOCKS / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [BLOCKS-1:0] lowest;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |remaining[g * GROUP +: GROUP];

    for (genvar i = 0; i < GROUP; i++) begin : g_block
      assign lowest[g * GROUP + i] = remaining[g * GROUP + i] & ~|(remaining[g * GROUP +: GROUP] & GROUP'((1 << i) - 1))
                                     & ~|(group_any & GROUPS'((1 << g) - 1));
    end
  end

  always_ff @(posedge remaining_gclk) begin
    if (step == STEP_MASK) begin
      remaining <= head_mask;
    end else begin
      remaining <= remaining & ~lowest;
    end
  end

  // Output register and skid
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic                 skid_last;
  logic                 out_free;
  logic                 out_enable;
  logic                 skid_load;
  logic                 out_gclk;
  logic                 skid_gclk;

  // The sequencer sees a registered ready, so a word pushed while the core stalls waits in the skid.
  assign accept = ~skid_valid;
  assign out_free = ~core_tvalid | core_tready;
  assign out_enable = skid_valid | push;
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

  // Gate the output register on a word to send and hold it by the core's ready at the flops, so
  // that the ready port reaches a data select under the leaf clock and not a clock gate's enable
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_gclk)
  );

  // Hold the word and its last flag inverted, because the kit's flops have an inverted output
  // only. Each flop then drives its port with no gate between.
  logic [WORD_BITS-1:0] core_data_inverted;
  logic                 core_last_inverted;

  always_ff @(posedge out_gclk) begin
    if (out_free) begin
      core_data_inverted <= ~(skid_valid ? skid_data : word_data);
      core_last_inverted <= ~(skid_valid ? skid_last : word_last);
    end
  end

  assign core_tdata = ~core_data_inverted;
  assign core_tlast = ~core_last_inverted;

  // Load the skid with every pushed word, since it is read only while valid and no word is
  // pushed while it is. Its clock gate then needs no ready.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= word_data;
    skid_last <= word_last;
  end

  // Every reserved entry belongs to a queued token, so the queue also covers the prefetch buffer.
  // The report passes two registers, so that the wire to the status unit starts and ends at a
  // register, and it leaves idle two cycles late. That is safe because only an offered token
  // starts the output.
  logic idle_near;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_near <= 1'b1;
      idle <= 1'b1;
    end else begin
      idle_near <= queue_empty & ~core_tvalid & ~skid_valid & ~token_valid;
      idle <= idle_near & ~token_valid;
    end
  end

endmodule
