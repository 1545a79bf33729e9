// Directed run of the capture mutant miter

module capture_scenario
  import srr_pkg::*;
(
  input logic clk
);

  localparam int WORDS = 20;

  // Configuration 0 with a grid of one bin, then a pass on it: a write of
  // block 1 with every word enabled, a draw of bin 0 that looks up every
  // block, and a second write of block 1 into its other slot
  localparam logic [WORD_BITS-1:0] WORD_LIST [WORDS] = '{
    128'h01, 128'h00, 128'h0101, 128'h00, 128'h00,
    128'h02, 128'h05, 128'h00,
    128'h03, 128'h01, 128'hff,
    {32'h4444_4444, 32'h3333_3333, 32'h2222_2222, 32'h1111_1111},
    {32'hd0d0_d0d0, 32'hc0c0_c0c0, 32'hb0b0_b0b0, 32'ha0a0_a0a0},
    128'h04, 128'h00,
    128'h03, 128'h01, 128'hff, 128'h66, 128'h77
  };

  // Reset in the first cycle, then send the words in order
  logic                 started = 1'b0;
  logic [4:0]           sent = 5'd0;
  logic                 tvalid;
  logic [WORD_BITS-1:0] tdata;
  logic                 tlast;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (tvalid && u_miter.u_original.s_axis_tready) begin
      sent <= sent + 5'd1;
    end
  end

  assign tvalid = started && sent < 5'(WORDS);
  assign tdata = tvalid ? WORD_LIST[sent] : '0;
  assign tlast = tvalid && (sent == 5'd4 || sent == 5'(WORDS - 1));

  // Report a difference of lookup_data outside a lookup
  logic [15:0] edges = 16'd0;

  always_ff @(posedge clk) begin
    edges <= edges + 16'd1;
    if (!u_miter.u_original.lookup_valid && u_miter.u_original.lookup_data != u_miter.u_mutant.lookup_data) begin
      $display("lookup_data differs without lookup_valid at edge %0d", edges);
    end
  end

  capture_miter #(
    .INVARIANTS (1'b0)
  ) u_miter (
    .clk           (clk),
    .rst_n         (started),
    .core_rst_n    (started),
    .ports_open    (1'b1),
    .s_axis_tdata  (tdata),
    .s_axis_tvalid (tvalid),
    .s_axis_tlast  (tlast),
    .replay_idle   (1'b1),
    .status_idle   (1'b1),
    .draw_ready    (1'b1),
    .draw_done     (1'b0),
    .draw_dropped  (1'b0),
    .drain_idle    (1'b1)
  );

endmodule
