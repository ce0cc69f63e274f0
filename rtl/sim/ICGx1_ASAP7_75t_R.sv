// Behavioural model of the kit's clock-gate cell, for simulation only.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
