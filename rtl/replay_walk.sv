// Replay chain walk

module replay_walk
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    ports_open,
  input  logic                    scan_en,
  input  logic                    tile_req_valid,
  output logic                    tile_req_ready,
  input  logic [BIN_BITS-1:0]     tile_req_bin,
  input  logic                    replay_open,
  input  logic                    pass_start,
  input  logic [4:0]              pass_grid_width,
  input  logic [4:0]              pass_grid_height,
  output logic                    head_read_valid,
  output logic [BIN_BITS-1:0]     head_read_bin,
  input  logic                    head_read_grant,
  // The walk needs neither the tail fields of a heads word nor the spare bits of a link word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             head_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    link_read_valid,
  output logic [LINK_BITS-1:0]    link_read_link,
  input  logic                    link_read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             link_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    ref_read_valid,
  output logic [DRAW_BITS-1:0]    ref_read_draw,
  input  logic                    ref_read_grant,
  input  logic [REFVEC_BITS-1:0]  ref_read_data,
  output logic                    fetch_valid,
  output logic [VERSION_BITS-1:0] fetch_version,
  input  logic                    fetch_grant,
  input  logic                    fetch_space,
  output logic                    token_valid,
  input  logic                    token_ready,
  output logic                    token_end,
  output logic [DRAW_BITS-1:0]    token_draw,
  output logic [BLOCKS-1:0]       token_mask,
  output logic [BIN_BITS-1:0]     token_bin,
  output logic                    idle
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_HEAD,
    WALK_LINK,
    WALK_NEXT,
    WALK_END
  } walk_t;

  walk_t walk_state;
  logic  walk_free;
  logic  take;
  logic  take_head;
  logic  take_end;
  logic  end_place;
  logic  link_full;

  // Hold the queued request
  logic                port_valid;
  logic [BIN_BITS-1:0] port_bin;
  logic                port_in_grid;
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

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (port_valid & ~take) | accept;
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

  assign walk_free = (walk_state == WALK_IDLE) | ((walk_state == WALK_END) & ~link_full);
  assign head_read_valid = walk_free & port_valid & port_in_grid;
  assign head_read_bin = port_bin;
  assign take_head = head_read_valid & head_read_grant;
  assign take_end = walk_free & port_valid & ~port_in_grid;
  assign take = take_head | take_end;
  assign end_place = (walk_state == WALK_END) & ~link_full;

  assign link_read_valid = (walk_state == WALK_LINK) & ~link_full;
  assign link_read_link = walk_link;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_HEAD: walk_state <= head_read_data[31] ? WALK_LINK : WALK_END;
        WALK_LINK: walk_state <= link_read_grant ? WALK_NEXT : WALK_LINK;
        WALK_NEXT: walk_state <= link_read_data[19] ? WALK_END : WALK_LINK;
        default: begin
          if (take_head) begin
            walk_state <= WALK_HEAD;
          end else if (take_end) begin
            walk_state <= WALK_END;
          end else if (walk_free) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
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

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_full <= 1'b0;
    end else begin
      link_full <= (link_full & ~slot_move) | link_load;
    end
  end

  // Read the draw's reference vector
  logic                   slot_wait;
  logic                   slot_full;
  logic                   slot_empty;
  logic                   slot_end;
  logic [DRAW_BITS-1:0]   slot_field;
  logic [BLOCKS-1:0][VERSION_BITS-1:0] slot_reference;
  logic                   slot_gclk;
  logic                   reference_gclk;
  logic                   issue;

  assign slot_empty = ~slot_wait & ~slot_full;
  assign ref_read_valid = link_full & ~link_end & slot_empty;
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
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_wait <= 1'b0;
      slot_full <= 1'b0;
    end else begin
      slot_wait <= slot_move & ~link_end;
      slot_full <= (slot_full & ~issue) | slot_wait | (slot_move & link_end);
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

  for (genvar k = 0; k < BLOCKS; k++) begin : g_changed
    assign changed[k] = ~sent_valid | (sent_version[k] != slot_reference[k]);
  end

  // Hold the next draw until every changed version of the last one is in a fetch request, because the fetches read their versions from the sent vector.
  assign token_free = ~token_valid | token_ready;
  assign issue_draw = slot_full & ~slot_end & token_free & (remaining == '0);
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

  // Fetch changed blocks in ascending order
  logic [BLOCKS-1:0]       pick;
  logic [VERSION_BITS-1:0] pick_version;
  logic                    fetch_loaded;
  logic                    fetch_take;
  logic                    fetch_keep;
  logic                    remaining_enable;
  logic                    remaining_gclk;
  logic                    fetch_gclk;

  assign pick = remaining & (~remaining + 1'b1);

  always_comb begin
    pick_version = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      pick_version = pick_version | (sent_version[k] & {VERSION_BITS{pick[k]}});
    end
  end

  assign fetch_take = (remaining != '0) & (~fetch_loaded | fetch_grant);
  assign fetch_keep = fetch_take | (fetch_loaded & ~fetch_grant);
  assign remaining_enable = issue_draw | fetch_take | ~core_rst_n;

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_enable),
    .test_enable (scan_en),
    .gated_clk   (remaining_gclk)
  );

  always_ff @(posedge remaining_gclk) begin
    if (!core_rst_n) begin
      remaining <= '0;
    end else if (issue_draw) begin
      remaining <= changed;
    end else begin
      remaining <= remaining & ~pick;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_take),
    .test_enable (scan_en),
    .gated_clk   (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk) begin
    fetch_version <= pick_version;
  end

  // Load a version ahead of its space, and request it once an entry is free
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_loaded <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_loaded <= fetch_keep;
      fetch_valid <= fetch_keep & ((fetch_valid & ~fetch_grant) | fetch_space);
    end
  end

  // Report idle with no request held and no tile in flight
  assign idle = ~port_valid & (walk_state == WALK_IDLE) & ~link_full & slot_empty & ~token_valid & (remaining == '0) & ~fetch_loaded;

endmodule
