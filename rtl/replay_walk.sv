// Replay chain walk

module replay_walk
  import srr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     core_rst_n,
  input  logic                                     ports_open,
  input  logic                                     scan_en,
  input  logic                                     tile_req_valid,
  output logic                                     tile_req_ready,
  input  logic [BIN_BITS-1:0]                      tile_req_bin,
  input  logic                                     replay_open,
  input  logic                                     pass_start,
  input  logic [4:0]                               pass_grid_width,
  input  logic [4:0]                               pass_grid_height,
  output logic                                     head_read_valid,
  output logic [BIN_BITS-1:0]                      head_read_bin,
  input  logic                                     head_read_grant,
  // The walk reads neither the spare bits of a heads word nor those of a link word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                              head_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                     link_read_valid,
  output logic [LINK_BITS-1:0]                     link_read_link,
  input  logic                                     link_read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                              link_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                     ref_read_valid,
  output logic [DRAW_BITS-1:0]                     ref_read_draw,
  input  logic                                     ref_read_grant,
  input  logic [REFVEC_BITS-1:0]                   ref_read_data,
  output logic [FETCH_LANES-1:0]                   fetch_valid,
  output logic [FETCH_LANES-1:0][VERSION_BITS-1:0] fetch_version,
  input  logic [FETCH_LANES-1:0]                   fetch_grant,
  input  logic                                     slot_free,
  input  logic                                     next_lane,
  output logic                                     slot_reserve,
  output logic                                     token_valid,
  input  logic                                     token_ready,
  output logic                                     token_end,
  output logic [DRAW_BITS-1:0]                     token_draw,
  output logic [BLOCKS-1:0]                        token_mask,
  output logic [BIN_BITS-1:0]                      token_bin,
  output logic                                     idle
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_HEAD,
    WALK_LINK,
    WALK_NEXT,
    WALK_END
  } walk_t;

  walk_t walk_state;
  walk_t walk_next;
  logic  walk_free;
  logic  take;
  logic  take_head;
  logic  take_end;
  logic  end_place;
  logic  link_open;
  logic  link_full;
  logic  link_full_next;

  // Hold the queued request
  logic                port_valid;
  logic                port_valid_next;
  logic [BIN_BITS-1:0] port_bin;
  logic                port_in_grid;
  logic                port_in_grid_next;
  logic                accept;
  logic                request_in_grid;
  logic                port_gclk;

  assign accept = tile_req_valid & tile_req_ready;
  assign request_in_grid = ({1'b0, tile_req_bin[3:0]} < pass_grid_width) & ({1'b0, tile_req_bin[7:4]} < pass_grid_height);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_bin <= tile_req_bin;
    port_in_grid <= request_in_grid;
  end

  assign port_valid_next = (port_valid & ~take) | accept;
  assign port_in_grid_next = accept ? request_in_grid : port_in_grid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  // Offer the port again as soon as the walker takes its request
  always_ff @(posedge clk) begin
    tile_req_ready <= rst_n & ports_open & replay_open & ~accept & (~port_valid | take);
  end

  // Walk the bin's chain
  logic [BIN_BITS-1:0]  walk_bin;
  logic [LINK_BITS-1:0] walk_link;
  logic                 walk_link_enable;
  logic                 walk_bin_gclk;
  logic                 walk_link_gclk;

  assign walk_free = (walk_state == WALK_IDLE) | ((walk_state == WALK_END) & link_open);
  assign head_read_bin = port_bin;
  assign take_head = head_read_valid & head_read_grant;
  assign take_end = walk_free & port_valid & ~port_in_grid;
  assign take = take_head | take_end;
  assign end_place = (walk_state == WALK_END) & link_open;
  assign link_read_link = walk_link;

  always_comb begin
    walk_next = walk_state;
    case (walk_state)
      WALK_HEAD: walk_next = head_read_data[31] ? WALK_LINK : WALK_END;
      WALK_LINK: walk_next = link_read_grant ? WALK_NEXT : WALK_LINK;
      WALK_NEXT: walk_next = link_read_data[19] ? WALK_END : WALK_LINK;
      default: begin
        if (take_head) begin
          walk_next = WALK_HEAD;
        end else if (take_end) begin
          walk_next = WALK_END;
        end else if (walk_free) begin
          walk_next = WALK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      walk_state <= walk_next;
    end
  end

  clock_gate u_walk_bin_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (walk_bin_gclk)
  );

  always_ff @(posedge walk_bin_gclk) begin
    walk_bin <= port_bin;
  end

  // Follow the head, then each next link
  assign walk_link_enable = (walk_state == WALK_HEAD) | (walk_state == WALK_NEXT);

  clock_gate u_walk_link_gate (
    .clk         (clk),
    .enable      (walk_link_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_link_gclk)
  );

  always_ff @(posedge walk_link_gclk) begin
    walk_link <= (walk_state == WALK_HEAD) ? head_read_data[LINK_BITS-1:0] : link_read_data[18:8];
  end

  // Queue one draw, or the tile end with its bin
  logic                 link_end;
  logic [DRAW_BITS-1:0] link_field;
  logic                 link_load;
  logic                 link_gclk;
  logic                 slot_move;

  assign link_load = (walk_state == WALK_NEXT) | end_place;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (link_gclk)
  );

  always_ff @(posedge link_gclk) begin
    link_end <= end_place;
    link_field <= end_place ? walk_bin : link_read_data[DRAW_BITS-1:0];
  end

  assign link_full_next = (link_full & ~slot_move) | link_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_full <= 1'b0;
    end else begin
      link_full <= link_full_next;
    end
  end

  // Read the draw's reference vector
  logic                   slot_wait;
  logic                   slot_wait_next;
  logic                   slot_full;
  logic                   slot_full_next;
  logic                   slot_empty;
  logic                   slot_end;
  logic [DRAW_BITS-1:0]   slot_field;
  logic [BLOCKS-1:0][VERSION_BITS-1:0] slot_reference;
  logic                   slot_gclk;
  logic                   reference_gclk;
  logic                   issue;

  assign slot_empty = ~slot_wait & ~slot_full;

  // A tile end in the link register passes into an empty slot at once, so the register takes the
  // next tile end in the same cycle.
  assign link_open = ~link_full | (link_end & slot_empty);
  assign ref_read_draw = link_field;
  assign slot_move = link_full & slot_empty & (link_end | ref_read_grant);

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_move),
    .test_enable (scan_en),
    .gated_clk   (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    slot_end <= link_end;
    slot_field <= link_field;
  end

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (slot_wait),
    .test_enable (scan_en),
    .gated_clk   (reference_gclk)
  );

  always_ff @(posedge reference_gclk) begin
    slot_reference <= ref_read_data;
  end

  // A tile end skips the reference read
  assign slot_wait_next = slot_move & ~link_end;
  assign slot_full_next = (slot_full & ~issue) | slot_wait | (slot_move & link_end);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_wait <= 1'b0;
      slot_full <= 1'b0;
    end else begin
      slot_wait <= slot_wait_next;
      slot_full <= slot_full_next;
    end
  end

  // Drive the table requests from registers, each worked out a cycle ahead. A request's own
  // grant only clears it at the last gate, and the link grant does not reach the head request.
  logic link_taken;
  logic ref_taken;
  logic link_kept;
  logic port_held;
  logic next_idle;
  logic next_end;
  logic tile_end_move;
  logic link_end_next;
  logic slot_full_held;
  logic head_request;
  logic link_request;
  logic link_leaves;
  logic ref_request;

  assign link_taken = link_read_valid & link_read_grant;
  assign ref_taken = ref_read_valid & ref_read_grant;
  assign link_kept = link_full & ~slot_move;

  // The head request as it stands next cycle unless the head read is granted now
  assign port_held = (port_valid & ~take_end) | accept;
  assign next_idle = walk_free & ~take_end;
  assign next_end = ((walk_state == WALK_HEAD) & ~head_read_data[31]) | take_end | ((walk_state == WALK_END) & ~link_open);
  assign head_request = port_held & port_in_grid_next & (next_idle | (next_end & (~link_full_next | link_leaves))) & ~take_head;

  // The link register is never loaded in the head and link states. A link word arrives two cycles
  // after the request, so the request may go out while the register still holds a tile end that
  // will pass into an empty slot in the next cycle.
  assign link_leaves = link_end_next & ~slot_wait_next & ~slot_full_next;
  assign link_request = (((walk_state == WALK_HEAD) & head_read_data[31]) | ((walk_state == WALK_LINK) & ~link_taken))
                      & (~link_kept | link_leaves);

  // The reference request as it stands next cycle unless the reference read is granted now
  assign tile_end_move = link_full & slot_empty & link_end;
  assign link_end_next = link_load ? end_place : link_end;
  assign slot_full_held = (slot_full & ~issue) | slot_wait | tile_end_move;
  assign ref_request = ((link_full & ~tile_end_move) | link_load) & ~link_end_next & ~slot_full_held & ~ref_taken;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_read_valid <= 1'b0;
      link_read_valid <= 1'b0;
      ref_read_valid <= 1'b0;
    end else begin
      head_read_valid <= head_request;
      link_read_valid <= link_request;
      ref_read_valid <= ref_request;
    end
  end

  // Compare with the sent vector
  logic                                sent_valid;
  logic [BLOCKS-1:0][VERSION_BITS-1:0] sent_version;
  logic [BLOCKS-1:0]                   changed;
  logic [BLOCKS-1:0]                   remaining;
  logic                                token_free;
  logic                                issue_draw;
  logic                                sent_gclk;
  logic                                token_gclk;

  // Compare as the reference vector arrives, so that the changed mask is a register when the
  // token is formed. The sent vector cannot change while the slot waits for its reference.
  logic [BLOCKS-1:0] incoming_changed;

  for (genvar k = 0; k < BLOCKS; k++) begin : g_changed
    assign incoming_changed[k] = ~sent_valid | (sent_version[k] != ref_read_data[k * VERSION_BITS +: VERSION_BITS]);
  end

  always_ff @(posedge reference_gclk) begin
    changed <= incoming_changed;
  end

  // Hold the next draw until every changed version of the last one is staged, because the stage
  // reads its versions from the sent vector.
  assign token_free = ~token_valid | token_ready;
  assign issue_draw = slot_full & ~slot_end & token_free & remaining_empty;
  assign issue = issue_draw | (slot_full & slot_end & token_free);

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (token_gclk)
  );

  always_ff @(posedge token_gclk) begin
    token_end <= slot_end;
    token_draw <= slot_field;
    token_mask <= changed;
  end

  // Send a tile end's bin in the draw field
  assign token_bin = token_draw;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= issue | (token_valid & ~token_ready);
    end
  end

  // Record what the core now holds
  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (issue_draw),
    .test_enable (scan_en),
    .gated_clk   (sent_gclk)
  );

  always_ff @(posedge sent_gclk) begin
    sent_version <= slot_reference;
  end

  // One valid bit serves all blocks, since the first token of a pass carries every block.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= ~pass_start & (sent_valid | issue_draw);
    end
  end

  // Keep the lowest block still to stage in a register, so that staging only muxes the sent vector.
  // Both next picks are worked out before the new draw selects one.
  localparam int GROUP = 4;
  localparam int GROUPS = BLOCKS / GROUP;

  function automatic logic [BLOCKS-1:0] lowest_block(input logic [BLOCKS-1:0] blocks);
    logic [GROUPS-1:0] any;
    logic [BLOCKS-1:0] lowest;
    for (int g = 0; g < GROUPS; g++) begin
      any[g] = |blocks[g * GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP; i++) begin
        lowest[g * GROUP + i] = blocks[g * GROUP + i] & ~|(blocks[g * GROUP +: GROUP] & GROUP'((1 << i) - 1))
                                & ~|(any & GROUPS'((1 << g) - 1));
      end
    end
    return lowest;
  endfunction

  logic [BLOCKS-1:0]       pick;
  logic [BLOCKS-1:0]       remaining_after;
  logic [VERSION_BITS-1:0] pick_version;
  logic                    remaining_empty;

  assign remaining_after = remaining & ~pick;

  always_comb begin
    pick_version = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      pick_version = pick_version | (sent_version[k] & {VERSION_BITS{pick[k]}});
    end
  end

  // Stage up to two versions ahead of the fetch ports, in bank form, so that a port takes a
  // register's output and can sit by the block store, and so that no grant reaches the stage's or
  // the pick's clock gates. Bits [9:2] and the bank name a version just as well, and the block
  // store then needs no bank logic.
  localparam int STAGES = 2;

  logic [STAGES-1:0]                   stage_full;
  logic [STAGES-1:0][VERSION_BITS-1:0] stage_version;
  logic                                stage_write;
  logic                                stage_read;
  logic                                stage_load;
  logic                                stage_take;
  logic [VERSION_BITS-1:0]             stage_head;
  logic [VERSION_BITS-1:0]             pick_bank_form;
  logic                                remaining_enable;
  logic                                remaining_gclk;

  assign stage_load = ~remaining_empty & ~&stage_full;
  assign remaining_enable = issue_draw | stage_load | ~core_rst_n;
  assign pick_bank_form = {pick_version[VERSION_BITS-1:2],
                           pick_version[1:0] ^ pick_version[3:2] ^ pick_version[5:4] ^ pick_version[7:6] ^ pick_version[9:8]};

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_enable),
    .test_enable (scan_en),
    .gated_clk   (remaining_gclk)
  );

  always_ff @(posedge remaining_gclk) begin
    if (!core_rst_n) begin
      remaining <= '0;
      pick <= '0;
    end else begin
      remaining <= issue_draw ? changed : remaining_after;
      pick <= issue_draw ? lowest_block(changed) : lowest_block(remaining_after);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      remaining_empty <= 1'b1;
    end else if (issue_draw) begin
      remaining_empty <= changed == '0;
    end else if (stage_load) begin
      remaining_empty <= remaining_after == '0;
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic                    gclk;
    logic [VERSION_BITS-1:0] version;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load & (stage_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      version <= pick_bank_form;
    end

    assign stage_version[i] = version;
  end

  assign stage_head = stage_version[stage_read];

  // Load the staged version into the port of the next slot's lane once the slot is free. A port
  // is open when it is empty or granted in this cycle.
  logic [FETCH_LANES-1:0] lane_open;
  logic [FETCH_LANES-1:0] fetch_load;

  for (genvar p = 0; p < FETCH_LANES; p++) begin : g_lane
    logic gclk;
    logic [VERSION_BITS-1:0] version;

    assign lane_open[p] = ~fetch_valid[p] | fetch_grant[p];
    assign fetch_load[p] = stage_full[stage_read] & slot_free & (next_lane == 1'(p)) & lane_open[p];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_load[p]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      version <= stage_head;
    end

    assign fetch_version[p] = version;
  end

  assign stage_take = |fetch_load;
  assign slot_reserve = stage_take;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_full <= '0;
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      fetch_valid <= '0;
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        stage_full[i] <= (stage_full[i] & ~(stage_take & (stage_read == 1'(i)))) | (stage_load & (stage_write == 1'(i)));
      end
      stage_write <= stage_write ^ stage_load;
      stage_read <= stage_read ^ stage_take;
      fetch_valid <= fetch_load | (fetch_valid & ~fetch_grant);
    end
  end

  // Report idle with no request held and no tile in flight. The walk's registers lie far apart,
  // so each part of the test is registered where it is formed and the parts meet a cycle later,
  // with the report registered once more for the wire to the status unit. The report leaves idle
  // three cycles late, which is safe because only an accepted request starts the walk, and the
  // two accepts in between are checked.
  logic control_empty;
  logic token_empty;
  logic fetch_empty;
  logic accepted;
  logic idle_near;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      control_empty <= 1'b1;
      token_empty <= 1'b1;
      fetch_empty <= 1'b1;
      accepted <= 1'b0;
      idle_near <= 1'b1;
      idle <= 1'b1;
    end else begin
      control_empty <= ~port_valid & (walk_state == WALK_IDLE) & ~link_full & slot_empty;
      token_empty <= ~token_valid;
      fetch_empty <= remaining_empty & ~|stage_full & ~|fetch_valid;
      accepted <= accept;
      idle_near <= control_empty & token_empty & fetch_empty & ~accepted & ~accept;
      idle <= idle_near & ~accept;
    end
  end

endmodule
