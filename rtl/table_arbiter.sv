// Round-robin table arbiter

module table_arbiter
  import srr_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               hold,
  input  logic [ENGINES-1:0] request,
  output logic [ENGINES-1:0] grant
);

  logic [ENGINES-1:1] after_last;
  logic [ENGINES-1:0] masked;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] pick;

  // Prefer engines after the last grant
  assign masked = request & {after_last, 1'b0};
  assign candidates = (|masked) ? masked : request;
  assign pick = candidates & (~candidates + 1'b1);

  // The owner's own access takes the table
  assign grant = hold ? '0 : pick;

  // Move the pointer past each grant
  logic pointer_enable;
  logic pointer_gclk;

  assign pointer_enable = (|grant) | ~core_rst_n;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_gclk)
  );

  always_ff @(posedge pointer_gclk) begin
    if (!core_rst_n) begin
      after_last <= '0;
    end else begin
      after_last <= ~(ENGINES - 1)'((grant | (grant - 1'b1)) >> 1);
    end
  end

endmodule
