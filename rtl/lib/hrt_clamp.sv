// Output clamp of the switched domain, one kit AND cell per bit.
module hrt_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             clamp_n,    // low forces every output to 0
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .Y (data_out[bit_index]),
      .A (data_in[bit_index]),
      .B (clamp_n)
    );
  end

endmodule
