// Pipelined modular product (a b) mod M for a, b < M by Barrett reduction, nine stages.
module psrx_dematcher_modmul (
  input  logic clk,
  input  logic enable,
  input  logic [10:0] modulus,           // M, from 10 to 1536
  input  logic [3:0] modulus_bits,       // n, with 2^(n-1) <= M < 2^n
  input  logic [12:0] reciprocal,        // floor(4^n / M)
  input  logic [10:0] a,
  input  logic [10:0] b,
  output logic [10:0] product
);

  logic [21:0] x2;
  logic [12:0] x_low [3:7];
  logic [16:0] low_1;
  logic [15:0] high_1;
  logic [11:0] q1;
  logic [18:0] low_4;
  logic [17:0] high_4;
  logic [24:0] q2;
  logic [11:0] q3;
  logic [12:0] low_7;
  logic [6:0] high_7;
  logic [12:0] r8;
  logic [10:0] r9;
  logic [12:0] double_modulus;

  assign double_modulus = {1'b0, modulus, 1'b0};

  always_ff @(posedge clk) begin
    if (enable) begin
      // product a b
      low_1 <= a * b[5:0];
      high_1 <= a * b[10:6];
      x2 <= {5'd0, low_1} + {high_1, 6'd0};

      // quotient estimate
      q1 <= 12'(x2 >> (modulus_bits - 4'd1));
      x_low[3] <= x2[12:0];
      low_4 <= q1 * reciprocal[6:0];
      high_4 <= q1 * reciprocal[12:7];
      x_low[4] <= x_low[3];
      q2 <= {6'd0, low_4} + {high_4, 7'd0};
      x_low[5] <= x_low[4];
      q3 <= 12'(q2 >> (modulus_bits + 4'd1));
      x_low[6] <= x_low[5];

      // remainder, below 3 M
      low_7 <= q3 * modulus[5:0];
      high_7 <= 7'(q3 * modulus[10:6]);
      x_low[7] <= x_low[6];
      r8 <= x_low[7] - low_7 - {high_7, 6'd0};
      if (r8 >= double_modulus) begin
        r9 <= 11'(r8 - double_modulus);
      end else if (r8 >= {2'b00, modulus}) begin
        r9 <= 11'(r8 - {2'b00, modulus});
      end else begin
        r9 <= 11'(r8);
      end
    end
  end

  assign product = r9;

endmodule
