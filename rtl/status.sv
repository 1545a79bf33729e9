// Pass status and replay gate

module status
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    ports_open,
  input  logic                    scan_en,

  // Pass figures
  input  logic                    pass_end,
  input  logic [31:0]             pass_id,
  input  logic [2:0]              pass_result,
  input  logic [2:0]              pass_overflow,
  input  logic [8:0]              pass_draws,
  input  logic [11:0]             pass_links,
  input  logic [10:0]             pass_versions,
  input  logic [15:0]             pass_hits,
  input  logic [VERSION_BITS-1:0] versions_free,

  // Replay control
  input  logic                    replay_close,
  input  logic [ENGINES-1:0]      engines_idle,
  output logic                    replay_open,
  output logic                    replay_idle,
  output logic                    status_idle,

  // Status stream
  output logic [WORD_BITS-1:0]    m_status_tdata,
  output logic                    m_status_tvalid,
  input  logic                    m_status_tready,
  output logic                    m_status_tlast
);

  localparam int FIELD_BITS = 32;
  localparam logic [3:0] LAST_STATUS_WORD = 4'd7;
  localparam logic [3:0] LAST_WORD = 4'd10;

  logic                    latch_clk;
  logic [31:0]             figure_id;
  logic [2:0]              figure_result;
  logic [2:0]              figure_overflow;
  logic [8:0]              figure_draws;
  logic [11:0]             figure_links;
  logic [10:0]             figure_versions;
  logic [15:0]             figure_hits;
  logic [VERSION_BITS-1:0] figure_free;
  logic                    busy;
  logic                    load;
  logic                    output_clk;
  logic [3:0]              word_index;
  logic [FIELD_BITS-1:0]   word;
  logic [FIELD_BITS-1:0]   output_data;
  logic                    output_final;
  logic                    transfer;
  logic                    closed_before;

  // Latch the figures at the end of the pass
  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (pass_end),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    figure_id <= pass_id;
    figure_result <= pass_result;
    figure_overflow <= pass_overflow;
    figure_draws <= pass_draws;
    figure_links <= pass_links;
    figure_versions <= pass_versions;
    figure_hits <= pass_hits;
    figure_free <= versions_free;
  end

  // Status record words 0 to 7, completion response words 8 to 10
  always_comb begin
    case (word_index)
      4'd0: word = FIELD_BITS'(KIND_STATUS);
      4'd1: word = figure_id;
      4'd2: word = FIELD_BITS'(figure_draws);
      4'd3: word = FIELD_BITS'(figure_links);
      4'd4: word = FIELD_BITS'(figure_versions);
      4'd5: word = FIELD_BITS'(figure_hits);
      4'd6: word = FIELD_BITS'(figure_free);
      4'd7: word = FIELD_BITS'(figure_overflow);
      4'd8: word = FIELD_BITS'(KIND_COMPLETE);
      4'd9: word = figure_id;
      default: word = FIELD_BITS'(figure_result);
    endcase
  end

  // Load the next word when the output register is empty or being taken.
  // The ready input reaches only this enable and the valid flop.
  assign transfer = m_status_tvalid & m_status_tready;
  assign load = busy & (!m_status_tvalid | m_status_tready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (pass_end) begin
      busy <= 1'b1;
    end else if (load & word_index == LAST_WORD) begin
      busy <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= word;
    if (!core_rst_n | word_index == LAST_WORD) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      m_status_tlast <= 1'b0;
      output_final <= 1'b0;
    end else if (load) begin
      m_status_tlast <= (word_index == LAST_STATUS_WORD) | (word_index == LAST_WORD);
      output_final <= word_index == LAST_WORD;
    end
  end

  // Close the port in the cycle the reset pin is sampled low
  always_ff @(posedge clk) begin
    m_status_tvalid <= rst_n & ports_open & (load | (m_status_tvalid & !m_status_tready));
  end

  assign m_status_tdata = {{(WORD_BITS-FIELD_BITS){1'b0}}, output_data};
  assign status_idle = !busy & !m_status_tvalid;

  // Open replay after the completion response, close it for the next header
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_open <= 1'b0;
    end else begin
      replay_open <= (replay_open | (transfer & output_final)) & !replay_close;
    end
  end

  always_ff @(posedge clk) begin
    closed_before <= !replay_open;
  end

  assign replay_idle = closed_before & !replay_open & (&engines_idle);

endmodule
