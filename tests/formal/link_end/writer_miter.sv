// Bin writer mutant miter

module writer_miter
  import srr_pkg::*;
#(
  parameter int GROUP = -1,
  parameter bit INVARIANTS = 1'b1,
  parameter bit IDLE_START = 1'b0
) (
  input logic                              clk,
  input logic                              core_rst_n,
  input logic                              pass_start,
  input logic [4:0]                        pass_grid_width,
  input logic [4:0]                        pass_grid_height,
  input logic                              sweep,
  input logic [7:0]                        sweep_address,
  input logic                              bin_valid,
  input logic [DRAW_BITS-1:0]              bin_draw,
  input logic [15:0]                       bin_rect,
  input logic [REFVEC_BITS-1:0]            bin_refvec,
  input logic [ENGINES-1:0]                head_read_valid,
  input logic [ENGINES-1:0][BIN_BITS-1:0]  head_read_bin,
  input logic [ENGINES-1:0]                link_read_valid,
  input logic [ENGINES-1:0][LINK_BITS-1:0] link_read_link,
  input logic [ENGINES-1:0][LINK_BITS-1:0] mutant_read_link,
  input logic [ENGINES-1:0]                ref_read_valid,
  input logic [ENGINES-1:0][DRAW_BITS-1:0] ref_read_draw
);

  localparam int LINK_MACROS = 8;
  localparam int TAIL_GROUPS = 4;
  localparam int TAIL_SPAN = BINS / TAIL_GROUPS;
  localparam logic [31:0] NEXT_MASK = 32'h0007_ff00;

  // Groups of checks, one for each task
  localparam int CONTROL = TAIL_GROUPS;
  localparam int WORDS = TAIL_GROUPS + 1;
  localparam int PORTS = TAIL_GROUPS + 2;
  localparam int HEAD_DATA = TAIL_GROUPS + 3;
  localparam int LINK_DATA = TAIL_GROUPS + 4;

  // Words of a chain end may differ in the next field alone
  function automatic logic related(input logic [31:0] original, input logic [31:0] mutant);
    return (original == mutant) | (((original ^ mutant) & ~NEXT_MASK) == '0 & original[19] & mutant[19]);
  endfunction

  function automatic logic one_hot(input logic [ENGINES-1:0] value);
    return (value != '0) & ((value & (value - 1'b1)) == '0);
  endfunction

  // Both copies see the same inputs with scan off, except a link that no engine requests
  bin_writer u_original (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .pass_grid_width  (pass_grid_width),
    .pass_grid_height (pass_grid_height),
    .sweep            (sweep),
    .sweep_address    (sweep_address),
    .bin_valid        (bin_valid),
    .bin_ready        (),
    .bin_draw         (bin_draw),
    .bin_rect         (bin_rect),
    .bin_refvec       (bin_refvec),
    .idle             (),
    .head_read_valid  (head_read_valid),
    .head_read_bin    (head_read_bin),
    .head_read_grant  (),
    .head_read_data   (),
    .link_read_valid  (link_read_valid),
    .link_read_link   (link_read_link),
    .link_read_grant  (),
    .link_read_data   (),
    .ref_read_valid   (ref_read_valid),
    .ref_read_draw    (ref_read_draw),
    .ref_read_grant   (),
    .ref_read_data    ()
  );

  bin_writer_mutant u_mutant (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .pass_grid_width  (pass_grid_width),
    .pass_grid_height (pass_grid_height),
    .sweep            (sweep),
    .sweep_address    (sweep_address),
    .bin_valid        (bin_valid),
    .bin_ready        (),
    .bin_draw         (bin_draw),
    .bin_rect         (bin_rect),
    .bin_refvec       (bin_refvec),
    .idle             (),
    .head_read_valid  (head_read_valid),
    .head_read_bin    (head_read_bin),
    .head_read_grant  (),
    .head_read_data   (),
    .link_read_valid  (link_read_valid),
    .link_read_link   (mutant_read_link),
    .link_read_grant  (),
    .link_read_data   (),
    .ref_read_valid   (ref_read_valid),
    .ref_read_draw    (ref_read_draw),
    .ref_read_grant   (),
    .ref_read_data    ()
  );

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (link_read_valid[e]) begin
        assume (mutant_read_link[e] == link_read_link[e]);
      end
    end
  end

  // Hold the core reset low in the first cycle
  logic started = 1'b0;
  logic started_before = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    started_before <= started;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Pick one word of every macro, free at power-up and fixed after
  logic [7:0] watch;

  always_ff @(posedge clk) begin
    watch <= watch;
  end

  `define SAME(name) (u_original.name == u_mutant.name)

  // Tail entries
  logic [BINS-1:0] tail_same;

  for (genvar b = 0; b < BINS; b++) begin : g_tail
    assign tail_same[b] = `SAME(g_tail[b].entry_valid) & `SAME(g_tail[b].entry_link) & `SAME(g_tail[b].entry_draw);
  end

  // Other registers, and the arbiters' one-hot pointers
  logic [LINK_MACROS-1:0] macro_same;
  logic [LINK_MACROS-1:0] pointer_one_hot;
  logic                   control_same;

  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_link
    assign macro_same[m] = `SAME(g_link[m].buffer_word) & `SAME(g_link[m].buffer_data) & `SAME(g_link[m].u_arbiter.first);
    assign pointer_one_hot[m] = one_hot(u_original.g_link[m].u_arbiter.first);
  end

  assign control_same = `SAME(busy) & `SAME(draw) & `SAME(x_first) & `SAME(x_last) & `SAME(y_last) & `SAME(x) & `SAME(y)
                      & `SAME(link) & `SAME(stage_valid) & `SAME(stage_link) & `SAME(stage_draw) & `SAME(stage_bin)
                      & `SAME(stage_chained) & `SAME(stage_tail_link) & `SAME(stage_tail_draw) & `SAME(buffer_valid)
                      & `SAME(u_head_arbiter.first) & `SAME(u_reference_arbiter.first) & (&macro_same);

  // Watched words: equal in the heads, and in the link pool equal or two chain ends
  logic [LINK_MACROS-1:0] word_same;
  logic [LINK_MACROS-1:0] word_related;
  logic                   watched_related;

  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_word
    assign word_same[m] = `SAME(g_link[m].u_sram.u_macro.memory[watch]);
    assign word_related[m] = related(u_original.g_link[m].u_sram.u_macro.memory[watch], u_mutant.g_link[m].u_sram.u_macro.memory[watch]);
  end

  assign watched_related = `SAME(u_heads.u_macro.memory[watch]) & (&word_related);

  // Power up both copies alike, and with an empty write stage for a trace through a draw
  always_comb begin
    if (!started && IDLE_START) begin
      assume (!u_original.stage_valid && u_original.buffer_valid == '0);
    end
    if (!started) begin
      assume (&tail_same);
      assume (control_same);
      assume (`SAME(u_heads.u_macro.memory[watch]));
      assume (&word_same);
      assume (`SAME(link_select));
      assume (`SAME(u_heads.read_data));
      for (int m = 0; m < LINK_MACROS; m++) begin
        assume (u_original.link_data[m] == u_mutant.link_data[m]);
      end
    end
  end

  // Each task checks its group in every cycle, given that every group held in the cycle before.
  // By induction over the cycles the tasks together prove every group.
  logic [TAIL_GROUPS+1:0] held;

  always_ff @(posedge clk) begin
    for (int g = 0; g < TAIL_GROUPS; g++) begin
      held[g] <= &tail_same[g*TAIL_SPAN +: TAIL_SPAN];
    end
    held[CONTROL] <= control_same & (&pointer_one_hot) & one_hot(u_original.u_head_arbiter.first)
                   & one_hot(u_original.u_reference_arbiter.first);
    held[WORDS] <= watched_related;
  end

  always_comb begin
    if (INVARIANTS && started_before) begin
      assume (&held);
    end
  end

  logic [LINK_DATA:0] checked;

  for (genvar g = 0; g <= LINK_DATA; g++) begin : g_checked
    assign checked[g] = started & ((GROUP < 0) | (GROUP == g));
  end

  for (genvar g = 0; g < TAIL_GROUPS; g++) begin : g_tail_check
    always_comb begin
      if (INVARIANTS && checked[g]) begin
        assert (&tail_same[g*TAIL_SPAN +: TAIL_SPAN]);
      end
    end
  end

  always_comb begin
    if (INVARIANTS && checked[CONTROL]) begin
      assert (control_same);
      assert (&pointer_one_hot);
      assert (one_hot(u_original.u_head_arbiter.first));
      assert (one_hot(u_original.u_reference_arbiter.first));
    end
    if (INVARIANTS && checked[WORDS]) begin
      assert (watched_related);
    end
  end

  // Note the reads that the tables grant after the reset cycle, and the words they read. Before
  // the reset the pointers may grant several engines at once.
  logic                    head_granted = 1'b0;
  logic [7:0]              head_word;
  logic [ENGINES-1:0]      link_granted = '0;
  logic [ENGINES-1:0][7:0] link_word;

  always_ff @(posedge clk) begin
    head_granted <= started & |(head_read_valid & u_original.head_read_grant);
    head_word <= u_original.u_heads.address;
    link_granted <= {ENGINES{started}} & link_read_valid & u_original.link_read_grant;
    for (int e = 0; e < ENGINES; e++) begin
      link_word[e] <= link_read_link[e][LINK_BITS-1:3];
    end
  end

  // Outputs, and the pins of the reference macros, which are cut out. Equal pins in every cycle
  // give equal read data after each granted read, which is a read of the macro.
  always_comb begin
    if (checked[PORTS]) begin
      assert (`SAME(bin_ready));
      assert (`SAME(idle));
      assert (`SAME(head_read_grant));
      assert (`SAME(link_read_grant));
      assert (`SAME(ref_read_grant));
      for (int e = 0; e < ENGINES; e++) begin
        assert (!u_original.head_read_grant[e] || head_read_valid[e]);
        assert (!u_original.link_read_grant[e] || link_read_valid[e]);
        assert (!u_original.ref_read_grant[e] || ref_read_valid[e]);
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_reference
    always_comb begin
      if (checked[PORTS]) begin
        if (|(ref_read_valid & u_original.ref_read_grant)) begin
          assert (u_original.g_reference[i].u_sram.enable && !u_original.g_reference[i].u_sram.write);
        end
        assert (`SAME(g_reference[i].u_sram.enable));
        assert (`SAME(g_reference[i].u_sram.write));
        assert (`SAME(g_reference[i].u_sram.address));
        assert (`SAME(g_reference[i].u_sram.write_data));
      end
    end
  end

  // Read data in the cycle after a grant of the watched word
  logic               head_watched;
  logic [ENGINES-1:0] link_watched;

  always_comb begin
    head_watched = head_granted & (head_word == watch);
    for (int e = 0; e < ENGINES; e++) begin
      link_watched[e] = link_granted[e] & (link_word[e] == watch);
    end
  end

  always_comb begin
    if (checked[HEAD_DATA] && head_watched) begin
      assert (`SAME(head_read_data));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (checked[LINK_DATA] && link_watched[e]) begin
        assert (related(u_original.link_read_data[e], u_mutant.link_read_data[e]));
      end
    end
  end

endmodule
