// Replay output

module replay_out
  import srr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   core_rst_n,
  input  logic                                   ports_open,
  input  logic                                   scan_en,
  input  logic                                   token_valid,
  output logic                                   token_ready,
  input  logic                                   token_end,
  input  logic [DRAW_BITS-1:0]                   token_draw,
  input  logic [BLOCKS-1:0]                      token_mask,
  input  logic [BIN_BITS-1:0]                    token_bin,
  input  logic                                   slot_reserve,
  output logic                                   slot_free,
  output logic                                   next_lane,
  output logic                                   older_lane,
  input  logic [FETCH_LANES-1:0]                 fill_valid,
  input  logic [FETCH_LANES-1:0][BLOCK_BITS-1:0] fill_data,
  output logic [WORD_BITS-1:0]                   core_tdata,
  output logic                                   core_tvalid,
  input  logic                                   core_tready,
  output logic                                   core_tlast,
  output logic                                   idle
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

  // Prefetch buffer. Slots are reserved in token order, and slot i is filled from lane i mod 2.
  // A lane holds one fetch at a time and its returns keep their order, so each lane fills its own
  // slots in turn, and the two lanes fill out of order with each other.
  logic [PREFETCH_DEPTH-1:0]                 reserve_slot;
  logic [PREFETCH_DEPTH-1:0]                 fill_slot;
  logic [PREFETCH_DEPTH-1:0]                 fill_slot_next;
  logic [PREFETCH_DEPTH-1:0]                 fill_enable;
  logic [PREFETCH_DEPTH-1:0]                 read_slot;
  logic [PREFETCH_DEPTH-1:0]                 filled;
  logic [PREFETCH_DEPTH-1:0]                 odd_slots;
  logic [USED_BITS-1:0]                      held;
  logic [PREFETCH_DEPTH-1:0][BLOCK_BITS-1:0] prefetch;

  // Last slot of each lane, where its fill pointer wraps
  localparam int LAST_EVEN = (PREFETCH_DEPTH - 1) - ((PREFETCH_DEPTH - 1) % 2);
  localparam int LAST_ODD = (PREFETCH_DEPTH % 2 == 0) ? PREFETCH_DEPTH - 1 : PREFETCH_DEPTH - 2;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    localparam int LANE = i % 2;
    localparam int PREVIOUS = (i >= 2) ? i - 2 : ((LANE == 0) ? LAST_EVEN : LAST_ODD);

    logic                  gclk;
    logic [BLOCK_BITS-1:0] block;

    assign odd_slots[i] = LANE == 1;
    assign fill_enable[i] = fill_valid[LANE] & fill_slot[i];
    assign fill_slot_next[i] = fill_valid[LANE] ? fill_slot[PREVIOUS] : fill_slot[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      block <= fill_data[LANE];
    end

    assign prefetch[i] = block;
  end

  // Count the reserved slots. The reservation comes late in the cycle, from the bank grants
  // through the walk, so it only picks between two counts formed from registers.
  logic [USED_BITS-1:0] held_kept;
  logic [USED_BITS-1:0] held_taken;

  assign held_kept = held - USED_BITS'(free);
  assign held_taken = held_kept + USED_BITS'(1);

  // Each lane's fill pointer starts at its first slot
  localparam logic [PREFETCH_DEPTH-1:0] FIRST_FILLS = (PREFETCH_DEPTH > 1) ? PREFETCH_DEPTH'(3) : PREFETCH_DEPTH'(1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserve_slot <= PREFETCH_DEPTH'(1);
      fill_slot <= FIRST_FILLS;
      read_slot <= PREFETCH_DEPTH'(1);
      filled <= '0;
      held <= '0;
    end else begin
      if (slot_reserve) begin
        reserve_slot <= (reserve_slot << 1) | (reserve_slot >> (PREFETCH_DEPTH - 1));
      end
      if (free) begin
        read_slot <= (read_slot << 1) | (read_slot >> (PREFETCH_DEPTH - 1));
      end
      fill_slot <= fill_slot_next;
      filled <= (filled | fill_enable) & ~(read_slot & {PREFETCH_DEPTH{free}});
      held <= slot_reserve ? held_taken : held_kept;
    end
  end

  // A slot is free after this cycle's free, and the walk reserves it as it loads a fetch port.
  // Both answers come from registers, so no grant reaches them.
  assign slot_free = free | (held < USED_BITS'(PREFETCH_DEPTH));
  assign next_lane = |(reserve_slot & odd_slots);

  // With both lanes waiting, the older fetch holds the slot two before the reserve pointer
  logic [PREFETCH_DEPTH-1:0] older_slot;
  logic                      wrap_older;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_older
    assign older_slot[i] = reserve_slot[(i + 2) % PREFETCH_DEPTH];
  end

  // At an odd depth the last slot and slot 0 both fill from lane 0, so slot 0 loads only once the
  // last slot's fetch is granted. With the pointer at slot 1 the older fetch is then lane 1's.
  if (PREFETCH_DEPTH % 2 == 1 && PREFETCH_DEPTH > 1) begin : g_odd_wrap
    assign wrap_older = reserve_slot[1];
  end else begin : g_even_wrap
    assign wrap_older = 1'b0;
  end

  assign older_lane = |(older_slot & odd_slots) | wrap_older;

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
        word_valid = flowing | start_ready;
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

  // Start of a block stream. When no block word has been sent since the last cycle without a
  // word, a token's mask word waits until the buffer holds the token's first blocks, up to
  // START_BLOCKS of them. Bank contention between engines that start together is then taken up
  // before the stream starts and not inside it.
  localparam int START_BLOCKS = (PREFETCH_DEPTH < 4) ? PREFETCH_DEPTH : 4;

  function automatic logic [BLOCKS-1:0] lowest_block(input logic [BLOCKS-1:0] blocks);
    logic [GROUPS-1:0] any;
    logic [BLOCKS-1:0] found;
    for (int g = 0; g < GROUPS; g++) begin
      any[g] = |blocks[g * GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP; i++) begin
        found[g * GROUP + i] = blocks[g * GROUP + i] & ~|(blocks[g * GROUP +: GROUP] & GROUP'((1 << i) - 1))
                               & ~|(any & GROUPS'((1 << g) - 1));
      end
    end
    return found;
  endfunction

  logic                                       flowing;
  logic                                       start_ready;
  logic [START_BLOCKS-1:0][BLOCKS-1:0]        start_left;
  logic [START_BLOCKS-1:0][PREFETCH_DEPTH-1:0] start_slot;
  logic [START_BLOCKS-1:0]                    start_held;

  // Blocks of the token from the first on, and the slot of each
  assign start_left[0] = head_mask;
  assign start_slot[0] = read_slot;

  for (genvar k = 1; k < START_BLOCKS; k++) begin : g_start
    assign start_left[k] = start_left[k - 1] & ~lowest_block(start_left[k - 1]);
    assign start_slot[k] = (start_slot[k - 1] << 1) | (start_slot[k - 1] >> (PREFETCH_DEPTH - 1));
  end

  for (genvar k = 0; k < START_BLOCKS; k++) begin : g_held
    assign start_held[k] = (start_left[k] == '0) | (|(filled & start_slot[k]));
  end

  assign start_ready = &start_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flowing <= 1'b0;
    end else begin
      flowing <= push & (flowing | (step == STEP_LOW) | (step == STEP_HIGH));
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
