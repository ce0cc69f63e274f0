// Behavioural model of the kit's two-input AND cell, for simulation only.
module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
