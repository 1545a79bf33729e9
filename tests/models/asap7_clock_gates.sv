// ASAP7 clock gate cells

// Latch the enable while the clock is low and pass the clock while the latch holds 1
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
