// Cosine and sine of a phase in turns, from a quarter-wave table with linear interpolation.
module psrx_sincos (
  input  logic clk,
  input  logic in_valid,
  input  logic [15:0] phase,
  output logic out_valid,
  output logic [15:0] cos,
  output logic [15:0] sin
);

  // QUADRANT FOLDING
  // Within a quadrant, a = sin(u) and b = sin(quarter - u). The second is read at
  // the mirrored index with fraction 128 - f, so the table needs no entry for a
  // full quarter turn.
  logic [1:0] quadrant;
  logic [6:0] index;
  logic [6:0] fraction;
  logic [7:0] fraction_mirror;

  assign quadrant = phase[15:14];
  assign index = phase[13:7];
  assign fraction = phase[6:0];
  assign fraction_mirror = 8'd128 - {1'b0, fraction};

  logic [6:0] sin_index;
  logic [6:0] cos_index;

  assign sin_index = quadrant[0] ? ~index : index;
  assign cos_index = quadrant[0] ? index : ~index;

  // STAGE 1: TABLE
  logic [13:0] sin_value;
  logic [7:0] sin_slope;
  logic [13:0] cos_value;
  logic [7:0] cos_slope;

  psrx_sincos_rom u_sin_rom (
    .index(sin_index),
    .value(sin_value),
    .slope(sin_slope)
  );

  psrx_sincos_rom u_cos_rom (
    .index(cos_index),
    .value(cos_value),
    .slope(cos_slope)
  );

  logic valid_1;
  logic [13:0] sin_value_1;
  logic [7:0] sin_slope_1;
  logic [7:0] sin_fraction_1;
  logic sin_negate_1;
  logic [13:0] cos_value_1;
  logic [7:0] cos_slope_1;
  logic [7:0] cos_fraction_1;
  logic cos_negate_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    sin_value_1 <= sin_value;
    sin_slope_1 <= sin_slope;
    sin_fraction_1 <= quadrant[0] ? fraction_mirror : {1'b0, fraction};
    sin_negate_1 <= quadrant[1];
    cos_value_1 <= cos_value;
    cos_slope_1 <= cos_slope;
    cos_fraction_1 <= quadrant[0] ? {1'b0, fraction} : fraction_mirror;
    cos_negate_1 <= quadrant[0] ^ quadrant[1];
  end

  // STAGE 2: PARTIAL PRODUCTS
  // A negative result is formed as the complement of (y - 1), so the rounding
  // constant is -64 instead of +64 and no carry-propagating negation follows.
  logic [11:0] sin_product_low;
  logic [11:0] sin_product_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] sin_low;
  logic [11:0] cos_product_low;
  logic [11:0] cos_product_high;
  logic signed [22:0] cos_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sin_product_low = {8'd0, sin_fraction_1[3:0]} * {4'd0, sin_slope_1};
  assign sin_product_high = {8'd0, sin_fraction_1[7:4]} * {4'd0, sin_slope_1};
  assign sin_low = $signed({2'b00, sin_value_1, 7'd0}) + $signed({11'd0, sin_product_low})
                   + (sin_negate_1 ? -23'sd64 : 23'sd64);
  assign cos_product_low = {8'd0, cos_fraction_1[3:0]} * {4'd0, cos_slope_1};
  assign cos_product_high = {8'd0, cos_fraction_1[7:4]} * {4'd0, cos_slope_1};
  assign cos_low = $signed({2'b00, cos_value_1, 7'd0}) + $signed({11'd0, cos_product_low})
                   + (cos_negate_1 ? -23'sd64 : 23'sd64);

  // The four lowest bits of the low part carry nothing into the result.
  logic valid_2;
  logic signed [18:0] sin_low_2;
  logic [11:0] sin_high_2;
  logic sin_negate_2;
  logic signed [18:0] cos_low_2;
  logic [11:0] cos_high_2;
  logic cos_negate_2;

  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    sin_low_2 <= sin_low[22:4];
    sin_high_2 <= sin_product_high;
    sin_negate_2 <= sin_negate_1;
    cos_low_2 <= cos_low[22:4];
    cos_high_2 <= cos_product_high;
    cos_negate_2 <= cos_negate_1;
  end

  // STAGE 3: SUM AND SIGN
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] sin_sum;
  logic signed [18:0] cos_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sin_sum = sin_low_2 + $signed({7'd0, sin_high_2});
  assign cos_sum = cos_low_2 + $signed({7'd0, cos_high_2});

  always_ff @(posedge clk) begin
    out_valid <= valid_2;
    sin <= sin_sum[18:3] ^ {16{sin_negate_2}};
    cos <= cos_sum[18:3] ^ {16{cos_negate_2}};
  end

endmodule
