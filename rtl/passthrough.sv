// L2 read-return pass-through

module passthrough
  import srr_pkg::*;
(
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,
  input  logic                    scan_en,
  input  logic [L2_DATA_BITS-1:0] l2_in_data,
  input  logic [L2_TAG_BITS-1:0]  l2_in_tag,
  input  logic                    l2_in_valid,
  output logic [L2_DATA_BITS-1:0] l2_out_data,
  output logic [L2_TAG_BITS-1:0]  l2_out_tag,
  output logic                    l2_out_valid
);

  logic                    stage1_clk;
  logic                    stage1_valid;
  logic [L2_DATA_BITS-1:0] stage1_data;
  logic [L2_TAG_BITS-1:0]  stage1_tag;
  logic                    stage2_clk;
  logic                    stage2_load;
  logic                    stage2_valid;
  logic [L2_DATA_BITS-1:0] stage2_data;
  logic [L2_TAG_BITS-1:0]  stage2_tag;

  // Stage 1, south band
  // The reset pin gates the valid flops directly, so a beat in the first
  // cycle after fabric_rst_n rises is passed.
  always_ff @(posedge fabric_clk) begin
    stage1_valid <= fabric_rst_n & l2_in_valid;
  end

  clock_gate u_stage1_gate (
    .clk         (fabric_clk),
    .enable      (l2_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= l2_in_data;
    stage1_tag  <= l2_in_tag;
  end

  // Stage 2, north band
  // The data loads only with a beat that is passed, so the output holds its
  // last passed value when the reset drops a beat held in stage 1.
  assign stage2_load = fabric_rst_n & stage1_valid;

  always_ff @(posedge fabric_clk) begin
    stage2_valid <= stage2_load;
  end

  clock_gate u_stage2_gate (
    .clk         (fabric_clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
    stage2_tag  <= stage1_tag;
  end

  assign l2_out_valid = stage2_valid;
  assign l2_out_data  = stage2_data;
  assign l2_out_tag   = stage2_tag;

endmodule
