// Two-flop synchronizer for level signals and Gray-coded buses.
module psrx_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;   // may go metastable

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
