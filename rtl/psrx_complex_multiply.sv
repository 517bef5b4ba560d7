// Product of a and the conjugate of b in two stages, with a rounded right shift.
module psrx_complex_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int SHIFT = 0,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a_real,
  input  logic signed [A_WIDTH-1:0] a_imag,
  input  logic signed [B_WIDTH-1:0] b_real,
  input  logic signed [B_WIDTH-1:0] b_imag,
  output logic signed [OUT_WIDTH-1:0] out_real,
  output logic signed [OUT_WIDTH-1:0] out_imag
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

  // STAGE 1: PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] real_real;
  logic signed [PRODUCT_WIDTH-1:0] imag_imag;
  logic signed [PRODUCT_WIDTH-1:0] imag_real;
  logic signed [PRODUCT_WIDTH-1:0] real_imag;

  always_ff @(posedge clk) begin
    real_real <= a_real * b_real;
    imag_imag <= a_imag * b_imag;
    imag_real <= a_imag * b_real;
    real_imag <= a_real * b_imag;
  end

  // STAGE 2: SUMS
  logic signed [SUM_WIDTH-1:0] sum_real;
  logic signed [SUM_WIDTH-1:0] sum_imag;
  logic signed [SUM_WIDTH-1:0] rounding;

  assign rounding = (SHIFT > 0) ? SUM_WIDTH'(1) <<< (SHIFT > 0 ? SHIFT - 1 : 0) : '0;
  assign sum_real = SUM_WIDTH'(real_real) + SUM_WIDTH'(imag_imag) + rounding;
  assign sum_imag = SUM_WIDTH'(imag_real) - SUM_WIDTH'(real_imag) + rounding;

  /* verilator lint_off WIDTHTRUNC */
  always_ff @(posedge clk) begin
    out_real <= OUT_WIDTH'(sum_real >>> SHIFT);
    out_imag <= OUT_WIDTH'(sum_imag >>> SHIFT);
  end
  /* verilator lint_on WIDTHTRUNC */

endmodule
