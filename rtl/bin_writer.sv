// Bin writer

module bin_writer
  import srr_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic                              pass_start,
  input  logic [4:0]                        pass_grid_width,
  input  logic [4:0]                        pass_grid_height,
  input  logic                              sweep,
  input  logic [7:0]                        sweep_address,
  input  logic                              bin_valid,
  output logic                              bin_ready,
  input  logic [DRAW_BITS-1:0]              bin_draw,
  input  logic [15:0]                       bin_rect,
  input  logic [REFVEC_BITS-1:0]            bin_refvec,
  output logic                              idle,
  input  logic [ENGINES-1:0]                head_read_valid,
  input  logic [ENGINES-1:0][BIN_BITS-1:0]  head_read_bin,
  output logic [ENGINES-1:0]                head_read_grant,
  output logic [31:0]                       head_read_data,
  input  logic [ENGINES-1:0]                link_read_valid,
  input  logic [ENGINES-1:0][LINK_BITS-1:0] link_read_link,
  output logic [ENGINES-1:0]                link_read_grant,
  output logic [ENGINES-1:0][31:0]          link_read_data,
  input  logic [ENGINES-1:0]                ref_read_valid,
  input  logic [ENGINES-1:0][DRAW_BITS-1:0] ref_read_draw,
  output logic [ENGINES-1:0]                ref_read_grant,
  output logic [REFVEC_BITS-1:0]            ref_read_data
);

  localparam int REFERENCE_MACROS = 3;
  localparam int SELECT_BITS = LINK_BITS - 8;
  localparam int LINK_MACROS = 1 << SELECT_BITS;
  localparam int LINK_WORD_BITS = 20;

  // Draw handshake
  logic busy;
  logic step;
  logic stall;
  logic last_bin;
  logic accept;
  logic stage_valid;
  logic [LINK_MACROS-1:0] buffer_valid;

  // The next draw is taken in the cycle of the last step of the one before.
  assign bin_ready = ~busy | (last_bin & ~stall);
  assign accept = bin_valid & bin_ready;
  assign idle = ~busy & ~bin_valid & ~stage_valid & ~|buffer_valid;

  // Clip the rectangle to the grid
  logic [3:0] rect_x_min;
  logic [3:0] rect_y_min;
  logic [3:0] rect_x_max;
  logic [3:0] rect_y_max;
  logic       x_inside;
  logic       y_inside;
  logic [3:0] x_clipped;
  logic [3:0] y_clipped;

  assign {rect_y_max, rect_x_max, rect_y_min, rect_x_min} = bin_rect;
  assign x_inside = (rect_x_min <= rect_x_max) & ({1'b0, rect_x_min} < pass_grid_width);
  assign y_inside = (rect_y_min <= rect_y_max) & ({1'b0, rect_y_min} < pass_grid_height);
  assign x_clipped = ({1'b0, rect_x_max} < pass_grid_width) ? rect_x_max : pass_grid_width[3:0] - 4'd1;
  assign y_clipped = ({1'b0, rect_y_max} < pass_grid_height) ? rect_y_max : pass_grid_height[3:0] - 4'd1;

  // Rectangle registers
  logic                 rect_gclk;
  logic [DRAW_BITS-1:0] draw;
  logic [3:0]           x_first;
  logic [3:0]           x_last;
  logic [3:0]           y_last;

  clock_gate u_rect_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (rect_gclk)
  );

  always_ff @(posedge rect_gclk) begin
    draw <= bin_draw;
    x_first <= rect_x_min;
    x_last <= x_clipped;
    y_last <= y_clipped;
  end

  // Walk the bins in ascending order, one a cycle
  logic [3:0]          x;
  logic [3:0]          y;
  logic                row_end;
  logic [BIN_BITS-1:0] bin;

  assign row_end = x == x_last;
  assign last_bin = row_end & (y == y_last);
  assign step = busy & ~stall;
  assign bin = {y, x};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (accept & x_inside & y_inside) | (busy & ~(step & last_bin));
    end
  end

  logic position_enable;
  logic position_gclk;

  assign position_enable = accept | step;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_gclk)
  );

  always_ff @(posedge position_gclk) begin
    if (accept) begin
      x <= rect_x_min;
      y <= rect_y_min;
    end else if (row_end) begin
      x <= x_first;
      y <= y + 4'd1;
    end else begin
      x <= x + 4'd1;
    end
  end

  // Allocate links from 0 in each pass
  logic [LINK_BITS-1:0] link;
  logic                 link_enable;
  logic                 link_gclk;

  assign link_enable = pass_start | step;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gated_clk   (link_gclk)
  );

  always_ff @(posedge link_gclk) begin
    if (pass_start) begin
      link <= '0;
    end else begin
      link <= link + 1'b1;
    end
  end

  // Tail entries: valid, tail link and the tail's draw of every bin. An entry is read and
  // overwritten in the same step, so the next bin always sees it updated.
  logic [BINS-1:0]                 tail_valid;
  logic [BINS-1:0][LINK_BITS-1:0]  tail_link;
  logic [BINS-1:0][DRAW_BITS-1:0]  tail_draw;
  logic                            tail_clear;

  assign tail_clear = pass_start | ~core_rst_n;

  for (genvar b = 0; b < BINS; b++) begin : g_tail
    logic                 gclk;
    logic                 entry_valid;
    logic [LINK_BITS-1:0] entry_link;
    logic [DRAW_BITS-1:0] entry_draw;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((step & (bin == BIN_BITS'(b))) | tail_clear),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_valid <= ~tail_clear;
      entry_link <= link;
      entry_draw <= draw;
    end

    assign tail_valid[b] = entry_valid;
    assign tail_link[b] = entry_link;
    assign tail_draw[b] = entry_draw;
  end

  // Load the write stage with the step's table writes
  logic                 stage_gclk;
  logic [LINK_BITS-1:0] stage_link;
  logic [DRAW_BITS-1:0] stage_draw;
  logic [BIN_BITS-1:0]  stage_bin;
  logic                 stage_chained;
  logic [LINK_BITS-1:0] stage_tail_link;
  logic [DRAW_BITS-1:0] stage_tail_draw;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= step;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_link <= link;
    stage_draw <= draw;
    stage_bin <= bin;
    stage_chained <= tail_valid[bin];
    stage_tail_link <= tail_link[bin];
    stage_tail_draw <= tail_draw[bin];
  end

  // Heads
  logic [ENGINES-1:0]  head_grant;
  logic                heads_hold;
  logic                head_write;
  logic [BIN_BITS-1:0] engine_bin;
  logic                heads_enable;
  logic                heads_write;
  logic [BIN_BITS-1:0] heads_address;
  logic [31:0]         heads_data;
  logic [31:0]         heads_write_data;

  assign head_write = stage_valid & ~stage_chained;
  assign heads_hold = sweep | head_write;

  table_arbiter u_head_arbiter (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .hold       (heads_hold),
    .request    (head_read_valid),
    .grant      (head_grant)
  );

  always_comb begin
    engine_bin = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_bin = engine_bin | (head_read_bin[e] & {BIN_BITS{head_grant[e]}});
    end
  end

  assign heads_enable = heads_hold | (|head_read_valid);
  assign heads_write = heads_hold;

  always_comb begin
    if (sweep) begin
      heads_address = sweep_address;
    end else if (head_write) begin
      heads_address = stage_bin;
    end else begin
      heads_address = engine_bin;
    end
  end

  assign heads_write_data = sweep ? '0 : {1'b1, {(31 - LINK_BITS){1'b0}}, stage_link};

  sram_256x32 u_heads (
    .clk        (clk),
    .enable     (heads_enable),
    .write      (heads_write),
    .address    (heads_address),
    .write_data (heads_write_data),
    .read_data  (heads_data)
  );

  assign head_read_grant = head_grant;
  assign head_read_data = heads_data;

  // Link pool. A step writes the new link and rewrites the old tail, which can fall in the same
  // macro. The new link goes first, and the tail write then waits in its macro's buffer until
  // a cycle with no new link there.
  logic [LINK_MACROS-1:0]               buffer_valid_next;
  logic [LINK_MACROS-1:0][ENGINES-1:0]  link_grant;
  logic [LINK_MACROS-1:0][31:0]         link_data;

  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_link
    logic                      new_here;
    logic                      tail_here;
    logic                      tail_held;
    logic                      own;
    logic [7:0]                own_word;
    logic [LINK_WORD_BITS-1:0] own_data;
    logic [7:0]                buffer_word;
    logic [LINK_WORD_BITS-1:0] buffer_data;
    logic                      buffer_gclk;
    logic [ENGINES-1:0]        request;
    logic [7:0]                engine_word;

    assign new_here = stage_valid & (stage_link[SELECT_BITS-1:0] == m);
    assign tail_here = stage_valid & stage_chained & (stage_tail_link[SELECT_BITS-1:0] == m);
    assign tail_held = tail_here & (new_here | buffer_valid[m]);
    assign buffer_valid_next[m] = (buffer_valid[m] & new_here) | tail_held;
    assign own = new_here | buffer_valid[m] | tail_here;

    always_comb begin
      if (new_here) begin
        own_word = stage_link[LINK_BITS-1:SELECT_BITS];
        own_data = {1'b1, {LINK_BITS{1'b0}}, stage_draw};
      end else if (buffer_valid[m]) begin
        own_word = buffer_word;
        own_data = buffer_data;
      end else begin
        own_word = stage_tail_link[LINK_BITS-1:SELECT_BITS];
        own_data = {1'b0, stage_link, stage_tail_draw};
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        buffer_valid[m] <= 1'b0;
      end else begin
        buffer_valid[m] <= buffer_valid_next[m];
      end
    end

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (tail_held),
      .test_enable (scan_en),
      .gated_clk   (buffer_gclk)
    );

    always_ff @(posedge buffer_gclk) begin
      buffer_word <= stage_tail_link[LINK_BITS-1:SELECT_BITS];
      buffer_data <= {1'b0, stage_link, stage_tail_draw};
    end

    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign request[e] = link_read_valid[e] & (link_read_link[e][SELECT_BITS-1:0] == m);
    end

    table_arbiter u_arbiter (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .hold       (own),
      .request    (request),
      .grant      (link_grant[m])
    );

    always_comb begin
      engine_word = '0;
      for (int e = 0; e < ENGINES; e++) begin
        engine_word = engine_word | (link_read_link[e][LINK_BITS-1:SELECT_BITS] & {8{link_grant[m][e]}});
      end
    end

    sram_256x32 u_sram (
      .clk        (clk),
      .enable     (own | (|request)),
      .write      (own),
      .address    (own ? own_word : engine_word),
      .write_data ({{(32 - LINK_WORD_BITS){1'b0}}, own_data}),
      .read_data  (link_data[m])
    );
  end

  // Stop the walk for a cycle when the next new link's macro would still hold a buffered write,
  // so that a buffer never has to take a second write.
  assign stall = buffer_valid_next[link[SELECT_BITS-1:0]];

  always_comb begin
    link_read_grant = '0;
    for (int m = 0; m < LINK_MACROS; m++) begin
      link_read_grant = link_read_grant | link_grant[m];
    end
  end

  // Return each engine its macro's word
  logic [ENGINES-1:0][SELECT_BITS-1:0] link_select;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      link_select[e] <= link_read_link[e][SELECT_BITS-1:0];
    end
  end

  // Only the link word is returned, because the bits above it are always written as zero.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      link_read_data[e] = {{(32 - LINK_WORD_BITS){1'b0}}, link_data[link_select[e]][LINK_WORD_BITS-1:0]};
    end
  end

  // Write the reference vector as the draw is taken
  logic [DRAW_BITS-1:0]            engine_draw;
  logic                            reference_enable;
  logic [DRAW_BITS-1:0]            reference_address;
  logic [REFERENCE_MACROS*128-1:0] reference_write_data;
  // The upper half of the last macro is written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REFERENCE_MACROS*128-1:0] reference_data;
  /* verilator lint_on UNUSEDSIGNAL */

  table_arbiter u_reference_arbiter (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .hold       (accept),
    .request    (ref_read_valid),
    .grant      (ref_read_grant)
  );

  always_comb begin
    engine_draw = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_draw = engine_draw | (ref_read_draw[e] & {DRAW_BITS{ref_read_grant[e]}});
    end
  end

  assign reference_enable = accept | (|ref_read_valid);
  assign reference_address = accept ? bin_draw : engine_draw;
  assign reference_write_data = {{(REFERENCE_MACROS * 128 - REFVEC_BITS){1'b0}}, bin_refvec};

  for (genvar i = 0; i < REFERENCE_MACROS; i++) begin : g_reference
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (reference_enable),
      .write      (accept),
      .address    (reference_address),
      .write_data (reference_write_data[i*128 +: 128]),
      .read_data  (reference_data[i*128 +: 128])
    );
  end

  assign ref_read_data = reference_data[REFVEC_BITS-1:0];

endmodule
