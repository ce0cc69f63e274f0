// Clock gate whose enable comes straight from its own register.
module hrt_registered_clock_gate (
  input  logic clk,
  input  logic enable_next,    // enable for the next cycle
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_q;

  // The register shares the gate's clock tap, so the enable has the whole cycle even
  // though the gate's clock pin sits high in the tree.
  always_ff @(posedge clk) begin
    enable_q <= enable_next;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable_q),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
