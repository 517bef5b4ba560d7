// Radix 2, 3, 4 and 5 inverse DFT butterfly for one lane, six register stages, output halved.
module psrx_idft_butterfly (
  input  logic clk,
  input  logic [2:0] radix,
  input  logic [4:0][31:0] x,          // Q in [31:16], I in [15:0]
  output logic [4:0][31:0] y
);

  // Q14 constants of the radix-5 and radix-3 factorizations
  localparam logic signed [15:0] C_Q5 = 16'sd9159;    // (cos 72 - cos 144) / 2
  localparam logic signed [15:0] C_M5 = 16'sd9630;    // sin 144
  localparam logic signed [15:0] C_E1 = 16'sd25212;   // sin 72 + sin 144
  localparam logic signed [15:0] C_E2 = -16'sd5952;   // sin 144 - sin 72
  localparam logic signed [15:0] C_M3 = -16'sd14189;  // -sin 120

  logic [2:0] radix_1;
  logic [2:0] radix_2;
  logic [2:0] radix_3;
  logic [2:0] radix_4;
  logic [2:0] radix_5;

  always_ff @(posedge clk) begin
    radix_1 <= radix;
    radix_2 <= radix_1;
    radix_3 <= radix_2;
    radix_4 <= radix_3;
    radix_5 <= radix_4;
  end

  // Component c is 0 for I and 1 for Q.
  for (genvar c = 0; c < 2; c++) begin : g_part

    logic signed [15:0] x0, x1, x2, x3, x4;
    assign x0 = x[0][16*c +: 16];
    assign x1 = x[1][16*c +: 16];
    assign x2 = x[2][16*c +: 16];
    assign x3 = x[3][16*c +: 16];
    assign x4 = x[4][16*c +: 16];

    // INPUT REGISTER
    logic signed [15:0] xr0, xr1, xr2, xr3, xr4;
    always_ff @(posedge clk) begin
      xr0 <= x0;
      xr1 <= x1;
      xr2 <= x2;
      xr3 <= x3;
      xr4 <= x4;
    end

    // FIRST SUMS
    logic signed [16:0] t0, t1, t2, t3, t4;
    always_ff @(posedge clk) begin
      case (radix_1)
        3'd5: begin
          t0 <= 17'(xr0);
          t1 <= 17'(xr1) + 17'(xr4);
          t2 <= 17'(xr2) + 17'(xr3);
          t3 <= 17'(xr1) - 17'(xr4);
          t4 <= 17'(xr2) - 17'(xr3);
        end
        3'd3: begin
          t0 <= 17'(xr0);
          t1 <= 17'(xr1) + 17'(xr2);
          t2 <= '0;
          t3 <= 17'(xr1) - 17'(xr2);
          t4 <= '0;
        end
        3'd4: begin
          t0 <= 17'(xr0) + 17'(xr2);
          t1 <= 17'(xr1) + 17'(xr3);
          t2 <= 17'(xr0) - 17'(xr2);
          t3 <= 17'(xr1) - 17'(xr3);
          t4 <= '0;
        end
        default: begin
          t0 <= 17'(xr0) + 17'(xr1);
          t1 <= '0;
          t2 <= 17'(xr0) - 17'(xr1);
          t3 <= '0;
          t4 <= '0;
        end
      endcase
    end

    // SECOND SUMS
    logic signed [17:0] u0, u1, u2, u3, u4, u5;
    always_ff @(posedge clk) begin
      if (radix_2 == 3'd5 || radix_2 == 3'd3) begin
        u0 <= 18'(t0);
        u1 <= 18'(t1) + 18'(t2);
        u2 <= 18'(t1) - 18'(t2);
        u3 <= 18'(t3) - 18'(t4);
        u4 <= 18'(t3);
        u5 <= 18'(t4);
      end else begin
        u0 <= 18'(t0) + 18'(t1);
        u1 <= 18'(t0) - 18'(t1);
        u2 <= 18'(t2);
        u3 <= 18'(t3);
        u4 <= '0;
        u5 <= '0;
      end
    end

    // CONSTANT PRODUCTS
    // From here on values carry two fraction bits.
    logic signed [21:0] v0, v1, v2, v3, v4, v5;
    logic signed [15:0] c_m;
    assign c_m = (radix_3 == 3'd3) ? C_M3 : C_M5;

    logic signed [33:0] p_q, p_m, p_e1, p_e2;
    assign p_q = u2 * C_Q5;
    assign p_m = u3 * c_m;
    assign p_e1 = u4 * C_E1;
    assign p_e2 = u5 * C_E2;

    always_ff @(posedge clk) begin
      case (radix_3)
        3'd5: begin
          v0 <= (22'(u0) + 22'(u1)) <<< 2;
          v1 <= (22'(u0) <<< 2) - 22'(u1);
          v2 <= 22'(p_q >>> 12);
          v3 <= 22'(p_m >>> 12);
          v4 <= 22'(p_e1 >>> 12);
          v5 <= 22'(p_e2 >>> 12);
        end
        3'd3: begin
          v0 <= (22'(u0) + 22'(u1)) <<< 2;
          v1 <= (22'(u0) <<< 2) - (22'(u1) <<< 1);
          v2 <= '0;
          v3 <= 22'(p_m >>> 12);
          v4 <= '0;
          v5 <= '0;
        end
        default: begin
          v0 <= 22'(u0) <<< 2;
          v1 <= 22'(u2) <<< 2;
          v2 <= '0;
          v3 <= -(22'(u3) <<< 2);
          v4 <= '0;
          v5 <= 22'(u1) <<< 2;
        end
      endcase
    end

    // PAIR TERMS
    logic signed [21:0] w0, a1, a2, b1, b2, w5;
    always_ff @(posedge clk) begin
      w0 <= v0;
      a1 <= v1 + v2;
      a2 <= v1 - v2;
      b1 <= v4 - v3;
      b2 <= v3 + v5;
      w5 <= v5;
    end

  end

  // OUTPUTS
  // y = A + jB takes I = A_i - B_q and Q = A_q + B_i, then halves with rounding.
  function automatic logic [15:0] halve(input logic signed [22:0] value);
    logic signed [22:0] rounded;
    rounded = (value + 23'sd4) >>> 3;
    if (rounded > 23'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -23'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [22:0] plus1_i, plus1_q, minus1_i, minus1_q;
  logic signed [22:0] plus2_i, plus2_q, minus2_i, minus2_q;
  assign plus1_i = 23'(g_part[0].a1) - 23'(g_part[1].b1);
  assign plus1_q = 23'(g_part[1].a1) + 23'(g_part[0].b1);
  assign minus1_i = 23'(g_part[0].a1) + 23'(g_part[1].b1);
  assign minus1_q = 23'(g_part[1].a1) - 23'(g_part[0].b1);
  assign plus2_i = 23'(g_part[0].a2) - 23'(g_part[1].b2);
  assign plus2_q = 23'(g_part[1].a2) + 23'(g_part[0].b2);
  assign minus2_i = 23'(g_part[0].a2) + 23'(g_part[1].b2);
  assign minus2_q = 23'(g_part[1].a2) - 23'(g_part[0].b2);

  always_ff @(posedge clk) begin
    y[0] <= {halve(23'(g_part[1].w0)), halve(23'(g_part[0].w0))};
    y[1] <= {halve(plus1_q), halve(plus1_i)};
    y[4] <= {halve(minus1_q), halve(minus1_i)};
    case (radix_5)
      3'd3: begin
        y[2] <= {halve(minus1_q), halve(minus1_i)};
        y[3] <= {halve(minus2_q), halve(minus2_i)};
      end
      3'd5: begin
        y[2] <= {halve(plus2_q), halve(plus2_i)};
        y[3] <= {halve(minus2_q), halve(minus2_i)};
      end
      default: begin
        y[2] <= {halve(23'(g_part[1].w5)), halve(23'(g_part[0].w5))};
        y[3] <= {halve(minus1_q), halve(minus1_i)};
      end
    endcase
  end

endmodule
