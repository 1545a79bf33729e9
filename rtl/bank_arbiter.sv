// Round-robin bank arbiter

module bank_arbiter
  import srr_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               hold,
  input  logic [ENGINES-1:0] again,
  input  logic [ENGINES-1:0] request,
  output logic [ENGINES-1:0] grant
);

  // One-hot pointer to the engine served first
  logic [ENGINES-1:0] first;

  // Grant an engine that no earlier requester precedes, counting from the pointer. The order
  // comes from the registered pointer alone, so a request passes three gate levels to its grant.
  for (genvar j = 0; j < ENGINES; j++) begin : g_grant
    logic [ENGINES-1:0] ahead;

    for (genvar k = 0; k < ENGINES; k++) begin : g_other
      logic [ENGINES-1:0] starts;

      for (genvar p = 0; p < ENGINES; p++) begin : g_start
        assign starts[p] = ((k - p + ENGINES) % ENGINES) < ((j - p + ENGINES) % ENGINES);
      end

      assign ahead[k] = |(first & starts);
    end

    // The owner's own access takes the table
    assign grant[j] = ~hold & request[j] & ~|(request & ahead);
  end

  // Move the pointer past each grant, but keep it for an engine whose other fetch waits on this
  // bank too, so that the other fetch goes next. It is kept once at most, so an engine takes at
  // most two grants in a row.
  logic [ENGINES-1:0] stay;
  logic               stayed;
  logic               pointer_enable;
  logic               pointer_gclk;

  assign stay = again & {ENGINES{~stayed}};
  assign pointer_enable = (|(grant & ~stay)) | ~core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stayed <= 1'b0;
    end else if (|grant) begin
      stayed <= |(grant & stay);
    end
  end

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_gclk)
  );

  always_ff @(posedge pointer_gclk) begin
    if (!core_rst_n) begin
      first <= ENGINES'(1);
    end else begin
      first <= {grant[ENGINES-2:0], grant[ENGINES-1]};
    end
  end

endmodule
