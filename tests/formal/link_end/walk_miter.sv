// Replay walk miter

module walk_miter
  import srr_pkg::*;
#(
  parameter logic [31:0] NEXT_MASK = 32'h0007_ff00,
  parameter bit          INVARIANTS = 1'b1
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    core_rst_n,
  input logic                    ports_open,
  input logic                    tile_req_valid,
  input logic [BIN_BITS-1:0]     tile_req_bin,
  input logic                    replay_open,
  input logic                    pass_start,
  input logic [4:0]              pass_grid_width,
  input logic [4:0]              pass_grid_height,
  input logic                    head_read_grant,
  input logic [31:0]             head_read_data,
  input logic [31:0]             mutant_head_data,
  input logic                    link_read_grant,
  input logic [31:0]             link_read_data,
  input logic [31:0]             mutant_link_data,
  input logic                    ref_read_grant,
  input logic [REFVEC_BITS-1:0]  ref_read_data,
  input logic [REFVEC_BITS-1:0]  mutant_ref_data,
  input logic [FETCH_LANES-1:0]  fetch_grant,
  input logic                    slot_free,
  input logic                    next_lane,
  input logic                    token_ready
);

  localparam logic [2:0] WALK_HEAD = 3'd1;
  localparam logic [2:0] WALK_LINK = 3'd2;
  localparam logic [2:0] WALK_NEXT = 3'd3;

  function automatic logic related(input logic [31:0] original, input logic [31:0] mutant);
    return (original == mutant) | (((original ^ mutant) & ~NEXT_MASK) == '0 & original[19] & mutant[19]);
  endfunction

  // Both copies see the same inputs with scan off, except the read data
  replay_walk u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .ports_open       (ports_open),
    .scan_en          (1'b0),
    .tile_req_valid   (tile_req_valid),
    .tile_req_ready   (),
    .tile_req_bin     (tile_req_bin),
    .replay_open      (replay_open),
    .pass_start       (pass_start),
    .pass_grid_width  (pass_grid_width),
    .pass_grid_height (pass_grid_height),
    .head_read_valid  (),
    .head_read_bin    (),
    .head_read_grant  (head_read_grant),
    .head_read_data   (head_read_data),
    .link_read_valid  (),
    .link_read_link   (),
    .link_read_grant  (link_read_grant),
    .link_read_data   (link_read_data),
    .ref_read_valid   (),
    .ref_read_draw    (),
    .ref_read_grant   (ref_read_grant),
    .ref_read_data    (ref_read_data),
    .fetch_valid      (),
    .fetch_version    (),
    .fetch_grant      (fetch_grant),
    .slot_free        (slot_free),
    .next_lane        (next_lane),
    .slot_reserve     (),
    .token_valid      (),
    .token_ready      (token_ready),
    .token_end        (),
    .token_draw       (),
    .token_mask       (),
    .token_bin        (),
    .idle             ()
  );

  replay_walk u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .ports_open       (ports_open),
    .scan_en          (1'b0),
    .tile_req_valid   (tile_req_valid),
    .tile_req_ready   (),
    .tile_req_bin     (tile_req_bin),
    .replay_open      (replay_open),
    .pass_start       (pass_start),
    .pass_grid_width  (pass_grid_width),
    .pass_grid_height (pass_grid_height),
    .head_read_valid  (),
    .head_read_bin    (),
    .head_read_grant  (head_read_grant),
    .head_read_data   (mutant_head_data),
    .link_read_valid  (),
    .link_read_link   (),
    .link_read_grant  (link_read_grant),
    .link_read_data   (mutant_link_data),
    .ref_read_valid   (),
    .ref_read_draw    (),
    .ref_read_grant   (ref_read_grant),
    .ref_read_data    (mutant_ref_data),
    .fetch_valid      (),
    .fetch_version    (),
    .fetch_grant      (fetch_grant),
    .slot_free        (slot_free),
    .next_lane        (next_lane),
    .slot_reserve     (),
    .token_valid      (),
    .token_ready      (token_ready),
    .token_end        (),
    .token_draw       (),
    .token_mask       (),
    .token_bin        (),
    .idle             ()
  );

  // Hold the core reset low in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Note the grants after the reset cycle
  logic head_granted = 1'b0;
  logic link_granted = 1'b0;
  logic ref_granted = 1'b0;

  always_ff @(posedge clk) begin
    head_granted <= started & u_original.head_read_valid & head_read_grant;
    link_granted <= started & u_original.link_read_valid & link_read_grant;
    ref_granted <= started & u_original.ref_read_valid & ref_read_grant;
  end

  // Tables grant only a request and return its word in the next cycle. Read data is free in each
  // copy in every other cycle but the first, when the tables' read registers power up alike.
  always_comb begin
    assume (!head_read_grant || u_original.head_read_valid);
    assume (!link_read_grant || u_original.link_read_valid);
    assume (!ref_read_grant || u_original.ref_read_valid);
    if (head_granted || !started) begin
      assume (mutant_head_data == head_read_data);
    end
    if (!started) begin
      assume (mutant_link_data == link_read_data);
    end else if (link_granted) begin
      assume (related(link_read_data, mutant_link_data));
    end
    if (ref_granted || !started) begin
      assume (mutant_ref_data == ref_read_data);
    end
  end

  `define SAME(name) (u_original.name == u_mutant.name)

  // Outputs, the link only while it is requested
  always_comb begin
    if (started) begin
      assert (`SAME(tile_req_ready));
      assert (`SAME(head_read_valid));
      assert (`SAME(head_read_bin));
      assert (`SAME(link_read_valid));
      if (u_original.link_read_valid) begin
        assert (`SAME(link_read_link));
      end
      assert (`SAME(ref_read_valid));
      assert (`SAME(ref_read_draw));
      assert (`SAME(fetch_valid));
      assert (`SAME(fetch_version));
      assert (`SAME(slot_reserve));
      assert (`SAME(token_valid));
      assert (`SAME(token_end));
      assert (`SAME(token_draw));
      assert (`SAME(token_mask));
      assert (`SAME(token_bin));
      assert (`SAME(idle));
    end
  end

  // Registers: one power-up state for both copies, and equal ever after
  `define REGISTER(name) \
    always_comb begin \
      if (!started) assume (`SAME(name)); \
      else if (INVARIANTS) assert (`SAME(name)); \
    end

  `REGISTER(port_bin)
  `REGISTER(port_in_grid)
  `REGISTER(port_valid)
  `REGISTER(tile_req_ready)
  `REGISTER(walk_state)
  `REGISTER(walk_bin)
  `REGISTER(link_end)
  `REGISTER(link_field)
  `REGISTER(link_full)
  `REGISTER(slot_wait)
  `REGISTER(slot_full)
  `REGISTER(slot_end)
  `REGISTER(slot_field)
  `REGISTER(slot_reference)
  `REGISTER(changed)
  `REGISTER(head_read_valid)
  `REGISTER(link_read_valid)
  `REGISTER(ref_read_valid)
  `REGISTER(token_end)
  `REGISTER(token_draw)
  `REGISTER(token_mask)
  `REGISTER(token_valid)
  `REGISTER(sent_version)
  `REGISTER(sent_valid)
  `REGISTER(remaining)
  `REGISTER(pick)
  `REGISTER(remaining_empty)
  `REGISTER(g_stage[0].version)
  `REGISTER(g_stage[1].version)
  `REGISTER(g_lane[0].version)
  `REGISTER(g_lane[1].version)
  `REGISTER(stage_full)
  `REGISTER(stage_write)
  `REGISTER(stage_read)
  `REGISTER(fetch_valid)
  `REGISTER(control_empty)
  `REGISTER(token_empty)
  `REGISTER(fetch_empty)
  `REGISTER(accepted)
  `REGISTER(idle_near)
  `REGISTER(idle)

  // The walk link may keep the next field of a chain end until the next head is read
  always_comb begin
    if (!started) begin
      assume (`SAME(walk_link));
    end else if (INVARIANTS) begin
      if (u_original.walk_state inside {WALK_LINK, WALK_NEXT}) begin
        assert (`SAME(walk_link));
      end
      assert (!u_original.link_read_valid || u_original.walk_state == WALK_LINK);
      assert (u_original.walk_state != WALK_HEAD || head_granted);
      assert (u_original.walk_state != WALK_NEXT || link_granted);
      assert (!u_original.slot_wait || ref_granted);
    end
  end

endmodule
