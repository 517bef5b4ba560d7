// Complex product of a sample and a Q8 twiddle, rounded and saturated to 16 bits, two register stages.
module psrx_idft_cmult (
  input  logic clk,
  input  logic [1:0][15:0] a,          // I in [0], Q in [1]
  input  logic signed [9:0] cos_w,     // Q8
  input  logic signed [9:0] sin_w,
  input  logic sum_load,
  input  logic p_load,
  output logic [31:0] p                // Q in [31:16], I in [15:0]
);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  assign a_i = a[0];
  assign a_q = a[1];

  // PRODUCTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] sum_i;           // 16 x 10 bits and a sign
  logic signed [27:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_i <= 28'(a_i * cos_w) - 28'(a_q * sin_w) + 28'sd128;
      sum_q <= 28'(a_i * sin_w) + 28'(a_q * cos_w) + 28'sd128;
    end
  end

  // SATURATION
  function automatic logic [15:0] clip(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (p_load) begin
      p <= {clip(sum_q[26:8]), clip(sum_i[26:8])};
    end
  end

endmodule
