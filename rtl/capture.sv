// Command capture

module capture
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    ports_open,
  input  logic                    scan_en,

  // Command input
  input  logic [WORD_BITS-1:0]    s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    s_axis_tlast,

  // Pass handshake
  output logic                    replay_close,
  input  logic                    replay_idle,
  input  logic                    status_idle,

  // Pass registers
  output logic                    pass_start,
  output logic                    pass_restart,
  output logic [4:0]              pass_grid_width,
  output logic [4:0]              pass_grid_height,
  output logic [VERSION_BITS-1:0] pass_base_version,

  // Sweep
  output logic                    sweep,
  output logic                    sweep_index,
  output logic [7:0]              sweep_address,

  // Lookups and draw markers
  output logic                    lookup_valid,
  output logic [4:0]              lookup_block,
  output logic [BLOCK_BITS-1:0]   lookup_data,
  output logic                    draw_valid,
  input  logic                    draw_ready,
  output logic [DRAW_BITS-1:0]    draw_number,
  output logic [15:0]             draw_rect,
  input  logic                    draw_done,
  input  logic                    draw_dropped,
  input  logic                    drain_idle,

  // Pass figures
  output logic                    pass_end,
  output logic [31:0]             pass_id,
  output logic [2:0]              pass_result,
  output logic [2:0]              pass_overflow,
  output logic [8:0]              pass_draws,
  output logic [11:0]             pass_links
);

  typedef enum logic [4:0] {
    STATE_START,
    STATE_SWEEP,
    STATE_IDLE,
    STATE_DROP_PACKET,
    STATE_CONFIG_ID,
    STATE_CONFIG_GRID,
    STATE_CONFIG_BASE,
    STATE_CONFIG_FLAGS,
    STATE_HEADER_WAIT,
    STATE_HEADER_ID,
    STATE_HEADER_CONFIG,
    STATE_RECORD,
    STATE_DROP_PASS,
    STATE_WRITE_BLOCK,
    STATE_WRITE_MASK,
    STATE_WRITE_LOW,
    STATE_WRITE_HIGH,
    STATE_DRAW_RECT,
    STATE_END_WAIT
  } state_t;

  // A draw runs beside the parser from its rectangle to its marker
  typedef enum logic [2:0] {
    DRAW_IDLE,
    DRAW_COUNT,
    DRAW_DECIDE,
    DRAW_COMPACT,
    DRAW_MARKER
  } draw_state_t;

  localparam int LANES = BLOCK_BITS / 32;
  localparam int WORD_LANES = WORD_BITS / 32;
  localparam logic [11:0] LINK_POOL = 12'(LINKS);

  // Bins of one axis inside both the rectangle and the grid
  function automatic logic [4:0] span(input logic [3:0] low, input logic [3:0] high, input logic [4:0] size);
    logic [4:0] to_high;
    logic [4:0] to_edge;
    to_high = {1'b0, high} - {1'b0, low} + 5'd1;
    to_edge = size - {1'b0, low};
    if (low > high || {1'b0, low} >= size) begin
      return 5'd0;
    end
    return ({1'b0, high} < size) ? to_high : to_edge;
  endfunction

  state_t state;
  state_t state_next;
  draw_state_t draw_state;
  draw_state_t draw_state_next;

  // Input port
  logic                   ready_q;
  logic                   port_clk;
  logic                   port_valid;
  logic [WORD_BITS-1:0]   port_data;
  logic                   port_last;
  logic                   skid_clk;
  logic                   skid_load;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic [WORD_BITS-1:0]   skid_data;
  logic                   skid_last;
  logic                   word_valid;
  logic [WORD_BITS-1:0]   word_data;
  logic                   word_last;
  logic                   word_take;
  logic                   hold_next;

  // Parser
  logic                   kind_config;
  logic                   kind_pass;
  logic                   kind_write;
  logic                   kind_draw;
  logic                   record_last;
  logic                   bad_record;
  logic                   header_go;

  // Sweep
  logic                   sweep_clk;
  logic                   sweep_clear;
  logic                   sweep_end;

  // Configuration table
  logic                   stage_id_clk;
  logic                   stage_grid_clk;
  logic                   stage_base_clk;
  logic [1:0]             stage_id;
  logic [4:0]             stage_width;
  logic [4:0]             stage_height;
  logic [VERSION_BITS-1:0] stage_base;
  logic                   config_commit;
  logic [CONFIGS-1:0]     config_valid;
  logic [CONFIGS-1:0][4:0] config_width;
  logic [CONFIGS-1:0][4:0] config_height;
  logic [CONFIGS-1:0][VERSION_BITS-1:0] config_base;
  logic [CONFIGS-1:0]     config_restart;

  // Pass header
  logic                   start_pass;
  logic                   start_header;
  logic                   start_valid;
  logic [1:0]             start_id;
  logic                   pass_config;
  logic                   pass_bad;
  logic                   pass_id_load;
  logic                   pass_id_clk;
  logic                   grid_clk;
  logic                   base_clk;

  // State store
  logic [BLOCKS-1:0]      current;
  logic [BLOCKS-1:0]      dirty;
  logic                   dirty_any;
  logic                   dirty_several;
  logic [BLOCKS-1:0]      lower_dirty;
  logic [BLOCKS-1:0]      lowest_dirty;
  logic [BLOCKS-1:0]      compact_select;
  logic [4:0]             compact_code;
  logic [BLOCKS-1:0]      commit_select;
  logic                   block_clk;
  logic [4:0]             block_index;
  logic                   block_current;
  logic                   block_dirty;
  logic                   block_free;
  logic                   mask_clk;
  logic [LANES-1:0]       write_mask;
  logic                   write_read;
  logic                   write_merge;
  logic                   write_commit;
  logic [LANES-1:0][31:0] write_buffer;
  logic                   compact_clk;
  logic                   compact_pick;
  logic                   compact_read;
  logic                   compact_issue;
  logic [4:0]             compact_block;
  logic                   compact_slot;
  logic                   compact_valid;
  logic                   compact_more;
  logic                   lookup_last;
  logic                   store_enable;
  logic                   store_write;
  logic [5:0]             store_address;
  logic [BLOCK_BITS-1:0]  store_read_data;

  // Draws
  logic                   rect_take;
  logic                   rect_clk;
  logic                   area_clk;
  logic                   left_clk;
  logic                   figures_clk;
  logic [4:0]             span_x;
  logic [4:0]             span_y;
  logic [8:0]             covered;
  logic [11:0]            links_left;
  logic                   draws_over;
  logic                   links_over;
  logic                   draw_fits;
  logic                   decide;
  logic                   draw_go;
  logic                   draw_drop;
  logic                   versions_drop;
  logic                   draw_stored;
  logic                   draw_outstanding;

  // Capture the port while ready is high
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  // A word left in the port register while ready is low stays there until a core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ready_q ? s_axis_tvalid : (port_valid & skid_valid & !word_take);
    end
  end

  // Move an untaken port word into the skid
  assign skid_load = port_valid & (skid_valid == word_take);
  assign skid_valid_next = (skid_valid & !word_take) | (port_valid & (skid_valid | !word_take));

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_last <= port_last;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // The skid holds the older word
  assign word_valid = skid_valid | port_valid;
  assign word_data = skid_valid ? skid_data : port_data;
  assign word_last = skid_valid ? skid_last : port_last;

  // Ready is high only while the skid stays empty
  always_ff @(posedge clk) begin
    ready_q <= rst_n & ports_open & !skid_valid_next & !hold_next;
  end

  assign s_axis_tready = ready_q;

  assign kind_config = word_data[7:0] == KIND_CONFIG;
  assign kind_pass = word_data[7:0] == KIND_PASS;
  assign kind_write = word_data[7:0] == KIND_WRITE;
  assign kind_draw = word_data[7:0] == KIND_DRAW;

  assign sweep_end = sweep_address == 8'hff;
  assign header_go = status_idle & replay_idle;

  // A write may name its block once the draw ahead has read its last block
  assign block_free = (draw_state == DRAW_IDLE)
                    | (draw_state == DRAW_MARKER)
                    | (draw_state == DRAW_COMPACT & !compact_more)
                    | (decide & !compact_more);

  // Take a word. The next record is held while a draw of several blocks is
  // counted: taking it at once would not shorten the stall, and holding it
  // makes the stall start with the compaction reads.
  always_comb begin
    case (state)
      STATE_IDLE,
      STATE_DROP_PACKET,
      STATE_CONFIG_ID,
      STATE_CONFIG_GRID,
      STATE_CONFIG_BASE,
      STATE_CONFIG_FLAGS,
      STATE_HEADER_ID,
      STATE_HEADER_CONFIG,
      STATE_DROP_PASS,
      STATE_WRITE_MASK,
      STATE_WRITE_LOW,
      STATE_WRITE_HIGH: word_take = word_valid;
      STATE_RECORD: word_take = word_valid & !(draw_state == DRAW_COUNT & dirty_several);
      STATE_WRITE_BLOCK: word_take = word_valid & block_free;
      STATE_DRAW_RECT: word_take = word_valid & (draw_state == DRAW_IDLE);
      default: word_take = 1'b0;
    endcase
  end

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_START: begin
        state_next = STATE_SWEEP;
      end
      STATE_SWEEP: begin
        if (sweep_end) begin
          if (sweep_clear) begin
            state_next = STATE_IDLE;
          end else if (record_last) begin
            state_next = STATE_END_WAIT;
          end else begin
            state_next = STATE_RECORD;
          end
        end
      end
      STATE_IDLE: begin
        if (word_valid) begin
          if (kind_pass) begin
            state_next = STATE_HEADER_WAIT;
          end else if (word_last) begin
            state_next = STATE_IDLE;
          end else if (kind_config) begin
            state_next = STATE_CONFIG_ID;
          end else begin
            state_next = STATE_DROP_PACKET;
          end
        end
      end
      STATE_DROP_PACKET: begin
        if (word_valid & word_last) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_CONFIG_ID: begin
        if (word_valid) begin
          state_next = word_last ? STATE_IDLE : STATE_CONFIG_GRID;
        end
      end
      STATE_CONFIG_GRID: begin
        if (word_valid) begin
          state_next = word_last ? STATE_IDLE : STATE_CONFIG_BASE;
        end
      end
      STATE_CONFIG_BASE: begin
        if (word_valid) begin
          state_next = word_last ? STATE_IDLE : STATE_CONFIG_FLAGS;
        end
      end
      STATE_CONFIG_FLAGS: begin
        if (word_valid) begin
          state_next = word_last ? STATE_IDLE : STATE_DROP_PACKET;
        end
      end
      STATE_HEADER_WAIT: begin
        if (header_go) begin
          state_next = record_last ? STATE_SWEEP : STATE_HEADER_ID;
        end
      end
      STATE_HEADER_ID: begin
        if (word_valid) begin
          state_next = word_last ? STATE_SWEEP : STATE_HEADER_CONFIG;
        end
      end
      STATE_HEADER_CONFIG: begin
        if (word_valid) begin
          state_next = STATE_SWEEP;
        end
      end
      STATE_RECORD: begin
        if (word_take) begin
          if (word_last) begin
            state_next = STATE_END_WAIT;
          end else if (kind_write) begin
            state_next = STATE_WRITE_BLOCK;
          end else if (kind_draw) begin
            state_next = STATE_DRAW_RECT;
          end else begin
            state_next = STATE_DROP_PASS;
          end
        end
      end
      STATE_DROP_PASS: begin
        if (word_valid & word_last) begin
          state_next = STATE_END_WAIT;
        end
      end
      STATE_WRITE_BLOCK: begin
        if (word_take) begin
          state_next = word_last ? STATE_END_WAIT : STATE_WRITE_MASK;
        end
      end
      STATE_WRITE_MASK: begin
        if (word_valid) begin
          state_next = word_last ? STATE_END_WAIT : STATE_WRITE_LOW;
        end
      end
      STATE_WRITE_LOW: begin
        if (word_valid) begin
          state_next = word_last ? STATE_END_WAIT : STATE_WRITE_HIGH;
        end
      end
      STATE_WRITE_HIGH: begin
        if (word_valid) begin
          state_next = word_last ? STATE_END_WAIT : STATE_RECORD;
        end
      end
      STATE_DRAW_RECT: begin
        if (word_take) begin
          state_next = word_last ? STATE_END_WAIT : STATE_RECORD;
        end
      end
      STATE_END_WAIT: begin
        if ((draw_state == DRAW_IDLE) & !draw_outstanding & drain_idle) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_START;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= STATE_START;
    end else begin
      state <= state_next;
    end
  end

  // Hold ready low through the header wait and the sweep
  assign hold_next = (state_next == STATE_HEADER_WAIT) | (state_next == STATE_SWEEP);

  // Unknown kind, or tlast before the last word of a record
  assign bad_record = word_take & (
                        (state == STATE_RECORD & (word_last | !(kind_write | kind_draw)))
                      | (state == STATE_WRITE_BLOCK & word_last)
                      | (state == STATE_WRITE_MASK & word_last)
                      | (state == STATE_WRITE_LOW & word_last));

  // Remember whether the last word taken ended the packet
  always_ff @(posedge clk) begin
    if (word_take) begin
      record_last <= word_last;
    end
  end

  // Close replay from header word 0 until the header is taken
  assign replay_close = (state == STATE_IDLE & word_valid & kind_pass)
                      | (state == STATE_HEADER_WAIT)
                      | (state == STATE_HEADER_ID)
                      | (state == STATE_HEADER_CONFIG);

  assign sweep = state == STATE_SWEEP;
  assign sweep_index = sweep_clear | pass_restart;

  // Count through 256 words and wrap back to 0
  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!core_rst_n) begin
      sweep_address <= '0;
    end else begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // The sweep after a core reset also clears the state store
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_clear <= 1'b1;
    end else if (sweep_end) begin
      sweep_clear <= 1'b0;
    end
  end

  // Stage the fields until word 4 arrives
  clock_gate u_stage_id_gate (
    .clk         (clk),
    .enable      (state == STATE_CONFIG_ID & word_take),
    .test_enable (scan_en),
    .gated_clk   (stage_id_clk)
  );

  always_ff @(posedge stage_id_clk) begin
    stage_id <= word_data[1:0];
  end

  // Clip the grid to 16 bins
  clock_gate u_stage_grid_gate (
    .clk         (clk),
    .enable      (state == STATE_CONFIG_GRID & word_take),
    .test_enable (scan_en),
    .gated_clk   (stage_grid_clk)
  );

  always_ff @(posedge stage_grid_clk) begin
    stage_width <= (word_data[4] & |word_data[3:0]) ? 5'd16 : word_data[4:0];
    stage_height <= (word_data[12] & |word_data[11:8]) ? 5'd16 : word_data[12:8];
  end

  clock_gate u_stage_base_gate (
    .clk         (clk),
    .enable      (state == STATE_CONFIG_BASE & word_take),
    .test_enable (scan_en),
    .gated_clk   (stage_base_clk)
  );

  always_ff @(posedge stage_base_clk) begin
    stage_base <= word_data[VERSION_BITS-1:0];
  end

  // Write the entry with the flags word
  assign config_commit = state == STATE_CONFIG_FLAGS & word_take;

  for (genvar entry = 0; entry < CONFIGS; entry++) begin : g_config
    logic                    entry_clk;
    logic [4:0]              width;
    logic [4:0]              height;
    logic [VERSION_BITS-1:0] base;
    logic                    restart;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (config_commit & stage_id == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      width <= stage_width;
      height <= stage_height;
      base <= stage_base;
      restart <= word_data[0];
    end

    assign config_width[entry] = width;
    assign config_height[entry] = height;
    assign config_base[entry] = base;
    assign config_restart[entry] = restart;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        config_valid[entry] <= 1'b0;
      end else if (config_commit & stage_id == entry) begin
        config_valid[entry] <= 1'b1;
      end
    end
  end

  // A header cut short by tlast starts a pass without configuration
  assign start_header = state == STATE_HEADER_CONFIG & word_take;
  assign start_pass = start_header
                    | (state == STATE_HEADER_ID & word_take & word_last)
                    | (state == STATE_HEADER_WAIT & header_go & record_last);
  assign start_id = word_data[1:0];
  assign start_valid = start_header & config_valid[start_id];

  // Take the pass id, or zero when word 1 never came
  assign pass_id_load = (state == STATE_HEADER_ID & word_take)
                      | (state == STATE_HEADER_WAIT & header_go & record_last);

  clock_gate u_pass_id_gate (
    .clk         (clk),
    .enable      (pass_id_load),
    .test_enable (scan_en),
    .gated_clk   (pass_id_clk)
  );

  always_ff @(posedge pass_id_clk) begin
    pass_id <= word_data[31:0] & {32{state == STATE_HEADER_ID}};
  end

  // Copy the configuration into the pass registers
  clock_gate u_grid_gate (
    .clk         (clk),
    .enable      (start_pass),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    pass_grid_width <= start_valid ? config_width[start_id] : 5'd0;
    pass_grid_height <= start_valid ? config_height[start_id] : 5'd0;
  end

  // Keep the old base version when the configuration is absent
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (start_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!core_rst_n) begin
      pass_base_version <= '0;
    end else begin
      pass_base_version <= config_base[start_id];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_start <= 1'b0;
      pass_config <= 1'b0;
      pass_restart <= 1'b0;
    end else begin
      pass_start <= start_pass;
      if (start_pass) begin
        pass_config <= start_valid;
        pass_restart <= start_valid & config_restart[start_id];
      end
    end
  end

  // Latch the block with word 1
  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (state == STATE_WRITE_BLOCK & word_take),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_index <= word_data[4:0];
  end

  assign block_current = current[block_index];
  assign block_dirty = dirty[block_index];

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (state == STATE_WRITE_MASK & word_take),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    write_mask <= word_data[LANES-1:0];
  end

  // Read in the cycle after word 1, merge the read data, write after word 4.
  // Word 3 comes two cycles after word 1 at the earliest, so the read data
  // is never later than the first data word.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_read <= 1'b0;
      write_merge <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      write_read <= state == STATE_WRITE_BLOCK & word_take;
      write_merge <= write_read;
      write_commit <= state == STATE_WRITE_HIGH & word_take;
    end
  end

  // Merge buffer, zero after reset for the clearing sweep
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_word;
    logic        lane_clk;
    logic [31:0] buffer;

    if (lane < WORD_LANES) begin : g_low
      assign lane_word = state == STATE_WRITE_LOW & word_take & write_mask[lane];
    end else begin : g_high
      assign lane_word = state == STATE_WRITE_HIGH & word_take & write_mask[lane];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_merge | lane_word | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!core_rst_n) begin
        buffer <= '0;
      end else if (lane_word) begin
        buffer <= word_data[32*(lane%WORD_LANES) +: 32];
      end else begin
        buffer <= store_read_data[32*lane +: 32];
      end
    end

    assign write_buffer[lane] = buffer;
  end

  // Hold the rectangle for the marker and clip it to the grid
  assign rect_take = state == STATE_DRAW_RECT & word_take;

  clock_gate u_rect_gate (
    .clk         (clk),
    .enable      (rect_take),
    .test_enable (scan_en),
    .gated_clk   (rect_clk)
  );

  always_ff @(posedge rect_clk) begin
    draw_rect <= {word_data[27:24], word_data[19:16], word_data[11:8], word_data[3:0]};
    span_x <= span(word_data[3:0], word_data[19:16], pass_grid_width);
    span_y <= span(word_data[11:8], word_data[27:24], pass_grid_height);
  end

  // Count covered bins: clipped width times clipped height
  clock_gate u_area_gate (
    .clk         (clk),
    .enable      (draw_state == DRAW_COUNT),
    .test_enable (scan_en),
    .gated_clk   (area_clk)
  );

  always_ff @(posedge area_clk) begin
    covered <= {4'd0, span_x} * {4'd0, span_y};
  end

  // Links and draws are charged to every draw that went ahead. A draw still
  // unresolved can only be dropped for versions, which drops the next one too.
  assign draws_over = pass_draws[8] | (draw_outstanding & &pass_draws[DRAW_BITS-1:0]);
  assign links_over = {3'd0, covered} > links_left;
  assign draw_fits = pass_config & !(|pass_overflow) & !draws_over & !links_over;

  // Decide once the draw ahead has resolved, in the cycle of its draw_done
  assign versions_drop = draw_done & draw_dropped;
  assign decide = (draw_state == DRAW_DECIDE) & (!draw_outstanding | draw_done);
  assign draw_go = decide & draw_fits & !versions_drop;
  assign draw_drop = decide & !draw_go;

  // Pick the lowest dirty block, first while the draw is counted, then in
  // every cycle that reads a block with another one behind it. A draw that is
  // dropped leaves its first block compacted without a lookup. Every later
  // draw of the pass is dropped too, and the next header exchanges the slots
  // of a clean block, so its latest data is pending again as if it had stayed
  // dirty.
  assign dirty_any = |dirty;

  // Prefix OR of the blocks below, in log2(BLOCKS) levels
  always_comb begin
    lower_dirty = dirty << 1;
    for (int step = 1; step < BLOCKS; step = step * 2) begin
      lower_dirty = lower_dirty | (lower_dirty << step);
    end
  end

  assign lowest_dirty = dirty & ~lower_dirty;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dirty_several <= 1'b0;
    end else begin
      dirty_several <= |(dirty & lower_dirty);
    end
  end

  always_comb begin
    compact_code = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      compact_code = compact_code | ({5{lowest_dirty[block]}} & 5'(block));
    end
  end

  // The first block is read in the deciding cycle and looked up only if the draw goes
  assign compact_issue = (draw_go & compact_valid) | (draw_state == DRAW_COMPACT);
  assign compact_read = (decide & compact_valid) | (draw_state == DRAW_COMPACT);
  assign compact_pick = (draw_state == DRAW_COUNT) | (compact_issue & compact_more);
  assign compact_select = lowest_dirty & {BLOCKS{compact_pick}};

  clock_gate u_compact_gate (
    .clk         (clk),
    .enable      (compact_pick),
    .test_enable (scan_en),
    .gated_clk   (compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    compact_slot <= ~|(current & lowest_dirty);
    compact_block <= compact_code;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      compact_valid <= 1'b0;
      compact_more <= 1'b0;
    end else if (compact_pick) begin
      compact_valid <= dirty_any;
      compact_more <= |(dirty & lower_dirty);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
      lookup_last <= 1'b0;
    end else begin
      lookup_valid <= compact_issue;
      lookup_last <= compact_issue & !compact_more;
    end
  end

  always_ff @(posedge clk) begin
    lookup_block <= compact_block;
  end

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      commit_select[block] = write_commit & (block_index == 5'(block));
    end
  end

  // Slot and dirty bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current <= '0;
      dirty <= '0;
    end else if (start_pass) begin
      current <= ~(current ^ dirty);
      dirty <= '1;
    end else begin
      current <= current ^ compact_select;
      dirty <= (dirty & ~compact_select) | commit_select;
    end
  end

  // One port: sweep, the write's accesses and compaction never overlap
  assign store_enable = (sweep & sweep_clear) | write_read | write_commit | compact_read;
  assign store_write = (sweep & sweep_clear) | write_commit;

  always_comb begin
    if (write_commit) begin
      store_address = {~block_current, block_index};
    end else if (write_read) begin
      store_address = {block_current ^ block_dirty, block_index};
    end else if (sweep) begin
      store_address = sweep_address[5:0];
    end else begin
      store_address = {compact_slot, compact_block};
    end
  end

  sram_64x256 u_state_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (write_buffer),
    .read_data  (store_read_data)
  );

  assign lookup_data = store_read_data;

  // Draw steps
  always_comb begin
    draw_state_next = draw_state;
    case (draw_state)
      DRAW_IDLE: begin
        if (rect_take) begin
          draw_state_next = DRAW_COUNT;
        end
      end
      DRAW_COUNT: begin
        draw_state_next = DRAW_DECIDE;
      end
      DRAW_DECIDE: begin
        if (draw_go) begin
          draw_state_next = compact_more ? DRAW_COMPACT : DRAW_MARKER;
        end else if (draw_drop) begin
          draw_state_next = DRAW_IDLE;
        end
      end
      DRAW_COMPACT: begin
        if (!compact_more) begin
          draw_state_next = DRAW_MARKER;
        end
      end
      DRAW_MARKER: begin
        if (draw_valid & draw_ready) begin
          draw_state_next = DRAW_IDLE;
        end
      end
      default: begin
        draw_state_next = DRAW_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      draw_state <= DRAW_IDLE;
    end else begin
      draw_state <= draw_state_next;
    end
  end

  // Raise the marker after the last lookup, or at once for a clean draw
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      draw_valid <= 1'b0;
      draw_outstanding <= 1'b0;
    end else begin
      draw_valid <= (lookup_valid & lookup_last) | (draw_go & !compact_valid) | (draw_valid & !draw_ready);
      draw_outstanding <= draw_go | (draw_outstanding & !draw_done);
    end
  end

  // Links left in the pool after every draw that went ahead
  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (start_pass | draw_go),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (start_pass) begin
      links_left <= LINK_POOL;
    end else begin
      links_left <= links_left - {3'd0, covered};
    end
  end

  // Number stored draws only
  assign draw_stored = draw_done & !draw_dropped;
  assign draw_number = pass_draws[DRAW_BITS-1:0];

  clock_gate u_figures_gate (
    .clk         (clk),
    .enable      (start_pass | draw_stored),
    .test_enable (scan_en),
    .gated_clk   (figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    if (start_pass) begin
      pass_draws <= '0;
      pass_links <= '0;
    end else begin
      pass_draws <= pass_draws + 9'd1;
      pass_links <= LINK_POOL - links_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_overflow <= '0;
      pass_bad <= 1'b0;
    end else if (start_pass) begin
      pass_overflow <= '0;
      pass_bad <= !start_header;
    end else begin
      if (draw_drop & pass_config & !(|pass_overflow) & !versions_drop) begin
        pass_overflow[OVERFLOW_DRAWS] <= draws_over;
        pass_overflow[OVERFLOW_LINKS] <= links_over;
      end
      if (versions_drop) begin
        pass_overflow[OVERFLOW_VERSIONS] <= 1'b1;
      end
      if (bad_record) begin
        pass_bad <= 1'b1;
      end
    end
  end

  assign pass_result = {pass_bad, !pass_config, |pass_overflow};

  // End the pass after the last draw and the drain
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= state == STATE_END_WAIT & (draw_state == DRAW_IDLE) & !draw_outstanding & drain_idle;
    end
  end

endmodule
