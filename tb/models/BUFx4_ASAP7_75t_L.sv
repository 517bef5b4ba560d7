// Simulation model of the kit's clock buffer for the project's own runs.
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
