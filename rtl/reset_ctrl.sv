// Core reset control

module reset_ctrl
  import srr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic ports_open
);

  logic [RESET_STAGES-1:0] stages;

  // Delay the reset pin
  always_ff @(posedge clk) begin
    stages <= {stages[RESET_STAGES-2:0], rst_n};
  end

  assign core_rst_n = stages[RESET_STAGES-1];

  // Open the ports once every stage is out of reset
  always_ff @(posedge clk) begin
    ports_open <= rst_n & (&stages);
  end

endmodule
