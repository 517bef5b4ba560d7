// Complex product of a sample and a Q14 twiddle, six register stages, rounded and saturated.
module psrx_idft_cmult (
  input  logic clk,
  input  logic [31:0] a,               // Q in [31:16], I in [15:0]
  input  logic [15:0] cos_w,
  input  logic [15:0] sin_w,
  output logic [31:0] p
);

  // INPUT REGISTERS
  logic signed [15:0] a_i, a_q, w_c, w_s;
  always_ff @(posedge clk) begin
    a_i <= a[15:0];
    a_q <= a[31:16];
    w_c <= cos_w;
    w_s <= sin_w;
  end

  // PARTIAL PRODUCTS
  // Each twiddle is split into a signed upper byte and an unsigned lower byte to halve the multiplier depth.
  logic signed [23:0] ic_hi, qs_hi, is_hi, qc_hi;
  logic signed [24:0] ic_lo, qs_lo, is_lo, qc_lo;
  logic signed [8:0] c_lo, s_lo;
  assign c_lo = {1'b0, w_c[7:0]};
  assign s_lo = {1'b0, w_s[7:0]};

  always_ff @(posedge clk) begin
    ic_hi <= a_i * $signed(w_c[15:8]);
    qs_hi <= a_q * $signed(w_s[15:8]);
    is_hi <= a_i * $signed(w_s[15:8]);
    qc_hi <= a_q * $signed(w_c[15:8]);
    ic_lo <= a_i * c_lo;
    qs_lo <= a_q * s_lo;
    is_lo <= a_i * s_lo;
    qc_lo <= a_q * c_lo;
  end

  // PART SUMS
  logic signed [24:0] re_hi, im_hi;
  logic signed [25:0] re_lo, im_lo;
  always_ff @(posedge clk) begin
    re_hi <= 25'(ic_hi) - 25'(qs_hi);
    im_hi <= 25'(is_hi) + 25'(qc_hi);
    re_lo <= 26'(ic_lo) - 26'(qs_lo);
    im_lo <= 26'(is_lo) + 26'(qc_lo);
  end

  // FULL SUMS
  logic signed [33:0] re_full, im_full;
  always_ff @(posedge clk) begin
    re_full <= (34'(re_hi) <<< 8) + 34'(re_lo);
    im_full <= (34'(im_hi) <<< 8) + 34'(im_lo);
  end

  // ROUNDING
  logic signed [19:0] re_round, im_round;
  always_ff @(posedge clk) begin
    re_round <= 20'((re_full + 34'sd8192) >>> 14);
    im_round <= 20'((im_full + 34'sd8192) >>> 14);
  end

  // SATURATION
  function automatic logic [15:0] clip(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    p <= {clip(im_round), clip(re_round)};
  end

endmodule
