// Max-log soft demapper for QPSK and 16QAM with descrambling and code block tagging.
module psrx_demapper (
  input  logic clk,
  input  logic rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  psrx_pkg::descriptor_t rx_desc,         // fields of the equalizer and decoder pass by
  /* verilator lint_on UNUSEDSIGNAL */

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

  output logic end_taken       // the subframe's last beat has left
);

  // Numerators of the scale quotient: 16 a 65536 2^18 / 2^24 for QPSK and 16 a1 65536 2^19 / 2^24
  // for 16QAM, a = 4096/sqrt(2), a1 = 4096/sqrt(10). Both are below 2^26.
  localparam logic [25:0] NUMERATOR_QPSK = 26'd47453133;
  localparam logic [25:0] NUMERATOR_QAM16 = 26'd42443372;
  localparam logic [4:0] SHIFT_QPSK = 5'd18;
  localparam logic [4:0] SHIFT_QAM16 = 5'd19;

  // SUBFRAME CONTEXT
  // The fields load when data symbol 0 of a subframe reaches an empty demapper, not at rx_start:
  // the next subframe's strobe can come while the last symbol of the one before is still here.
  logic context_load;
  logic [14:0] vectors_small;
  logic gamma_0;                       // code block 0 has E + Qm
  logic gamma_1;
  logic [14:0] boundary_1;
  logic [14:0] boundary_2;
  logic [1:0] code_blocks;
  logic qam16;

  assign vectors_small = rx_desc.qam16 ? {2'b00, rx_desc.e[14:2]} : {1'b0, rx_desc.e[14:1]};
  assign gamma_0 = (rx_desc.gamma == rx_desc.code_blocks);
  assign gamma_1 = (rx_desc.gamma >= rx_desc.code_blocks - 2'd1);

  logic decode;
  logic [7:0] tag;
  logic combine;

  always_ff @(posedge clk) begin
    if (context_load) begin
      boundary_1 <= vectors_small + {14'd0, gamma_0};
      boundary_2 <= {vectors_small[13:0], 1'b0} + {13'd0, {1'b0, gamma_0} + {1'b0, gamma_1}};
      code_blocks <= rx_desc.code_blocks;
      qam16 <= rx_desc.qam16;
      decode <= rx_desc.decode;
      tag <= rx_desc.tag;
      combine <= rx_desc.combine;
    end
  end

  // SCRAMBLING SEQUENCE
  logic gold_ready;
  logic [3:0] gold_bits;
  logic accept;

  psrx_gold u_gold (
    .clk(clk),
    .rst(rst),
    .load(context_load),
    .c_init(rx_desc.c_init),
    .advance(accept),
    .qam16(qam16),
    .ready(gold_ready),
    .bits(gold_bits)
  );

  // PER-SYMBOL SCALE
  // The factor 1/(1 - mu) is a 10-bit quotient of a constant by d = 65536 - gain, normalized so
  // that bit 16 is set, found by restoring division one bit a cycle. td_ready stays low for
  // about 30 cycles at each symbol start, and 400 more at data symbol 0 for the Gold warm-up.
  typedef enum logic [2:0] {WAIT_SYMBOL, WARM_UP, NORMALIZE, DIVIDE, RUN} setup_state_t;

  setup_state_t setup_state;
  logic [16:0] divisor;
  logic [4:0] leading_zeros;
  logic [16:0] remainder;
  logic [9:0] numerator_low;
  logic [17:0] trial;
  logic [8:0] quotient;
  logic [3:0] quotient_bit;
  logic [9:0] scale;
  logic [4:0] shift;                   // right shift to half an LSB
  logic [15:0] threshold;
  logic pipe_busy;
  logic stall;
  logic queue_empty;
  logic [25:0] numerator;

  assign numerator = qam16 ? NUMERATOR_QAM16 : NUMERATOR_QPSK;
  assign trial = {remainder, numerator_low[9]};

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_state <= WAIT_SYMBOL;
    end else begin
      case (setup_state)
        WAIT_SYMBOL: begin
          if (context_load) begin
            setup_state <= WARM_UP;
          end else if (td_valid && td_first && !pipe_busy && td_symbol != 4'd0) begin
            setup_state <= NORMALIZE;
          end
        end
        WARM_UP: begin
          if (gold_ready) begin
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
    end
  end

  assign context_load = (setup_state == WAIT_SYMBOL) && td_valid && td_first && td_symbol == 4'd0
                        && !pipe_busy && queue_empty;

  always_ff @(posedge clk) begin
    case (setup_state)
      WAIT_SYMBOL, WARM_UP: begin
        // 2 mu a1 = gain 2591 / 65536, taken as gain 81 / 2048, which is at most 1 LSB high
        threshold <= 16'((({7'd0, td_gain} << 6) + ({7'd0, td_gain} << 4) + {7'd0, td_gain}) >> 11);
        divisor <= 17'h10000 - {1'b0, td_gain};
        leading_zeros <= '0;
        remainder <= {1'b0, numerator[25:10]};
        numerator_low <= numerator[9:0];
        quotient_bit <= 4'd9;
      end
      NORMALIZE: begin
        if (!divisor[16]) begin
          divisor <= {divisor[15:0], 1'b0};
          leading_zeros <= leading_zeros + 5'd1;
        end
      end
      DIVIDE: begin
        if (trial >= {1'b0, divisor}) begin
          remainder <= 17'(trial - {1'b0, divisor});
        end else begin
          remainder <= trial[16:0];
        end
        quotient <= {quotient[7:0], trial >= {1'b0, divisor}};
        numerator_low <= {numerator_low[8:0], 1'b0};
        quotient_bit <= quotient_bit - 4'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (setup_state == DIVIDE && quotient_bit == 4'd0) begin
      scale <= {quotient, trial >= {1'b0, divisor}};
      shift <= (qam16 ? SHIFT_QAM16 : SHIFT_QPSK) - leading_zeros - 5'd1;
    end
  end

  // FRONT PIPELINE
  // One modulation symbol a stage; stage 2 holds it while the back pipeline takes its Qm values
  // one a cycle through the shared multiplier.
  logic [1:0] front_valid;
  logic front_hold;
  logic front_go;
  logic [1:0] value_index;
  logic last_value;

  assign last_value = qam16 ? (value_index == 2'd3) : (value_index == 2'd1);
  assign front_hold = front_valid[1] && !last_value;
  assign front_go = !stall && !front_hold;
  assign accept = td_valid && td_ready;
  assign td_ready = (setup_state == RUN) && front_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= '0;
      value_index <= '0;
    end else if (!stall) begin
      if (front_go) begin
        front_valid <= {front_valid[0], accept};
      end
      if (front_valid[1]) begin
        value_index <= last_value ? 2'd0 : value_index + 2'd1;
      end
    end
  end

  // stage 1: magnitudes and code block, straight from the input
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic [14:0] in_vector;
  logic [14:0] next_vector;

  assign in_i = td_data[15:0];
  assign in_q = td_data[31:16];
  assign in_vector = td_first ? {11'd0, td_symbol} : next_vector;

  always_ff @(posedge clk) begin
    if (accept) begin
      next_vector <= in_vector + 15'd9;
    end
  end

  logic [15:0] s1_abs_i;
  logic [15:0] s1_abs_q;
  logic [1:0] s1_sign;
  logic [3:0] s1_scramble;
  logic [3:0] s1_symbol;
  logic s1_first;
  logic s1_last;
  logic [14:0] s1_vector;
  logic [1:0] s1_cb;
  logic [14:0] s1_base;                // first vector of the code block

  always_ff @(posedge clk) begin
    if (front_go) begin
      s1_abs_i <= in_i[15] ? 16'(-in_i) : in_i;
      s1_abs_q <= in_q[15] ? 16'(-in_q) : in_q;
      s1_sign <= {in_q[15], in_i[15]};
      s1_scramble <= gold_bits;
      s1_symbol <= td_symbol;
      s1_first <= td_first;
      s1_last <= td_last;
      s1_vector <= in_vector;
      if (code_blocks == 2'd3 && in_vector >= boundary_2) begin
        s1_cb <= 2'd2;
        s1_base <= boundary_2;
      end else if (code_blocks >= 2'd2 && in_vector >= boundary_1) begin
        s1_cb <= 2'd1;
        s1_base <= boundary_1;
      end else begin
        s1_cb <= 2'd0;
        s1_base <= '0;
      end
    end
  end

  // stage 2: distances to the 16QAM decision level
  logic signed [16:0] s2_above_i;
  logic signed [16:0] s2_above_q;
  logic [15:0] s2_abs_i;
  logic [15:0] s2_abs_q;
  logic [1:0] s2_sign;
  logic [3:0] s2_scramble;
  logic [3:0] s2_symbol;
  logic s2_first;
  logic s2_last;
  logic [1:0] s2_cb;
  logic [14:0] s2_e;
  logic [1:0] previous_cb;
  logic [14:0] following_vector;
  logic crossing;                      // the next vector is in the next code block

  assign following_vector = s1_vector + 15'd9;
  assign crossing = (s1_cb == 2'd0) ? (code_blocks >= 2'd2) && (following_vector >= boundary_1)
                    : (s1_cb == 2'd1) && (code_blocks == 2'd3) && (following_vector >= boundary_2);

  always_ff @(posedge clk) begin
    if (front_go) begin
      s2_above_i <= $signed({1'b0, s1_abs_i}) - $signed({1'b0, threshold});
      s2_above_q <= $signed({1'b0, s1_abs_q}) - $signed({1'b0, threshold});
      s2_abs_i <= s1_abs_i;
      s2_abs_q <= s1_abs_q;
      s2_sign <= s1_sign;
      s2_scramble <= s1_scramble;
      s2_symbol <= s1_symbol;
      s2_first <= s1_first || (front_valid[0] && s1_cb != previous_cb);
      s2_last <= s1_last || crossing;
      s2_cb <= s1_cb;
      s2_e <= qam16 ? (s1_vector - s1_base) << 2 : (s1_vector - s1_base) << 1;
      if (front_valid[0]) begin
        previous_cb <= s1_cb;
      end
    end
  end

  // BACK PIPELINE
  // Values 0 and 1 are the I and Q sign bits, 2 and 3 the 16QAM magnitude bits. The metric of
  // value 0 is |i| + max(0, |i| - t), that of value 2 is | |i| - t |; one adder serves all four.
  logic [16:0] add_a;
  logic [16:0] add_b;
  logic add_carry;
  logic selected_negative;
  logic [15:0] selected_abs;
  logic signed [16:0] selected_above;
  logic selected_sign;
  logic selected_scramble;

  always_comb begin
    selected_abs = value_index[0] ? s2_abs_q : s2_abs_i;
    selected_above = value_index[0] ? s2_above_q : s2_above_i;
    selected_sign = value_index[0] ? s2_sign[1] : s2_sign[0];
    selected_scramble = s2_scramble[value_index];
    if (!value_index[1]) begin
      add_a = {1'b0, selected_abs};
      add_b = (qam16 && !selected_above[16]) ? selected_above : 17'd0;
      add_carry = 1'b0;
      selected_negative = selected_sign ^ selected_scramble;
    end else begin
      add_a = '0;
      add_b = selected_above ^ {17{selected_above[16]}};
      add_carry = selected_above[16];
      selected_negative = !selected_above[16] ^ selected_scramble;
    end
  end

  typedef struct packed {
    logic [3:0] symbol;
    logic first;
    logic last;
    logic [1:0] cb;
    logic [14:0] e;
  } tags_t;

  // index k of the arrays below belongs to stage 3 + k
  logic [3:0] back_valid;
  logic [3:0] back_last;
  logic [1:0] back_index [4];
  logic [3:0] back_negative;
  logic [16:0] s3_metric;
  logic [20:0] s4_low;
  logic [19:0] s4_middle;
  logic [19:0] s4_high;
  logic [26:0] s5_product;
  logic [8:0] s6_half;
  logic [26:0] shifted;

  assign shifted = s5_product >> shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= '0;
    end else if (!stall) begin
      back_valid <= {back_valid[2:0], front_valid[1]};
    end
    if (!stall) begin
      back_last <= {back_last[2:0], last_value};
      back_index[0] <= value_index;
      back_negative[0] <= selected_negative;
      for (int k = 1; k < 4; k++) begin
        back_index[k] <= back_index[k - 1];
        back_negative[k] <= back_negative[k - 1];
      end

      // stage 3: metric
      s3_metric <= add_a + add_b + {16'd0, add_carry};

      // stages 4 and 5: scale
      s4_low <= s3_metric * scale[3:0];
      s4_middle <= s3_metric * scale[6:4];
      s4_high <= s3_metric * scale[9:7];
      s5_product <= {6'd0, s4_low} + {3'd0, s4_middle, 4'd0} + {s4_high, 7'd0};

      // stage 6: shift to one half LSB and clip
      s6_half <= (shifted > 27'd255) ? 9'd255 : shifted[8:0];
    end
  end

  // The tags of a modulation symbol wait in two entries from the cycle its last value enters
  // stage 3 until its beat is complete, which is at most two symbols at QPSK.
  tags_t tag_queue [2];
  logic [1:0] tag_count;
  logic tag_push;
  logic tag_pop;

  assign tag_push = !stall && front_valid[1] && last_value;
  assign tag_pop = !stall && back_valid[3] && back_last[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + {1'b0, tag_push} - {1'b0, tag_pop};
    end
    if (tag_pop) begin
      tag_queue[0] <= tag_queue[1];
    end
    if (tag_push) begin
      if (tag_count == 2'd0 || (tag_count == 2'd1 && tag_pop)) begin
        tag_queue[0] <= '{s2_symbol, s2_first, s2_last, s2_cb, s2_e};
      end else begin
        tag_queue[1] <= '{s2_symbol, s2_first, s2_last, s2_cb, s2_e};
      end
    end
  end

  // stage 7: round, saturate, descramble and collect the beat
  logic [7:0] rounded;
  logic [7:0] signed_value;
  logic [31:0] beat_llr;
  logic beat_valid;
  tags_t beat_tags;

  assign rounded = (s6_half >= 9'd253) ? 8'd127 : 8'((s6_half + 9'd1) >> 1);
  assign signed_value = back_negative[3] ? 8'(-rounded) : rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (!stall) begin
      beat_valid <= back_valid[3] && back_last[3];
    end
    if (!stall && back_valid[3]) begin
      for (int b = 0; b < 4; b++) begin
        if (back_index[3] == 2'(b)) begin
          beat_llr[8*b +: 8] <= signed_value;
        end
      end
      if (back_index[3] == 2'd0) begin
        beat_llr[31:16] <= '0;
      end
    end
    if (tag_pop) begin
      beat_tags <= tag_queue[0];
    end
  end

  assign pipe_busy = (front_valid != 2'd0) || (back_valid != 4'd0);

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
  beat_t incoming;

  assign incoming.llr = beat_llr;
  assign incoming.symbol = beat_tags.symbol;
  assign incoming.cb = beat_tags.cb;
  assign incoming.e = beat_tags.e;
  assign incoming.first = beat_tags.first;
  assign incoming.last = beat_tags.last;
  assign incoming.last_symbol = (beat_tags.symbol == 4'(psrx_pkg::DATA_SYMBOLS - 1)) && beat_tags.last;

  assign push = beat_valid && !stall;
  assign to_dm = decode && (queue[0].cb == 2'd0);
  assign sb_valid = (count != 0) && !taken_out;
  assign dm_valid = (count != 0) && to_dm && !taken_dm;
  assign fire_out = sb_valid && sb_ready;
  assign fire_dm = dm_valid && dm_ready;
  assign queue_empty = (count == 0);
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
  assign sb_tag = tag;
  assign sb_tx = combine;

  assign dm_llr = queue[0].llr;
  assign dm_qam16 = qam16;
  assign dm_e = queue[0].e;

  assign end_taken = pop && queue[0].last_symbol;

endmodule
