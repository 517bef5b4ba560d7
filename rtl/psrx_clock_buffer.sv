// Kit buffer on a clock net, so that the net has a fixed cell output to name in constraints.
module psrx_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_buffer (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
