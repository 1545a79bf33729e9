// Capture mutant miter

module capture_miter
  import srr_pkg::*;
#(
  parameter bit INVARIANTS = 1'b1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 core_rst_n,
  input logic                 ports_open,
  input logic [WORD_BITS-1:0] s_axis_tdata,
  input logic                 s_axis_tvalid,
  input logic                 s_axis_tlast,
  input logic                 replay_idle,
  input logic                 status_idle,
  input logic                 draw_ready,
  input logic                 draw_done,
  input logic                 draw_dropped,
  input logic                 drain_idle
);

  // Encodings of capture's parser and draw states, in the order of its enums
  localparam logic [4:0] STATE_START     = 5'd0;
  localparam logic [4:0] STATE_SWEEP     = 5'd1;
  localparam logic [4:0] STATE_IDLE      = 5'd2;
  localparam logic [4:0] STATE_RECORD    = 5'd11;
  localparam logic [4:0] STATE_DROP_PASS = 5'd12;
  localparam logic [4:0] STATE_BLOCK     = 5'd13;
  localparam logic [4:0] STATE_MASK      = 5'd14;
  localparam logic [4:0] STATE_LOW       = 5'd15;
  localparam logic [4:0] STATE_HIGH      = 5'd16;
  localparam logic [4:0] STATE_RECT      = 5'd17;
  localparam logic [4:0] STATE_END_WAIT  = 5'd18;

  localparam logic [2:0] DRAW_IDLE    = 3'd0;
  localparam logic [2:0] DRAW_COUNT   = 3'd1;
  localparam logic [2:0] DRAW_DECIDE  = 3'd2;
  localparam logic [2:0] DRAW_COMPACT = 3'd3;

  // Both copies see the same inputs, with scan off
  capture u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .ports_open    (ports_open),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .replay_idle   (replay_idle),
    .status_idle   (status_idle),
    .draw_ready    (draw_ready),
    .draw_done     (draw_done),
    .draw_dropped  (draw_dropped),
    .drain_idle    (drain_idle)
  );

  capture u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .ports_open    (ports_open),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .replay_idle   (replay_idle),
    .status_idle   (status_idle),
    .draw_ready    (draw_ready),
    .draw_done     (draw_done),
    .draw_dropped  (draw_dropped),
    .drain_idle    (drain_idle)
  );

  // Hold both resets low in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
      assume (!rst_n);
    end
  end

  // Pick one block for the state store checks, free at power-up and fixed after
  logic [4:0] block;

  always_ff @(posedge clk) begin
    block <= block;
  end

  // Outputs
  `define SAME(name) (u_original.name == u_mutant.name)

  always_comb begin
    if (started) begin
      assert (`SAME(s_axis_tready));
      assert (`SAME(replay_close));
      assert (`SAME(pass_start));
      assert (`SAME(pass_restart));
      assert (`SAME(pass_grid_width));
      assert (`SAME(pass_grid_height));
      assert (`SAME(pass_base_version));
      assert (`SAME(sweep));
      assert (`SAME(sweep_index));
      assert (`SAME(sweep_address));
      assert (`SAME(lookup_valid));
      assert (`SAME(lookup_block));
      // Compare lookup_data in lookups only, because the raw read data of a sweep or a
      // commit differ. The invariants cover one block, which stands for all as it is free.
      if (u_original.lookup_valid && (u_original.lookup_block == block || !INVARIANTS)) begin
        assert (`SAME(lookup_data));
      end
      assert (`SAME(draw_valid));
      assert (`SAME(draw_number));
      assert (`SAME(draw_rect));
      assert (`SAME(pass_end));
      assert (`SAME(pass_id));
      assert (`SAME(pass_result));
      assert (`SAME(pass_overflow));
      assert (`SAME(pass_draws));
      assert (`SAME(pass_links));
    end
  end

  // Registers: one power-up state for both copies, and equal ever after. The state
  // store and its read data start free in each copy, and the reset clears the merge buffers.
  `define REGISTER(name) \
    always_comb begin \
      if (!started) assume (`SAME(name)); \
      else if (INVARIANTS) assert (`SAME(name)); \
    end

  `REGISTER(port_data)
  `REGISTER(port_last)
  `REGISTER(port_valid)
  `REGISTER(ready_q)
  `REGISTER(skid_data)
  `REGISTER(skid_last)
  `REGISTER(skid_valid)
  `REGISTER(state)
  `REGISTER(record_last)
  `REGISTER(sweep_address)
  `REGISTER(sweep_clear)
  `REGISTER(stage_id)
  `REGISTER(stage_width)
  `REGISTER(stage_height)
  `REGISTER(stage_base)
  `REGISTER(g_config[0].width)
  `REGISTER(g_config[0].height)
  `REGISTER(g_config[0].base)
  `REGISTER(g_config[0].restart)
  `REGISTER(g_config[1].width)
  `REGISTER(g_config[1].height)
  `REGISTER(g_config[1].base)
  `REGISTER(g_config[1].restart)
  `REGISTER(g_config[2].width)
  `REGISTER(g_config[2].height)
  `REGISTER(g_config[2].base)
  `REGISTER(g_config[2].restart)
  `REGISTER(g_config[3].width)
  `REGISTER(g_config[3].height)
  `REGISTER(g_config[3].base)
  `REGISTER(g_config[3].restart)
  `REGISTER(config_valid)
  `REGISTER(pass_id)
  `REGISTER(pass_grid_width)
  `REGISTER(pass_grid_height)
  `REGISTER(pass_base_version)
  `REGISTER(pass_start)
  `REGISTER(pass_config)
  `REGISTER(pass_restart)
  `REGISTER(block_index)
  `REGISTER(write_mask)
  `REGISTER(write_read)
  `REGISTER(write_merge)
  `REGISTER(write_commit)
  `REGISTER(draw_rect)
  `REGISTER(span_x)
  `REGISTER(span_y)
  `REGISTER(covered)
  `REGISTER(dirty_several)
  `REGISTER(compact_slot)
  `REGISTER(compact_block)
  `REGISTER(compact_valid)
  `REGISTER(compact_more)
  `REGISTER(lookup_valid)
  `REGISTER(lookup_last)
  `REGISTER(lookup_block)
  `REGISTER(current)
  `REGISTER(dirty)
  `REGISTER(draw_state)
  `REGISTER(draw_valid)
  `REGISTER(draw_outstanding)
  `REGISTER(links_left)
  `REGISTER(pass_draws)
  `REGISTER(pass_links)
  `REGISTER(pass_overflow)
  `REGISTER(pass_bad)
  `REGISTER(pass_end)

  if (INVARIANTS) begin : g_invariants

    // Internal signals of the original
    logic [4:0]  state;
    logic [2:0]  draw_state;
    logic [31:0] current;
    logic [31:0] dirty;
    logic        sweep_clear;
    logic [7:0]  sweep_address;
    logic        write_read;
    logic        write_merge;
    logic        write_commit;
    logic [4:0]  block_index;
    logic [4:0]  compact_block;
    logic        draw_busy;
    logic        compacting;

    assign state = u_original.state;
    assign draw_state = u_original.draw_state;
    assign current = u_original.current;
    assign dirty = u_original.dirty;
    assign sweep_clear = u_original.sweep_clear;
    assign sweep_address = u_original.sweep_address;
    assign write_read = u_original.write_read;
    assign write_merge = u_original.write_merge;
    assign write_commit = u_original.write_commit;
    assign block_index = u_original.block_index;
    assign compact_block = u_original.compact_block;
    assign draw_busy = draw_state inside {DRAW_COUNT, DRAW_DECIDE, DRAW_COMPACT};
    assign compacting = (draw_state == DRAW_COMPACT)
                      | (draw_state == DRAW_DECIDE & u_original.compact_valid);

    // Clearing sweep after a core reset
    always_comb begin
      if (started && sweep_clear) begin
        assert (state == STATE_START || state == STATE_SWEEP);
        assert (state != STATE_START || sweep_address == 8'd0);
        assert (draw_state == DRAW_IDLE);
        assert (!write_read && !write_merge && !write_commit);
        assert (current == '0 && dirty == '0);
        assert (u_original.write_buffer == '0);
        assert (u_mutant.write_buffer == '0);
      end
    end

    // Write steps follow the parser
    always_comb begin
      if (started) begin
        assert (!write_read || state inside {STATE_MASK, STATE_END_WAIT});
        assert (!write_merge || state inside {STATE_MASK, STATE_LOW, STATE_END_WAIT, STATE_IDLE});
        assert (!write_commit || state inside {STATE_RECORD, STATE_END_WAIT});
        assert (!(write_read && write_commit));
        assert (!(write_merge && write_commit));
      end
    end

    // A draw being counted or compacted excludes every write step
    always_comb begin
      if (started && draw_busy) begin
        assert (state inside {STATE_RECORD, STATE_BLOCK, STATE_RECT, STATE_DROP_PASS, STATE_END_WAIT});
        assert (!write_read && !write_merge && !write_commit);
      end
    end

    // The block to read next was dirty and was switched to its latest slot when picked
    always_comb begin
      if (started) begin
        assert (!u_original.compact_more || u_original.compact_valid);
        if (draw_state inside {DRAW_DECIDE, DRAW_COMPACT} && u_original.compact_more) begin
          assert (dirty != '0);
        end
        if (compacting) begin
          assert (u_original.compact_slot == current[compact_block]);
          assert (!dirty[compact_block]);
        end
      end
    end

    // Track merge buffers that are equal in both copies: from a reset, or from a merge
    // of the block through the rest of its write
    logic buffers_held;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        buffers_held <= 1'b1;
      end else if (write_merge) begin
        buffers_held <= block_index == block;
      end
    end

    always_comb begin
      if (started) begin
        if (buffers_held) begin
          assert (`SAME(write_buffer));
        end
        if (block_index == block && (state inside {STATE_MASK, STATE_LOW, STATE_HIGH} || write_commit) && !write_read && !write_merge) begin
          assert (buffers_held);
        end
      end
    end

    // Read data of the block's merge and of its lookups
    always_comb begin
      if (started && ((write_merge && block_index == block) || (u_original.lookup_valid && u_original.lookup_block == block))) begin
        assert (`SAME(u_state_store.read_data));
      end
    end

    // Mutant word of the block against the original's latest slot
    logic [5:0] latest;

    assign latest = {current[block] ^ dirty[block], block};

    always_comb begin
      if (started && !sweep_clear) begin
        assert (u_mutant.u_state_store.u_macro.memory[{1'b0, block}] == u_original.u_state_store.u_macro.memory[latest]);
      end
    end

    // Slot 0 of the block in both copies once the sweep has cleared it. The original's
    // slot 1 needs no check, because the block's first commit writes it before any read.
    always_comb begin
      if (started && sweep_clear && state == STATE_SWEEP && sweep_address > {3'd0, block}) begin
        assert (u_original.u_state_store.u_macro.memory[{1'b0, block}] == '0);
        assert (u_mutant.u_state_store.u_macro.memory[{1'b0, block}] == '0);
      end
    end
  end

endmodule
