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
  logic phase;
  logic write_pending;
  logic accept;

  assign bin_ready = ~busy & ~write_pending;
  assign accept = bin_valid & bin_ready;
  assign idle = bin_ready & ~bin_valid;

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

  // Binning steps of two cycles
  logic read_stage;
  logic write_stage;
  logic step;
  logic [3:0] x;
  logic [3:0] y;
  logic row_end;
  logic last_bin;

  assign read_stage = busy & ~phase;
  assign step = busy & phase;
  assign write_stage = write_pending & (phase | ~busy);
  assign row_end = x == x_last;
  assign last_bin = row_end & (y == y_last);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      phase <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      busy <= (accept & x_inside & y_inside) | (busy & ~(step & last_bin));
      phase <= read_stage;
      write_pending <= step | (write_pending & ~write_stage);
    end
  end

  // Walk the bins in ascending order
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

  // A bin's heads word is written back in the write cycle of the next step, while the
  // next bin is read, so the word and its bin are held here for one step.
  logic [31:0]          heads_data;
  logic                 stage_gclk;
  logic [BIN_BITS-1:0]  write_bin;
  logic [LINK_BITS-1:0] write_link;
  logic                 chain_valid;
  logic [LINK_BITS-1:0] chain_head;
  logic [LINK_BITS-1:0] chain_tail;
  logic [DRAW_BITS-1:0] tail_draw;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    write_bin <= {y, x};
    write_link <= link;
    chain_valid <= heads_data[31];
    chain_head <= heads_data[10:0];
    chain_tail <= heads_data[21:11];
    tail_draw <= heads_data[29:22];
  end

  // Heads and tails
  logic [ENGINES-1:0]  head_grant;
  logic                heads_hold;
  logic [BIN_BITS-1:0] engine_bin;
  logic                heads_enable;
  logic                heads_write;
  logic [BIN_BITS-1:0] heads_address;
  logic [31:0]         heads_word;
  logic [31:0]         heads_write_data;

  assign heads_hold = sweep | read_stage | write_stage;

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

  // A new chain starts at the new link
  assign heads_word = {1'b1, 1'b0, draw, write_link, chain_valid ? chain_head : write_link};
  assign heads_enable = heads_hold | (|head_read_valid);
  assign heads_write = sweep | write_stage;

  always_comb begin
    if (sweep) begin
      heads_address = sweep_address;
    end else if (read_stage) begin
      heads_address = {y, x};
    end else if (write_stage) begin
      heads_address = write_bin;
    end else begin
      heads_address = engine_bin;
    end
  end

  assign heads_write_data = sweep ? '0 : heads_word;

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

  // New links are written in read cycles and old tails in write cycles, so the two
  // link writes of a bin never meet in one macro.
  logic                                 tail_stage;
  logic [7:0]                           own_word;
  logic [LINK_WORD_BITS-1:0]            link_word;
  logic [LINK_MACROS-1:0][ENGINES-1:0]  link_grant;
  logic [LINK_MACROS-1:0][31:0]         link_data;

  assign tail_stage = write_stage & chain_valid;
  assign own_word = read_stage ? link[LINK_BITS-1:SELECT_BITS] : chain_tail[LINK_BITS-1:SELECT_BITS];
  // The heads word keeps the tail's draw, so the old tail is rewritten without a read.
  assign link_word = read_stage ? {1'b1, 11'd0, draw} : {1'b0, write_link, tail_draw};

  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_link
    logic [ENGINES-1:0] request;
    logic               own;
    logic [7:0]         engine_word;

    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign request[e] = link_read_valid[e] & (link_read_link[e][SELECT_BITS-1:0] == m);
    end

    assign own = (read_stage & (link[SELECT_BITS-1:0] == m)) | (tail_stage & (chain_tail[SELECT_BITS-1:0] == m));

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
      .write_data ({{(32 - LINK_WORD_BITS){1'b0}}, link_word}),
      .read_data  (link_data[m])
    );
  end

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
