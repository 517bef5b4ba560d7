// Serial radix 2, 3, 4 and 5 butterfly over four interleaved lanes, one sample a cycle, and the readout lane sum.
module psrx_idft_butterfly (
  input  logic clk,
  input  logic transform,              // butterfly phase, else readout lane sum
  input  logic [1:0] code,             // radix 2, 3, 4, 5, two cycles ahead of x
  input  logic [2:0] phase,
  input  logic [31:0] x,               // lane sample, Q in [31:16], I in [15:0]
  input  logic [1:0][31:0] pairs,      // readout row as halved pair sums
  input  logic [1:0] pair_carry,       // completes a complement in pairs[1], Q in [1]
  output logic [1:0][15:0] y           // I in [0], Q in [1], one cycle after x
);

  localparam int W = 18;

  // Q9 constants
  localparam logic [8:0] K_Q5 = 9'd286;      // (cos 72 - cos 144) / 2
  localparam logic [8:0] K_S72 = 9'd487;     // sin 72
  localparam logic [8:0] K_S144 = 9'd301;    // sin 144
  localparam logic [8:0] K_S120 = 9'd443;    // sin 120

  // SLOTS
  // Each slot holds one value per lane in a four-stage ring, read at stage 3.
  // Adders write stage 0; the constant multiplier writes stage 2, two cycles
  // after it read the head, so a lane always sees its own value. Stages 1
  // and 3 hold the value inverted, so that each copy takes the flop's
  // inverted output and needs no inverter.
  localparam int SA = 0;
  localparam int SC = 1;
  localparam int SM = 2;
  localparam int SQ = 3;
  localparam int SB1 = 4;
  localparam int SB2 = 5;

  logic [5:0][3:0][1:0][W-1:0] slot;
  logic [5:0][1:0][W-1:0] head;
  logic [5:0][1:0][W-1:0] head_next;

  for (genvar k = 0; k < 6; k++) begin : g_head
    assign head[k] = ~slot[k][3];
  end

  // CONTROL
  // Decoded a cycle ahead from the radix and phase, and registered.
  typedef struct packed {
    logic transform;
    logic [1:0] v_select;              // x, C + x, M + x
    logic d_select;                    // C - x, M - x
    logic [1:0] h_select;              // none, B1, B2, M
    logic [1:0] e_select;              // G, SUM, G + H, G - H
    logic half;
    logic [1:0] a_select;              // keep, V, SUM, DIFF
    logic [1:0] c_select;              // keep, DIFF, V, D
    logic [2:0] m_select;              // keep, (G - H) / 2, V, D, x - A / 2^s
    logic m_shift;                     // A / 4 rather than A / 2
    logic q_write;                     // Q = DIFF / 2
    logic op_select;                   // DIFF, C
    logic [1:0] k_select;              // K_Q5, K_S72, K_S144, K_S120
    logic [1:0] target;                // none, B1, B2, Q
    logic accumulate;
    logic negate;
  } control_t;

  control_t decode;
  control_t control;

  logic [1:0] v_select;
  logic d_select;
  logic [1:0] h_select;
  logic [1:0] e_select;
  logic half;
  logic [1:0] a_select;
  logic [1:0] c_select;
  logic [2:0] m_select;
  logic m_shift;
  logic q_write;
  logic op_select;
  logic [1:0] k_select;
  logic [1:0] target;
  logic accumulate;
  logic negate;

  // The sum G below is formed a cycle early from stage 2 of the rings, which
  // holds what the heads show next, so its two fields are decoded twice.
  logic transform_1;
  logic [1:0] code_1;
  logic [2:0] phase_1;
  logic [1:0] g_select_early;          // A, M, C, zero
  logic [1:0] q_sign_early;            // none, + Q, - Q

  always_ff @(posedge clk) begin
    transform_1 <= transform;
    code_1 <= code;
    phase_1 <= phase;
    control <= decode;
  end

  always_ff @(posedge clk) begin
    g_select_early <= 2'd0;
    q_sign_early <= 2'd0;
    case ({code, phase})
      {2'd0, 3'd0}: g_select_early <= 2'd0;
      {2'd1, 3'd0}, {2'd1, 3'd1}, {2'd2, 3'd2}, {2'd3, 3'd3}: g_select_early <= 2'd1;
      {2'd2, 3'd0}: begin
        g_select_early <= 2'd3;
        q_sign_early <= 2'd1;
      end
      {2'd2, 3'd1}: g_select_early <= 2'd2;
      {2'd3, 3'd0}, {2'd3, 3'd1}: begin
        g_select_early <= 2'd1;
        q_sign_early <= 2'd1;
      end
      {2'd3, 3'd2}: begin
        g_select_early <= 2'd1;
        q_sign_early <= 2'd2;
      end
      default: begin
      end
    endcase
  end

  assign v_select = control.v_select;
  assign d_select = control.d_select;
  assign h_select = control.h_select;
  assign e_select = control.e_select;
  assign half = control.half;
  assign a_select = control.a_select;
  assign c_select = control.c_select;
  assign m_select = control.m_select;
  assign m_shift = control.m_shift;
  assign q_write = control.q_write;
  assign op_select = control.op_select;
  assign k_select = control.k_select;
  assign target = control.target;
  assign accumulate = control.accumulate;
  assign negate = control.negate;

  always_comb begin
    decode.transform = transform_1;
    decode.v_select = 2'd0;
    decode.d_select = 1'b0;
    decode.h_select = 2'd0;
    decode.e_select = 2'd0;
    decode.half = 1'b0;
    decode.a_select = 2'd0;
    decode.c_select = 2'd0;
    decode.m_select = 3'd0;
    decode.m_shift = 1'b0;
    decode.q_write = 1'b0;
    decode.op_select = 1'b0;
    decode.k_select = 2'd0;
    decode.target = 2'd0;
    decode.accumulate = 1'b0;
    decode.negate = 1'b0;
    case ({code_1, phase_1})
      // radix 2: read x0, x1; emit y1 of the previous group, then y0
      {2'd0, 3'd0}: begin
        decode.a_select = 2'd1;
      end
      {2'd0, 3'd1}: begin
        decode.e_select = 2'd1;
        decode.a_select = 2'd3;
      end
      // radix 3: read x1, x2, x0; emit y1 and y2 of the previous group, then y0
      {2'd1, 3'd0}: begin
        decode.h_select = 2'd1;
        decode.e_select = 2'd2;
        decode.half = 1'b1;
        decode.a_select = 2'd1;
      end
      {2'd1, 3'd1}: begin
        decode.h_select = 2'd1;
        decode.e_select = 2'd3;
        decode.half = 1'b1;
        decode.a_select = 2'd2;
        decode.k_select = 2'd3;
        decode.target = 2'd1;
      end
      {2'd1, 3'd2}: begin
        decode.e_select = 2'd1;
        decode.half = 1'b1;
        decode.m_select = 3'd4;
      end
      // radix 4: read x0, x2, x1, x3; emit y2, y1, y3 of the previous group, then y0
      {2'd2, 3'd0}: begin
        decode.a_select = 2'd1;
      end
      {2'd2, 3'd1}: begin
        decode.h_select = 2'd3;
        decode.e_select = 2'd2;
        decode.half = 1'b1;
        decode.m_select = 3'd1;
        decode.a_select = 2'd2;
        decode.c_select = 2'd1;
      end
      {2'd2, 3'd2}: begin
        decode.m_select = 3'd2;
      end
      {2'd2, 3'd3}: begin
        decode.v_select = 2'd2;
        decode.d_select = 1'b1;
        decode.e_select = 2'd1;
        decode.half = 1'b1;
        decode.q_write = 1'b1;
        decode.m_select = 3'd3;
      end
      // radix 5: read x1, x4, x2, x3, x0; emit y1, y4, y2, y3 of the previous group, then y0
      {2'd3, 3'd0}: begin
        decode.h_select = 2'd1;
        decode.e_select = 2'd2;
        decode.half = 1'b1;
        decode.a_select = 2'd1;
        decode.op_select = 1'b1;
        decode.k_select = 2'd1;
        decode.target = 2'd2;
        decode.accumulate = 1'b1;
        decode.negate = 1'b1;
      end
      {2'd3, 3'd1}: begin
        decode.h_select = 2'd1;
        decode.e_select = 2'd3;
        decode.half = 1'b1;
        decode.a_select = 2'd2;
        decode.c_select = 2'd1;
        decode.k_select = 2'd1;
        decode.target = 2'd1;
      end
      {2'd3, 3'd2}: begin
        decode.h_select = 2'd2;
        decode.e_select = 2'd2;
        decode.half = 1'b1;
        decode.m_select = 3'd1;
        decode.c_select = 2'd2;
        decode.op_select = 1'b1;
        decode.k_select = 2'd2;
        decode.target = 2'd2;
      end
      {2'd3, 3'd3}: begin
        decode.v_select = 2'd1;
        decode.a_select = 2'd2;
        decode.c_select = 2'd3;
        decode.k_select = 2'd0;
        decode.target = 2'd3;
      end
      {2'd3, 3'd4}: begin
        decode.e_select = 2'd1;
        decode.half = 1'b1;
        decode.m_select = 3'd4;
        decode.m_shift = 1'b1;
        decode.op_select = 1'b1;
        decode.k_select = 2'd2;
        decode.target = 2'd1;
        decode.accumulate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // SUMS
  logic [1:0][W:0] v;
  logic [1:0][W:0] d;
  logic [1:0][W+1:0] sum;
  logic [1:0][W+1:0] diff;
  logic [1:0][W+1:0] g;
  logic [1:0][W-1:0] h;
  logic [1:0][W+2:0] out_plus;
  logic [1:0][W+2:0] out_minus;
  logic [1:0][W:0] m_new;
  logic [1:0][W+2:0] emit;

  for (genvar c = 0; c < 2; c++) begin : g_part

    logic signed [W:0] xc;
    logic signed [W-1:0] a_head;
    logic signed [W-1:0] c_head;
    logic signed [W-1:0] m_head;
    logic signed [W:0] v_base;
    logic signed [W:0] d_base;
    logic signed [W+1:0] g_base;
    logic signed [W+1:0] q_term;
    logic signed [W+1:0] g_early;

    assign xc = (W+1)'($signed(x[16*c +: 16]));
    assign a_head = head[SA][c];
    assign c_head = head[SC][c];
    assign m_head = head[SM][c];

    always_comb begin
      case (v_select)
        2'd1: v_base = (W+1)'(c_head);
        2'd2: v_base = (W+1)'(m_head);
        default: v_base = '0;
      endcase
      d_base = d_select ? (W+1)'(m_head) : (W+1)'(c_head);
      case (g_select_early)
        2'd0: g_base = (W+2)'($signed(slot[SA][2][c]));
        2'd1: g_base = (W+2)'($signed(slot[SM][2][c]));
        2'd2: g_base = (W+2)'($signed(slot[SC][2][c]));
        default: g_base = '0;
      endcase
      q_term = (q_sign_early == 2'd0) ? '0 : (W+2)'($signed(slot[SQ][2][c]));
    end

    assign g_early = (q_sign_early == 2'd2) ? g_base - q_term : g_base + q_term;

    always_ff @(posedge clk) begin
      g[c] <= g_early;
    end

    assign v[c] = v_base + xc;
    assign d[c] = d_base - xc;
    assign sum[c] = (W+2)'(a_head) + (W+2)'($signed(v[c]));
    assign diff[c] = (W+2)'(a_head) - (W+2)'($signed(v[c]));
    assign m_new[c] = xc - (m_shift ? (W+1)'(a_head >>> 2) : (W+1)'(a_head >>> 1));

  end

  // Rotation by +i: H = i h.
  logic [1:0][W-1:0] h_value;

  always_comb begin
    case (h_select)
      2'd1: h_value = head[SB1];
      2'd2: h_value = head[SB2];
      2'd3: h_value = head[SM];
      default: h_value = '0;
    endcase
  end

  // The sign of the rotation goes into the output adders.
  assign h[0] = h_value[1];
  assign h[1] = h_value[0];

  assign out_plus[0] = (W+3)'($signed(g[0])) - (W+3)'($signed(h[0]));
  assign out_minus[0] = (W+3)'($signed(g[0])) + (W+3)'($signed(h[0]));
  assign out_plus[1] = (W+3)'($signed(g[1])) + (W+3)'($signed(h[1]));
  assign out_minus[1] = (W+3)'($signed(g[1])) - (W+3)'($signed(h[1]));

  for (genvar c = 0; c < 2; c++) begin : g_out
    always_comb begin
      case (e_select)
        2'd0: emit[c] = (W+3)'($signed(g[c]));
        2'd1: emit[c] = (W+3)'($signed(sum[c]));
        2'd2: emit[c] = out_plus[c];
        default: emit[c] = out_minus[c];
      endcase
    end
  end

  // SLOT WRITES
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      head_next[k] = head[k];
    end
    for (int c = 0; c < 2; c++) begin
      case (a_select)
        2'd1: head_next[SA][c] = W'(v[c]);
        2'd2: head_next[SA][c] = W'(sum[c]);
        2'd3: head_next[SA][c] = W'(diff[c]);
        default: begin
        end
      endcase
      case (c_select)
        2'd1: head_next[SC][c] = W'(diff[c]);
        2'd2: head_next[SC][c] = W'(v[c]);
        2'd3: head_next[SC][c] = W'(d[c]);
        default: begin
        end
      endcase
      case (m_select)
        3'd1: head_next[SM][c] = W'($signed(out_minus[c]) >>> 1);
        3'd2: head_next[SM][c] = W'(v[c]);
        3'd3: head_next[SM][c] = W'(d[c]);
        3'd4: head_next[SM][c] = W'(m_new[c]);
        default: begin
        end
      endcase
      if (q_write) begin
        head_next[SQ][c] = W'($signed(diff[c]) >>> 1);
      end
    end
  end

  // CONSTANT MULTIPLIER
  // Operand register, then the product, then the write into stage 2 of its slot.
  logic [1:0][W-1:0] operand;
  logic [8:0] constant;
  logic [1:0] target_1;
  logic accumulate_1;
  logic negate_1;
  logic [1:0][W-1:0] product;
  logic [1:0] target_2;
  logic accumulate_2;
  logic negate_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      operand[c] <= op_select ? head[SC][c] : W'(diff[c]);
    end
    case (k_select)
      2'd0: constant <= K_Q5;
      2'd1: constant <= K_S72;
      2'd2: constant <= K_S144;
      default: constant <= K_S120;
    endcase
    target_1 <= target;
    accumulate_1 <= accumulate;
    negate_1 <= negate;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][W+9:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < 2; c++) begin : g_product
    assign full_product[c] = $signed(operand[c]) * $signed({1'b0, constant});
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      product[c] <= full_product[c][W+8:9];
    end
    target_2 <= target_1;
    accumulate_2 <= accumulate_1;
    negate_2 <= negate_1;
  end

  logic [1:0][W-1:0] stage_1_value;
  logic [1:0][W-1:0] multiplied;

  always_comb begin
    case (target_2)
      2'd1: stage_1_value = ~slot[SB1][1];
      2'd2: stage_1_value = ~slot[SB2][1];
      default: stage_1_value = ~slot[SQ][1];
    endcase
    for (int c = 0; c < 2; c++) begin
      multiplied[c] = negate_2 ? stage_1_value[c] - product[c] : (accumulate_2 ? stage_1_value[c] : '0) + product[c];
    end
  end

  // RINGS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      slot[k][0] <= head_next[k];
      slot[k][1] <= ~slot[k][0];
      slot[k][3] <= ~slot[k][2];
    end
    for (int k = 0; k < 3; k++) begin
      slot[k][2] <= ~slot[k][1];
    end
    slot[SQ][2] <= (target_2 == 2'd3) ? multiplied : ~slot[SQ][1];
    slot[SB1][2] <= (target_2 == 2'd1) ? multiplied : ~slot[SB1][1];
    slot[SB2][2] <= (target_2 == 2'd2) ? multiplied : ~slot[SB2][1];
  end

  // READOUT LANE SUM
  // Output n_b + rows * q of the row is the radix-4 sum of its lanes with
  // i^(q l), here E + i^q F with i^q F formed at the row register.
  logic [1:0][16:0] lane_sum;

  for (genvar c = 0; c < 2; c++) begin : g_lanes
    assign lane_sum[c] = 17'($signed(pairs[0][16*c +: 16])) + 17'($signed(pairs[1][16*c +: 16])) + 17'(pair_carry[c]);
  end

  // OUTPUT
  function automatic logic [15:0] clip(input logic signed [W+2:0] value);
    if (value > (W+3)'(32767)) begin
      return 16'h7fff;
    end
    if (value < -(W+3)'(32768)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (control.transform) begin
        y[c] <= clip(half ? $signed(emit[c]) >>> 1 : $signed(emit[c]));
      end else begin
        y[c] <= clip((W+3)'($signed(lane_sum[c])));
      end
    end
  end

endmodule
