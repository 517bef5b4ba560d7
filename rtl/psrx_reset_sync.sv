// Brings an asynchronous active-low reset into one clock domain as a synchronous active-high reset.
module psrx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic reset_n_sync;

  // No scan flop has an asynchronous reset, so assertion is synchronous too.
  psrx_sync u_sync (
    .clk(clk),
    .d(reset_n),
    .q(reset_n_sync)
  );

  assign rst = ~reset_n_sync;

endmodule
