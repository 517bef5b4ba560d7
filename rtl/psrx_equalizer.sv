// Two-antenna MMSE equalizer with linear interpolation in time between DMRS estimates.
module psrx_equalizer (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic flush_subframe,
  input  logic [9:0] points,

  // ESTIMATES
  input  logic [3:0] estimate_ready,
  input  logic [26:0] noise_0,
  input  logic [26:0] noise_1,
  output logic ce_read_request,
  output logic [7:0] ce_read_address,
  input  logic ce_read_grant,
  input  logic [239:0] ce_read_data,

  // RE BUFFER
  input  logic [3:0] slot_full,
  output logic slot_release,
  output logic [1:0] slot_release_index,
  output logic re_read_request,
  output logic [1:0] re_read_slot,
  output logic [6:0] re_read_row,
  input  logic re_read_grant,
  input  logic [239:0] re_read_data,
  output logic busy,
  output logic [3:0] symbols_read,

  // EQUALIZED SAMPLES
  output logic eq_valid,
  input  logic eq_ready,
  output logic [31:0] eq_data,
  output logic eq_first,
  output logic eq_last,
  output logic [9:0] eq_points,
  output logic [3:0] eq_symbol,
  output logic [15:0] eq_gain
);

  localparam int DEPTH = 8;

  // A descriptor taken and dropped at a strobe replaces the context while the
  // last symbol of the previous subframe can still be in work, so the point
  // count is held from the start.
  always_ff @(posedge clk) begin
    if (start) begin
      eq_points <= points;
    end
  end

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FETCH_FIRST,
    FETCH_SECOND,
    CAPTURE,
    SERIAL
  } state_t;

  // SYMBOL SCHEDULE
  // Data symbol k uses DMRS a and a + 1 with weights summing to 3, so the
  // interpolated estimate is three times the channel.
  state_t state;
  logic [3:0] order;
  logic [1:0] dmrs_first;
  logic signed [3:0] weight_first;
  logic signed [3:0] weight_second;

  assign dmrs_first = (order < 4'd4) ? 2'd0 : (order < 4'd6) ? 2'd1 : 2'd2;

  always_comb begin
    case (order)
      4'd0: begin weight_first = 4'sd5; weight_second = -4'sd2; end
      4'd1: begin weight_first = 4'sd4; weight_second = -4'sd1; end
      4'd8: begin weight_first = -4'sd1; weight_second = 4'sd4; end
      default: begin
        weight_first = order[0] ? 4'sd1 : 4'sd2;
        weight_second = order[0] ? 4'sd2 : 4'sd1;
      end
    endcase
  end

  logic symbol_ready;
  logic [1:0] dmrs_second;

  assign dmrs_second = dmrs_first + 2'd1;
  assign symbol_ready = estimate_ready[dmrs_first] && estimate_ready[dmrs_second] && slot_full[order[1:0]];

  // ROW FETCH
  // A row of each memory holds five subcarriers. The RE row and the first
  // estimate row are read together, the second estimate row in the next grant.
  logic [6:0] row;
  logic [9:0] remaining;
  logic [2:0] row_count;
  logic [3:0] reserved;                 // FIFO entries taken or promised
  logic credit;
  logic capture_first;
  logic capture_second;
  logic [2:0] position;
  logic signed [3:0] symbol_weight_first;
  logic signed [3:0] symbol_weight_second;
  logic symbol_slot_first;
  logic symbol_slot_second;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] noise_pending;           // sum of both slots, halved where used
  /* verilator lint_on UNUSEDSIGNAL */
  logic emit;
  logic emit_last;
  logic fifo_read;

  assign row_count = (remaining > 10'd5) ? 3'd5 : remaining[2:0];
  assign credit = ({1'b0, reserved} + {2'b00, row_count}) <= 5'(DEPTH);
  assign re_read_request = (state == FETCH_FIRST) && credit;
  assign re_read_slot = order[1:0];
  assign re_read_row = row;
  assign ce_read_request = (state == FETCH_FIRST && credit) || state == FETCH_SECOND;
  assign ce_read_address = ((state == FETCH_FIRST) ? symbol_slot_first : symbol_slot_second) ? 8'd120 + {1'b0, row}
                           : {1'b0, row};
  assign emit = (state == SERIAL);
  assign emit_last = emit && position == row_count - 3'd1 && remaining <= 10'd5;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      state <= start ? WAIT : IDLE;
      order <= '0;
      capture_first <= 1'b0;
      capture_second <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      capture_first <= 1'b0;
      capture_second <= 1'b0;
      slot_release <= 1'b0;
      case (state)
        WAIT: begin
          if (order == 4'd9) begin
            state <= IDLE;
          end else if (symbol_ready) begin
            state <= FETCH_FIRST;
          end
        end
        FETCH_FIRST: begin
          if (credit && re_read_grant && ce_read_grant) begin
            state <= FETCH_SECOND;
            capture_first <= 1'b1;
          end
        end
        FETCH_SECOND: begin
          if (ce_read_grant) begin
            state <= CAPTURE;
            capture_second <= 1'b1;
          end
        end
        CAPTURE: begin
          state <= SERIAL;
        end
        SERIAL: begin
          if (position == row_count - 3'd1) begin
            if (remaining <= 10'd5) begin
              state <= WAIT;
              order <= order + 4'd1;
              slot_release <= 1'b1;
            end else begin
              state <= FETCH_FIRST;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && symbol_ready) begin
      row <= '0;
      remaining <= eq_points;
      symbol_weight_first <= weight_first;
      symbol_weight_second <= weight_second;
      symbol_slot_first <= dmrs_first[0];
      symbol_slot_second <= dmrs_second[0];
      noise_pending <= ({1'b0, noise_0} + {1'b0, noise_1});
    end
    if (state == SERIAL && position == row_count - 3'd1) begin
      row <= row + 7'd1;
      remaining <= remaining - {7'd0, row_count};
    end
    if (state == CAPTURE) begin
      position <= '0;
    end else if (emit) begin
      position <= position + 3'd1;
    end
    slot_release_index <= order[1:0];
  end

  assign symbols_read = order;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + ((state == FETCH_FIRST && credit && re_read_grant && ce_read_grant) ? {1'b0, row_count} : 4'd0)
                  - {3'd0, fifo_read};
    end
  end

  assign busy = (state != IDLE) || (reserved != 4'd0);

  // ROW REGISTERS
  logic [239:0] re_row;
  logic [239:0] first_row;
  logic [239:0] second_row;

  always_ff @(posedge clk) begin
    if (capture_first) begin
      re_row <= re_read_data;
      first_row <= ce_read_data;
    end
    if (capture_second) begin
      second_row <= ce_read_data;
    end
  end

  // STAGE 0: ONE SUBCARRIER
  logic [47:0] received_selected;
  logic [47:0] first_selected;
  logic [47:0] second_selected;

  always_comb begin
    received_selected = re_row[47:0];
    first_selected = first_row[47:0];
    second_selected = second_row[47:0];
    for (int j = 1; j < 5; j++) begin
      if (position == 3'(j)) begin
        received_selected = re_row[48 * j +: 48];
        first_selected = first_row[48 * j +: 48];
        second_selected = second_row[48 * j +: 48];
      end
    end
  end

  logic valid_0;
  logic last_0;
  logic [47:0] received_0;
  logic [47:0] first_0;
  logic [47:0] second_0;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= emit;
    end
    last_0 <= emit_last;
    received_0 <= received_selected;
    first_0 <= first_selected;
    second_0 <= second_selected;
  end

  // STAGE 1: INTERPOLATION
  // Three times the estimate, then a quarter of it (3/4 h) keeps 13 bits.
  logic valid_1;
  logic last_1;
  logic [47:0] received_1;
  logic signed [14:0] interpolated [4];

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    last_1 <= last_0;
    received_1 <= received_0;
    for (int c = 0; c < 4; c++) begin
      interpolated[c] <= 15'($signed(first_0[12 * c +: 12])) * 15'(symbol_weight_first)
                         + 15'($signed(second_0[12 * c +: 12])) * 15'(symbol_weight_second);
    end
  end

  logic signed [12:0] channel [4];      // 3/4 h: antenna 0 I, Q, antenna 1 I, Q

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel[c] = interpolated[c][14:2];
    end
  end

  // STAGE 2 AND 3: MATCHED FILTER AND POWER
  logic signed [25:0] matched [4];
  logic [1:0] valid_23;
  logic [1:0] last_23;
  logic [24:0] square [4];
  logic [26:0] power_3;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_matched
    psrx_complex_multiply #(
      .A_WIDTH(12),
      .B_WIDTH(13),
      .SHIFT(0),
      .OUT_WIDTH(26)
    ) u_multiply (
      .clk(clk),
      .a_real(received_1[24 * antenna +: 12]),
      .a_imag(received_1[24 * antenna + 12 +: 12]),
      .b_real(channel[2 * antenna]),
      .b_imag(channel[2 * antenna + 1]),
      .out_real(matched[2 * antenna]),
      .out_imag(matched[2 * antenna + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_23 <= '0;
    end else begin
      valid_23 <= {valid_23[0], valid_1};
    end
    last_23 <= {last_23[0], last_1};
    for (int c = 0; c < 4; c++) begin
      square[c] <= 25'($unsigned(26'(channel[c]) * 26'(channel[c])));
    end
    power_3 <= 27'(square[0]) + 27'(square[1]) + 27'(square[2]) + 27'(square[3]);
  end

  // STAGE 4: NUMERATOR AND DENOMINATOR
  // The noise of a symbol takes effect when its first sample gets here.
  logic valid_4;
  logic last_4;
  logic first_in_4;
  logic signed [26:0] numerator_4 [2];
  logic [27:0] denominator_4;
  logic [26:0] power_4;
  logic [26:0] noise;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_4 <= 1'b0;
      first_in_4 <= 1'b1;
    end else begin
      valid_4 <= valid_23[1];
      if (valid_23[1]) begin
        first_in_4 <= last_23[1];
      end
    end
    last_4 <= last_23[1];
    numerator_4[0] <= 27'(matched[0]) + 27'(matched[2]);
    numerator_4[1] <= 27'(matched[1]) + 27'(matched[3]);
    denominator_4 <= {1'b0, power_3} + {1'b0, (valid_23[1] && first_in_4) ? noise_pending[27:1] : noise};
    power_4 <= power_3;
    if (valid_23[1] && first_in_4) begin
      noise <= noise_pending[27:1];
    end
  end

  // STAGE 5: LEADING ONE
  logic valid_5;
  logic last_5;
  logic signed [26:0] numerator_5 [2];
  logic [27:0] denominator_5;
  logic [26:0] power_5;
  logic [4:0] shift_5;
  logic [4:0] leading;

  always_comb begin
    leading = '0;
    for (int i = 0; i < 28; i++) begin
      if (denominator_4[i]) begin
        leading = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
    last_5 <= last_4;
    numerator_5 <= numerator_4;
    denominator_5 <= denominator_4;
    power_5 <= power_4;
    shift_5 <= (leading > 5'd9) ? leading - 5'd9 : 5'd0;
  end

  // STAGE 6: NORMALIZATION
  // The denominator keeps a 10-bit mantissa from 512 to 1023; the numerator
  // moves by the same shift and saturates, which bounds the output near 8.
  logic valid_6;
  logic last_6;
  logic signed [14:0] numerator_6 [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] denominator_6;            // bit 9 is always set
  logic [9:0] power_6;
  logic [27:0] denominator_shifted;     // below 1024 unless the denominator is small
  logic [26:0] power_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0] numerator_shifted [2];

  always_comb begin
    denominator_shifted = denominator_5 >> shift_5;
    power_shifted = power_5 >> shift_5;
    for (int i = 0; i < 2; i++) begin
      numerator_shifted[i] = numerator_5[i] >>> shift_5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
    last_6 <= last_5;
    denominator_6 <= denominator_shifted[9] ? denominator_shifted[9:0] : 10'd512;
    power_6 <= denominator_shifted[9] ? power_shifted[9:0] : '0;
    for (int i = 0; i < 2; i++) begin
      if (numerator_shifted[i] > 27'sd16383) begin
        numerator_6[i] <= 15'sd16383;
      end else if (numerator_shifted[i] < -27'sd16384) begin
        numerator_6[i] <= -15'sd16384;
      end else begin
        numerator_6[i] <= numerator_shifted[i][14:0];
      end
    end
  end

  // STAGE 7 AND 8: RECIPROCAL
  logic [10:0] table_value;
  logic [5:0] table_slope;

  psrx_equalizer_recip_rom u_recip_rom (
    .index(denominator_6[8:4]),
    .value(table_value),
    .slope(table_slope)
  );

  logic valid_7;
  logic last_7;
  logic [10:0] value_7;
  logic [5:0] slope_7;
  logic [3:0] fraction_7;
  logic signed [14:0] numerator_7 [2];
  logic [9:0] power_7;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
    last_7 <= last_6;
    value_7 <= table_value;
    slope_7 <= table_slope;
    fraction_7 <= denominator_6[3:0];
    numerator_7 <= numerator_6;
    power_7 <= power_6;
  end

  logic valid_8;
  logic last_8;
  logic [10:0] reciprocal_8;            // 2^19 / mantissa
  logic signed [14:0] numerator_8 [2];
  logic [9:0] power_8;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] slope_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slope_product = {4'd0, slope_7} * {6'd0, fraction_7} + 10'd8;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
    last_8 <= last_7;
    reciprocal_8 <= value_7 - {5'd0, slope_product[9:4]};
    numerator_8 <= numerator_7;
    power_8 <= power_7;
  end

  // STAGE 9 AND 10: SCALING
  // x = 3072 num / den = 3 num_s R >> 9 for a unit constellation of 4096, and
  // the gain is power_s R >> 3 for 65536.
  logic valid_9;
  logic last_9;
  logic signed [26:0] sample_9 [2];
  logic [20:0] gain_9;
  logic [11:0] reciprocal_3;

  assign reciprocal_3 = {1'b0, reciprocal_8} + {reciprocal_8, 1'b0};

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8;
    end
    last_9 <= last_8;
    for (int i = 0; i < 2; i++) begin
      sample_9[i] <= 27'(numerator_8[i]) * $signed({15'd0, reciprocal_3});
    end
    gain_9 <= {11'd0, power_8} * {10'd0, reciprocal_8};
  end

  logic valid_10;
  logic last_10;
  logic [15:0] sample_10 [2];
  logic [15:0] gain_10;
  logic signed [26:0] sample_rounded [2];
  logic [20:0] gain_rounded;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sample_rounded[i] = (sample_9[i] + 27'sd256) >>> 9;
    end
    gain_rounded = (gain_9 + 21'd4) >> 3;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
    last_10 <= last_9;
    for (int i = 0; i < 2; i++) begin
      if (sample_rounded[i] > 27'sd32767) begin
        sample_10[i] <= 16'h7fff;
      end else if (sample_rounded[i] < -27'sd32768) begin
        sample_10[i] <= 16'h8000;
      end else begin
        sample_10[i] <= sample_rounded[i][15:0];
      end
    end
    gain_10 <= (gain_rounded[20:16] != 5'd0) ? 16'hffff : gain_rounded[15:0];
  end

  // SYMBOL GAIN
  logic [25:0] gain_sum;
  logic gain_start;
  logic gain_done;
  logic gain_dividing;
  logic gain_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] gain_quotient;           // a mean of 16-bit gains
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      gain_sum <= '0;
      gain_start <= 1'b0;
    end else begin
      gain_start <= valid_10 && last_10;
      if (valid_10) begin
        gain_sum <= last_10 ? '0 : gain_sum + {10'd0, gain_10};
      end
    end
  end

  logic [25:0] gain_total;

  always_ff @(posedge clk) begin
    if (valid_10 && last_10) begin
      gain_total <= gain_sum + {10'd0, gain_10};
    end
  end

  psrx_divider #(
    .DIVIDEND_WIDTH(26),
    .DIVISOR_WIDTH(10)
  ) u_gain_divider (
    .clk(clk),
    .rst(rst),
    .start(gain_start),
    .dividend(gain_total),
    .divisor(eq_points),
    .done(gain_done),
    .quotient(gain_quotient)
  );

  // OUTPUT FIFO
  logic [32:0] fifo [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  logic head_last;

  assign head_last = fifo[read_pointer][32];
  assign eq_valid = (fifo_count != 4'd0) && !(head_last && !gain_ready);
  assign eq_data = fifo[read_pointer][31:0];
  assign eq_last = head_last;
  assign fifo_read = eq_valid && eq_ready;

  always_ff @(posedge clk) begin
    if (valid_10) begin
      fifo[write_pointer] <= {last_10, sample_10[1], sample_10[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      gain_dividing <= 1'b0;
      gain_ready <= 1'b0;
      eq_first <= 1'b1;
      eq_symbol <= '0;
    end else begin
      if (valid_10) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 3'd1;
        eq_first <= eq_last;
        if (eq_last) begin
          eq_symbol <= eq_symbol + 4'd1;
        end
      end
      fifo_count <= fifo_count + {3'd0, valid_10} - {3'd0, fifo_read};
      if (gain_start) begin
        gain_dividing <= 1'b1;
      end else if (gain_done) begin
        gain_dividing <= 1'b0;
      end
      if (gain_done && gain_dividing) begin
        gain_ready <= 1'b1;
      end else if (fifo_read && eq_last) begin
        gain_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gain_done && gain_dividing) begin
      eq_gain <= gain_quotient[15:0];
    end
  end

endmodule
