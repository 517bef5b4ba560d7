// Max-log soft demapper for QPSK and 16QAM with descrambling and code block tagging.
module psrx_demapper (
  input  logic clk,
  input  logic rst,

  input  logic rx_start,
  input  psrx_pkg::descriptor_t rx_desc,

  input  logic td_valid,
  output logic td_ready,
  input  logic [31:0] td_data,
  input  logic td_first,
  input  logic td_last,
  input  logic [3:0] td_symbol,
  input  logic [15:0] td_gain,

  output logic sb_valid,
  input  logic sb_ready,
  output logic [31:0] sb_llr,
  output logic sb_qam16,
  output logic [3:0] sb_symbol,
  output logic [1:0] sb_cb,
  output logic [14:0] sb_e,
  output logic sb_first,
  output logic sb_last,
  output logic [7:0] sb_tag,
  output logic sb_tx,
  output logic sb_end,

  // code block 0 fork to the dematcher
  output logic dm_valid,
  input  logic dm_ready,
  output logic [31:0] dm_llr,
  output logic dm_qam16,
  output logic [14:0] dm_e,
  output logic dm_end,

  output logic end_taken       // the subframe's last beat has left
);

  localparam int STAGES = 8;

  // Quotient numerators for a 10-bit scale mantissa: 16 a 65536 2^18 / 2^24 for QPSK and
  // 16 a1 65536 2^19 / 2^24 for 16QAM, a = 4096/sqrt(2), a1 = 4096/sqrt(10).
  localparam logic [25:0] NUMERATOR_QPSK = 26'd47453133;
  localparam logic [25:0] NUMERATOR_QAM16 = 26'd42443372;
  localparam logic [4:0] SHIFT_QPSK = 5'd18;
  localparam logic [4:0] SHIFT_QAM16 = 5'd19;

  // CODE BLOCK BOUNDARIES
  logic [14:0] vectors_small;
  logic [14:0] vectors_0;
  logic [14:0] vectors_1;
  logic [14:0] boundary_1;
  logic [14:0] boundary_2;
  logic [1:0] code_blocks;
  logic qam16;

  always_ff @(posedge clk) begin
    vectors_small <= rx_desc.qam16 ? {2'b00, rx_desc.e[14:2]} : {1'b0, rx_desc.e[14:1]};
    vectors_0 <= vectors_small + {14'd0, (rx_desc.gamma == rx_desc.code_blocks)};
    vectors_1 <= vectors_small + {14'd0, (rx_desc.gamma >= rx_desc.code_blocks - 2'd1)};
    boundary_1 <= vectors_0;
    boundary_2 <= vectors_0 + vectors_1;
    code_blocks <= rx_desc.code_blocks;
    qam16 <= rx_desc.qam16;
  end

  // SCRAMBLING SEQUENCE
  logic gold_ready;
  logic [3:0] gold_bits;
  logic accept;

  psrx_gold u_gold (
    .clk(clk),
    .rst(rst),
    .load(rx_start),
    .c_init(rx_desc.c_init),
    .advance(accept),
    .qam16(qam16),
    .ready(gold_ready),
    .bits(gold_bits)
  );

  // PER-SYMBOL SCALE
  // The factor 1/(1 - mu) is found once a symbol by normalizing d = 65536 - gain and dividing
  // a constant by it bit-serially, so td_ready stays low for about 30 cycles at each symbol start.
  typedef enum logic [2:0] {WAIT_SYMBOL, NORMALIZE, DIVIDE, RUN} setup_state_t;

  setup_state_t setup_state;
  logic [16:0] divisor;
  logic [4:0] leading_zeros;
  logic [26:0] remainder;
  logic [9:0] quotient;
  logic [3:0] quotient_bit;
  logic [9:0] scale;
  logic [4:0] right_shift;
  logic [27:0] threshold_high;
  logic [16:0] threshold_low;
  logic [15:0] threshold;
  logic [15:0] gain_latched;
  logic pipe_busy;
  logic [STAGES-1:0] stage_valid;
  logic stall;

  assign pipe_busy = |stage_valid[STAGES-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_state <= WAIT_SYMBOL;
    end else begin
      case (setup_state)
        WAIT_SYMBOL: begin
          if (td_valid && td_first && !pipe_busy && gold_ready) begin
            setup_state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (divisor[16]) begin
            setup_state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (quotient_bit == 4'd0) begin
            setup_state <= RUN;
          end
        end
        RUN: begin
          if (accept && td_last) begin
            setup_state <= WAIT_SYMBOL;
          end
        end
        default: setup_state <= WAIT_SYMBOL;
      endcase
      if (rx_start) begin
        setup_state <= WAIT_SYMBOL;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (setup_state)
      WAIT_SYMBOL: begin
        gain_latched <= td_gain;
        divisor <= 17'h10000 - {1'b0, td_gain};
        leading_zeros <= '0;
        remainder <= {1'b0, qam16 ? NUMERATOR_QAM16 : NUMERATOR_QPSK};
        quotient_bit <= 4'd9;
      end
      NORMALIZE: begin
        if (!divisor[16]) begin
          divisor <= {divisor[15:0], 1'b0};
          leading_zeros <= leading_zeros + 5'd1;
        end
      end
      DIVIDE: begin
        if (remainder >= ({10'd0, divisor} << quotient_bit)) begin
          remainder <= remainder - ({10'd0, divisor} << quotient_bit);
          quotient[quotient_bit] <= 1'b1;
        end else begin
          quotient[quotient_bit] <= 1'b0;
        end
        quotient_bit <= quotient_bit - 4'd1;
      end
      default: begin
      end
    endcase
  end

  // 2 mu a1 = gain * 2591 / 65536, in three registered steps during the division
  always_ff @(posedge clk) begin
    threshold_high <= {1'b0, gain_latched, 11'd0} + {3'b000, gain_latched, 9'd0};
    threshold_low <= {gain_latched, 5'd0} - {1'b0, gain_latched};
    threshold <= 16'((threshold_high + {11'd0, threshold_low}) >> 16);
  end

  always_ff @(posedge clk) begin
    if (setup_state == DIVIDE && quotient_bit == 4'd0) begin
      scale <= {quotient[9:1], (remainder >= {10'd0, divisor})};
      right_shift <= (qam16 ? SHIFT_QAM16 : SHIFT_QPSK) - leading_zeros;
    end
  end

  // PIPELINE CONTROL
  assign accept = td_valid && td_ready;
  assign td_ready = (setup_state == RUN) && !stall;

  // STAGE 1: INPUT AND TAGS
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic [3:0] s1_scramble;
  logic [3:0] s1_symbol;
  logic s1_first;
  logic s1_last;
  logic [14:0] s1_vector;
  logic [14:0] next_vector;

  always_ff @(posedge clk) begin
    if (accept) begin
      next_vector <= (td_first ? {11'd0, td_symbol} : next_vector) + 15'd9;
    end
    if (!stall) begin
      s1_i <= td_data[15:0];
      s1_q <= td_data[31:16];
      s1_scramble <= gold_bits;
      s1_symbol <= td_symbol;
      s1_first <= td_first;
      s1_last <= td_last;
      s1_vector <= td_first ? {11'd0, td_symbol} : next_vector;
    end
  end

  // STAGE 2: MAGNITUDES AND CODE BLOCK
  logic [15:0] s2_abs_i;
  logic [15:0] s2_abs_q;
  logic signed [15:0] s2_i;
  logic signed [15:0] s2_q;
  logic [3:0] s2_scramble;
  logic [3:0] s2_symbol;
  logic s2_first;
  logic s2_last;
  logic [14:0] s2_vector;
  logic [1:0] s2_cb;
  logic s2_cross;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_abs_i <= s1_i[15] ? 16'(-s1_i) : s1_i;
      s2_abs_q <= s1_q[15] ? 16'(-s1_q) : s1_q;
      s2_i <= s1_i;
      s2_q <= s1_q;
      s2_scramble <= s1_scramble;
      s2_symbol <= s1_symbol;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_vector <= s1_vector;
      if (code_blocks == 2'd3 && s1_vector >= boundary_2) begin
        s2_cb <= 2'd2;
        s2_cross <= 1'b0;
      end else if (code_blocks >= 2'd2 && s1_vector >= boundary_1) begin
        s2_cb <= 2'd1;
        s2_cross <= (code_blocks == 2'd3) && (s1_vector + 15'd9 >= boundary_2);
      end else begin
        s2_cb <= 2'd0;
        s2_cross <= (code_blocks >= 2'd2) && (s1_vector + 15'd9 >= boundary_1);
      end
    end
  end

  // STAGE 3: DISTANCES TO THE 16QAM DECISION LEVEL
  logic signed [16:0] s3_above_i;
  logic signed [16:0] s3_above_q;
  logic signed [16:0] s3_below_i;
  logic signed [16:0] s3_below_q;
  logic [15:0] s3_abs_i;
  logic [15:0] s3_abs_q;
  logic [1:0] s3_sign;
  logic [3:0] s3_scramble;
  logic [3:0] s3_symbol;
  logic s3_first;
  logic s3_last;
  logic [1:0] s3_cb;
  logic [14:0] s3_e;
  logic [1:0] previous_cb;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_above_i <= $signed({1'b0, s2_abs_i}) - $signed({1'b0, threshold});
      s3_above_q <= $signed({1'b0, s2_abs_q}) - $signed({1'b0, threshold});
      s3_below_i <= $signed({1'b0, threshold}) - $signed({1'b0, s2_abs_i});
      s3_below_q <= $signed({1'b0, threshold}) - $signed({1'b0, s2_abs_q});
      s3_abs_i <= s2_abs_i;
      s3_abs_q <= s2_abs_q;
      s3_sign <= {s2_q[15], s2_i[15]};
      s3_scramble <= s2_scramble;
      s3_symbol <= s2_symbol;
      s3_first <= s2_first || (stage_valid[1] && s2_cb != previous_cb);
      s3_last <= s2_last || s2_cross;
      s3_cb <= s2_cb;
      case (s2_cb)
        2'd1: s3_e <= qam16 ? (s2_vector - boundary_1) << 2 : (s2_vector - boundary_1) << 1;
        2'd2: s3_e <= qam16 ? (s2_vector - boundary_2) << 2 : (s2_vector - boundary_2) << 1;
        default: s3_e <= qam16 ? s2_vector << 2 : s2_vector << 1;
      endcase
      if (stage_valid[1]) begin
        previous_cb <= s2_cb;
      end
    end
  end

  // STAGE 4: METRIC MAGNITUDES AND SIGNS
  // Values 0 and 1 are the I and Q sign bits, 2 and 3 the 16QAM magnitude bits.
  logic [16:0] s4_metric [4];
  logic [3:0] s4_negative;
  logic [3:0] s4_symbol;
  logic s4_first;
  logic s4_last;
  logic [1:0] s4_cb;
  logic [14:0] s4_e;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s4_metric[0] <= {1'b0, s3_abs_i} + ((qam16 && !s3_above_i[16]) ? 17'(s3_above_i) : 17'd0);
      s4_metric[1] <= {1'b0, s3_abs_q} + ((qam16 && !s3_above_q[16]) ? 17'(s3_above_q) : 17'd0);
      s4_metric[2] <= s3_above_i[16] ? 17'(s3_below_i) : 17'(s3_above_i);
      s4_metric[3] <= s3_above_q[16] ? 17'(s3_below_q) : 17'(s3_above_q);
      s4_negative[0] <= s3_sign[0] ^ s3_scramble[0];
      s4_negative[1] <= s3_sign[1] ^ s3_scramble[1];
      s4_negative[2] <= !s3_above_i[16] ^ s3_scramble[2];
      s4_negative[3] <= !s3_above_q[16] ^ s3_scramble[3];
      s4_symbol <= s3_symbol;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_cb <= s3_cb;
      s4_e <= s3_e;
    end
  end

  // STAGES 5 AND 6: SCALE
  logic [21:0] s5_low [4];
  logic [21:0] s5_high [4];
  logic [26:0] s6_product [4];
  logic [3:0] s5_negative;
  logic [3:0] s6_negative;
  logic [3:0] s5_symbol;
  logic [3:0] s6_symbol;
  logic [4:0] s5_tags;
  logic [4:0] s6_tags;
  logic [14:0] s5_e;
  logic [14:0] s6_e;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < 4; b++) begin
        s5_low[b] <= s4_metric[b] * scale[4:0];
        s5_high[b] <= s4_metric[b] * scale[9:5];
        s6_product[b] <= {5'd0, s5_low[b]} + {s5_high[b], 5'd0};
      end
      s5_negative <= s4_negative;
      s6_negative <= s5_negative;
      s5_symbol <= s4_symbol;
      s6_symbol <= s5_symbol;
      s5_tags <= {s4_first, s4_last, s4_cb, 1'b0};
      s6_tags <= s5_tags;
      s5_e <= s4_e;
      s6_e <= s5_e;
    end
  end

  // STAGE 7: SHIFT TO ONE HALF LSB AND CLIP
  logic [8:0] s7_half [4];
  logic [3:0] s7_negative;
  logic [3:0] s7_symbol;
  logic [4:0] s7_tags;
  logic [14:0] s7_e;
  logic [26:0] shifted [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      shifted[b] = s6_product[b] >> (right_shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < 4; b++) begin
        s7_half[b] <= (shifted[b] > 27'd255) ? 9'd255 : shifted[b][8:0];
      end
      s7_negative <= s6_negative;
      s7_symbol <= s6_symbol;
      s7_tags <= s6_tags;
      s7_e <= s6_e;
    end
  end

  // STAGE 8: ROUND, SATURATE AND DESCRAMBLE
  logic [31:0] s8_llr;
  logic [3:0] s8_symbol;
  logic [4:0] s8_tags;
  logic [14:0] s8_e;
  logic [7:0] rounded [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rounded[b] = (s7_half[b] >= 9'd253) ? 8'd127 : 8'((s7_half[b] + 9'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < 4; b++) begin
        s8_llr[8*b +: 8] <= s7_negative[b] ? 8'(-rounded[b]) : rounded[b];
      end
      if (!qam16) begin
        s8_llr[31:16] <= '0;
      end
      s8_symbol <= s7_symbol;
      s8_tags <= s7_tags;
      s8_e <= s7_e;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rx_start) begin
      stage_valid <= '0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[STAGES-2:0], accept};
    end
  end

  // OUTPUT QUEUE
  // Two entries; the pipeline stops one cycle after the second fills, so the stall is a flop.
  typedef struct packed {
    logic [31:0] llr;
    logic [3:0] symbol;
    logic [1:0] cb;
    logic [14:0] e;
    logic first;
    logic last;
    logic last_symbol;
  } beat_t;

  beat_t queue [2];
  logic [1:0] count;
  logic push;
  logic pop;
  logic taken_out;
  logic taken_dm;
  logic to_dm;
  logic fire_out;
  logic fire_dm;
  logic decode;
  beat_t incoming;

  assign incoming.llr = s8_llr;
  assign incoming.symbol = s8_symbol;
  assign incoming.cb = s8_tags[2:1];
  assign incoming.e = s8_e;
  assign incoming.first = s8_tags[4];
  assign incoming.last = s8_tags[3];
  assign incoming.last_symbol = (s8_symbol == 4'(psrx_pkg::DATA_SYMBOLS - 1)) && s8_tags[3];

  always_ff @(posedge clk) begin
    decode <= rx_desc.decode;
  end

  assign push = stage_valid[STAGES-1] && !stall;
  assign to_dm = decode && (queue[0].cb == 2'd0);
  assign sb_valid = (count != 0) && !taken_out;
  assign dm_valid = (count != 0) && to_dm && !taken_dm;
  assign fire_out = sb_valid && sb_ready;
  assign fire_dm = dm_valid && dm_ready;
  assign pop = (count != 0) && (taken_out || fire_out) && (!to_dm || taken_dm || fire_dm);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      taken_out <= 1'b0;
      taken_dm <= 1'b0;
      stall <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      stall <= (count + {1'b0, push} - {1'b0, pop}) == 2'd2;
      taken_out <= (taken_out || fire_out) && !pop;
      taken_dm <= (taken_dm || fire_dm) && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count == 2'd2) begin
        queue[0] <= queue[1];
      end else if (push) begin
        queue[0] <= incoming;
      end
    end else if (push) begin
      if (count == 2'd0) begin
        queue[0] <= incoming;
      end else begin
        queue[1] <= incoming;
      end
    end
  end

  // STREAM FIELDS
  assign sb_llr = queue[0].llr;
  assign sb_qam16 = qam16;
  assign sb_symbol = queue[0].symbol;
  assign sb_cb = queue[0].cb;
  assign sb_e = queue[0].e;
  assign sb_first = queue[0].first;
  assign sb_last = queue[0].last;
  assign sb_end = queue[0].last_symbol;
  assign sb_tag = rx_desc.tag;
  assign sb_tx = rx_desc.combine;

  assign dm_llr = queue[0].llr;
  assign dm_qam16 = qam16;
  assign dm_e = queue[0].e;
  assign dm_end = queue[0].last_symbol;

  assign end_taken = pop && queue[0].last_symbol;

endmodule
