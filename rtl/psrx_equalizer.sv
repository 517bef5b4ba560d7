// Two-antenna MMSE equalizer with linear interpolation in time between DMRS estimates, one RE every two cycles.
module psrx_equalizer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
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

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    FETCH_FIRST,
    FETCH_SECOND
  } state_t;

  // SYMBOL SCHEDULE
  // Data symbol k uses DMRS a and a + 1 with weights w1 + w2 = 3, formed as
  // 3 e1 + w2 (e2 - e1), so the interpolated estimate is three times the
  // channel. w2 is -2, -1, 1, 2 or 4: a shift and a sign.
  state_t state;
  logic [3:0] order;
  logic [1:0] dmrs_first;
  logic [1:0] dmrs_second;
  logic [1:0] weight_shift;
  logic weight_negative;

  assign dmrs_first = (order < 4'd4) ? 2'd0 : (order < 4'd6) ? 2'd1 : 2'd2;
  assign dmrs_second = dmrs_first + 2'd1;

  always_comb begin
    case (order)
      4'd0: begin weight_shift = 2'd1; weight_negative = 1'b1; end
      4'd1: begin weight_shift = 2'd0; weight_negative = 1'b1; end
      4'd8: begin weight_shift = 2'd2; weight_negative = 1'b0; end
      default: begin weight_shift = order[0] ? 2'd1 : 2'd0; weight_negative = 1'b0; end
    endcase
  end

  logic symbol_ready;
  logic pipe_empty;

  assign symbol_ready = estimate_ready[dmrs_first] && estimate_ready[dmrs_second] && slot_full[order[1:0]]
                        && pipe_empty;

  // RE FETCH
  // Each RE reads the first estimate row, then the second estimate row
  // together with the RE buffer row; a refused read is repeated.
  logic [6:0] row;
  logic [2:0] position;
  logic [9:0] remaining;
  logic [3:0] reserved;                 // FIFO entries taken or promised
  logic credit;
  logic first_granted;
  logic second_granted;
  logic symbol_done;
  logic [1:0] held_shift;
  logic held_negative;
  logic slot_first;
  logic slot_second;
  logic [26:0] noise;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] noise_sum;               // halved where used
  /* verilator lint_on UNUSEDSIGNAL */
  logic fifo_read;

  assign credit = reserved < 4'(DEPTH);
  assign ce_read_request = (state == FETCH_FIRST && credit) || state == FETCH_SECOND;
  assign ce_read_address = {1'b0, row} + (((state == FETCH_FIRST) ? slot_first : slot_second) ? 8'd120 : 8'd0);
  assign re_read_request = state == FETCH_SECOND;
  assign re_read_slot = order[1:0];
  assign re_read_row = row;
  assign first_granted = state == FETCH_FIRST && credit && ce_read_grant;
  assign second_granted = state == FETCH_SECOND && ce_read_grant && re_read_grant;
  assign symbol_done = remaining == 10'd1;
  assign noise_sum = {1'b0, noise_0} + {1'b0, noise_1};

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      state <= start ? WAIT : IDLE;
      order <= '0;
      slot_release <= 1'b0;
    end else begin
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
          if (first_granted) begin
            state <= FETCH_SECOND;
          end
        end
        FETCH_SECOND: begin
          if (second_granted) begin
            if (symbol_done) begin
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

  // Symbol settings change only once the previous symbol has left the
  // stages that use them.
  always_ff @(posedge clk) begin
    if (state == WAIT && pipe_empty) begin
      row <= '0;
      position <= '0;
      remaining <= eq_points;
      held_shift <= weight_shift;
      held_negative <= weight_negative;
      slot_first <= dmrs_first[0];
      slot_second <= dmrs_second[0];
      noise <= noise_sum[27:1];
    end else if (second_granted) begin
      remaining <= remaining - 10'd1;
      if (position == 3'd4) begin
        position <= '0;
        row <= row + 7'd1;
      end else begin
        position <= position + 3'd1;
      end
    end
    slot_release_index <= order[1:0];
  end

  assign symbols_read = order;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {3'd0, first_granted} - {3'd0, fifo_read};
    end
  end

  assign busy = (state != IDLE) || (reserved != 4'd0);

  // CAPTURE
  logic first_valid;
  logic second_valid;
  logic second_last;
  logic [2:0] fetch_position;
  logic [47:0] first_estimate;
  logic [23:0] second_estimate;         // antenna 0; antenna 1 is held a cycle
  logic [23:0] received;
  logic [47:0] estimate_selected;
  logic [47:0] received_selected;
  logic [23:0] held_received;
  logic [23:0] held_estimate;
  logic first_clk;
  logic held_clk;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_granted;
      second_valid <= second_granted;
    end
    second_last <= symbol_done;
    fetch_position <= position;
  end

  always_comb begin
    estimate_selected = ce_read_data[47:0];
    received_selected = re_read_data[47:0];
    for (int j = 1; j < 5; j++) begin
      if (fetch_position == 3'(j)) begin
        estimate_selected = ce_read_data[48 * j +: 48];
        received_selected = re_read_data[48 * j +: 48];
      end
    end
  end

  psrx_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_estimate <= estimate_selected;
  end

  psrx_clock_gate u_held_gate (
    .clk(clk),
    .enable(second_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_received <= received_selected[47:24];
    held_estimate <= estimate_selected[47:24];
  end

  assign second_estimate = estimate_selected[23:0];
  assign received = received_selected[23:0];

  // STAGE 1: ONE ANTENNA A CYCLE
  logic valid_1;
  logic lane_1;                         // antenna
  logic last_1;
  logic [23:0] received_1;
  logic [23:0] first_1;
  logic [23:0] second_1;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= second_valid || (valid_1 && !lane_1);
    end
    lane_1 <= !second_valid;
    if (second_valid) begin
      last_1 <= second_last;
    end
    received_1 <= second_valid ? received[23:0] : held_received;
    first_1 <= second_valid ? first_estimate[23:0] : first_estimate[47:24];
    second_1 <= second_valid ? second_estimate[23:0] : held_estimate;
  end

  // STAGE 2: INTERPOLATION
  // 3/4 of the channel, saturated to 12 bits.
  logic valid_2;
  logic lane_2;
  logic last_2;
  logic [23:0] received_2;
  logic signed [11:0] channel_2 [2];    // I, Q

  function automatic logic signed [11:0] interpolate(input logic [11:0] first, input logic [11:0] second,
                                                       input logic [1:0] shift, input logic negative);
    logic signed [12:0] difference;
    logic signed [16:0] weighted;
    logic signed [16:0] total;
    logic signed [14:0] quarter;
    difference = $signed({second[11], second}) - $signed({first[11], first});
    weighted = 17'(difference) <<< shift;
    total = 17'($signed(first)) + (17'($signed(first)) <<< 1) + (negative ? -weighted : weighted);
    quarter = 15'(total >>> 2);
    if (quarter > 15'sd2047) begin
      return 12'sd2047;
    end else if (quarter < -15'sd2048) begin
      return -12'sd2048;
    end
    return quarter[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    lane_2 <= lane_1;
    last_2 <= last_1;
    received_2 <= received_1;
    for (int c = 0; c < 2; c++) begin
      channel_2[c] <= interpolate(first_1[12 * c +: 12], second_1[12 * c +: 12], held_shift, held_negative);
    end
  end

  // STAGE 3: PRE-ADDITIONS
  // y conj(h) with three products: k1 = hr (yr + yi), k2 = yi (hi - hr),
  // k3 = yr (hr + hi); I = k1 + k2 and Q = k1 - k3.
  logic valid_3;
  logic lane_3;
  logic last_3;
  logic signed [11:0] received_real_3;
  logic signed [11:0] received_imag_3;
  logic signed [11:0] channel_real_3;
  logic signed [11:0] channel_imag_3;
  logic signed [12:0] received_sum_3;
  logic signed [12:0] channel_difference_3;
  logic signed [12:0] channel_sum_3;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    lane_3 <= lane_2;
    last_3 <= last_2;
    received_real_3 <= received_2[11:0];
    received_imag_3 <= received_2[23:12];
    channel_real_3 <= channel_2[0];
    channel_imag_3 <= channel_2[1];
    received_sum_3 <= 13'($signed(received_2[11:0])) + 13'($signed(received_2[23:12]));
    channel_difference_3 <= 13'(channel_2[1]) - 13'(channel_2[0]);
    channel_sum_3 <= 13'(channel_2[0]) + 13'(channel_2[1]);
  end

  // STAGE 4: PRODUCTS
  logic valid_4;
  logic lane_4;
  logic last_4;
  logic signed [24:0] k1_4;
  logic signed [24:0] k2_4;
  logic signed [24:0] k3_4;
  logic [22:0] square_real_4;
  logic [22:0] square_imag_4;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    lane_4 <= lane_3;
    last_4 <= last_3;
    k1_4 <= channel_real_3 * received_sum_3;
    k2_4 <= received_imag_3 * channel_difference_3;
    k3_4 <= received_real_3 * channel_sum_3;
    square_real_4 <= 23'($unsigned(24'(channel_real_3) * 24'(channel_real_3)));
    square_imag_4 <= 23'($unsigned(24'(channel_imag_3) * 24'(channel_imag_3)));
  end

  // STAGE 5: SUM OVER THE ANTENNAS
  logic complete_5;
  logic last_5;
  logic signed [26:0] numerator_5 [2];
  logic [24:0] power_5;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      complete_5 <= 1'b0;
    end else begin
      complete_5 <= valid_4 && lane_4;
    end
    last_5 <= last_4;
    numerator_5[0] <= (lane_4 ? numerator_5[0] : 27'sd0) + 27'(k1_4) + 27'(k2_4);
    numerator_5[1] <= (lane_4 ? numerator_5[1] : 27'sd0) + 27'(k1_4) - 27'(k3_4);
    power_5 <= (lane_4 ? power_5 : 25'd0) + 25'(square_real_4) + 25'(square_imag_4);
  end

  assign pipe_empty = !(first_valid || second_valid || valid_1 || valid_2 || valid_3 || valid_4 || complete_5);

  // STAGE 6: DENOMINATOR AND LEADING ONE
  logic [27:0] denominator;
  logic [4:0] leading;

  assign denominator = {3'd0, power_5} + {1'b0, noise};

  always_comb begin
    leading = '0;
    for (int i = 0; i < 28; i++) begin
      if (denominator[i]) begin
        leading = 5'(i);
      end
    end
  end

  logic fresh_6;
  logic last_6;
  logic signed [26:0] numerator_6 [2];
  logic [27:0] denominator_6;
  logic [24:0] power_6;
  logic [4:0] shift_6;
  logic stage_6_clk;

  psrx_clock_gate u_stage_6_gate (
    .clk(clk),
    .enable(complete_5),
    .scan_en(scan_en),
    .gated_clk(stage_6_clk)
  );

  always_ff @(posedge stage_6_clk) begin
    last_6 <= last_5;
    numerator_6 <= numerator_5;
    denominator_6 <= denominator;
    power_6 <= power_5;
    shift_6 <= (leading > 5'd9) ? leading - 5'd9 : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      fresh_6 <= 1'b0;
    end else begin
      fresh_6 <= complete_5;
    end
  end

  // STAGE 7: NORMALIZATION
  // The denominator keeps a 10-bit mantissa from 512 to 1023; the numerator
  // moves by the same shift and saturates, which bounds the output near 8.
  // I passes in the first cycle and Q in the second through one shifter.
  logic valid_7;
  logic quadrature_7;
  logic last_7;
  logic signed [14:0] numerator_7;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] denominator_7;            // bit 9 is always set
  logic [9:0] power_7;
  logic [27:0] denominator_shifted;     // below 1024 unless the denominator is small
  logic [24:0] power_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0] numerator_shifted;

  assign denominator_shifted = denominator_6 >> shift_6;
  assign power_shifted = power_6 >> shift_6;
  assign numerator_shifted = (fresh_6 ? numerator_6[0] : numerator_6[1]) >>> shift_6;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= fresh_6 || (valid_7 && !quadrature_7);
    end
    quadrature_7 <= !fresh_6;
    last_7 <= last_6;
    if (fresh_6) begin
      denominator_7 <= denominator_shifted[9] ? denominator_shifted[9:0] : 10'd512;
      power_7 <= denominator_shifted[9] ? power_shifted[9:0] : '0;
    end
    if (numerator_shifted > 27'sd16383) begin
      numerator_7 <= 15'sd16383;
    end else if (numerator_shifted < -27'sd16384) begin
      numerator_7 <= -15'sd16384;
    end else begin
      numerator_7 <= numerator_shifted[14:0];
    end
  end

  // STAGE 8 AND 9: RECIPROCAL
  logic [10:0] table_value;
  logic [5:0] table_slope;

  psrx_equalizer_recip_rom u_recip_rom (
    .index(denominator_7[8:4]),
    .value(table_value),
    .slope(table_slope)
  );

  logic valid_8;
  logic quadrature_8;
  logic last_8;
  logic [10:0] value_8;
  logic [5:0] slope_8;
  logic [3:0] fraction_8;
  logic signed [14:0] numerator_8;
  logic [9:0] power_8;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
    quadrature_8 <= quadrature_7;
    last_8 <= last_7;
    value_8 <= table_value;
    slope_8 <= table_slope;
    fraction_8 <= denominator_7[3:0];
    numerator_8 <= numerator_7;
    power_8 <= power_7;
  end

  logic valid_9;
  logic quadrature_9;
  logic last_9;
  logic [10:0] reciprocal_9;            // 2^19 / mantissa
  logic [11:0] reciprocal_3_9;
  logic signed [14:0] numerator_9;
  logic [9:0] power_9;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] slope_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] reciprocal;

  assign slope_product = {4'd0, slope_8} * {6'd0, fraction_8} + 10'd8;
  assign reciprocal = value_8 - {5'd0, slope_product[9:4]};

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8;
    end
    quadrature_9 <= quadrature_8;
    last_9 <= last_8;
    reciprocal_9 <= reciprocal;
    reciprocal_3_9 <= {1'b0, reciprocal} + {reciprocal, 1'b0};
    numerator_9 <= numerator_8;
    power_9 <= power_8;
  end

  // STAGE 10 AND 11: SCALING
  // x = 3072 num / den = 3 num_s R >> 9 for a unit constellation of 4096, and
  // the gain is power_s R >> 3 for 65536.
  logic valid_10;
  logic quadrature_10;
  logic last_10;
  logic signed [26:0] sample_10;
  logic [16:0] gain_10;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] power_rounded;           // up to 256 x 4
  logic [10:0] reciprocal_rounded;      // up to 128 x 8
  /* verilator lint_on UNUSEDSIGNAL */

  // The gain only feeds a mean over the symbol, so operands of 9 and 8 bits do.
  assign power_rounded = {1'b0, power_9} + 11'd2;
  assign reciprocal_rounded = reciprocal_9 + 11'd4;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
    quadrature_10 <= quadrature_9;
    last_10 <= last_9;
    sample_10 <= 27'(numerator_9) * $signed({15'd0, reciprocal_3_9});
    gain_10 <= {8'd0, power_rounded[10:2]} * {9'd0, reciprocal_rounded[10:3]};
  end

  logic valid_11;
  logic quadrature_11;
  logic last_11;
  logic [15:0] sample_11;
  logic [15:0] gain_11;
  logic signed [26:0] sample_rounded;
  logic [18:0] gain_rounded;

  assign sample_rounded = (sample_10 + 27'sd256) >>> 9;
  assign gain_rounded = {gain_10, 2'd0};

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      valid_11 <= 1'b0;
    end else begin
      valid_11 <= valid_10;
    end
    quadrature_11 <= quadrature_10;
    last_11 <= last_10;
    if (sample_rounded > 27'sd32767) begin
      sample_11 <= 16'h7fff;
    end else if (sample_rounded < -27'sd32768) begin
      sample_11 <= 16'h8000;
    end else begin
      sample_11 <= sample_rounded[15:0];
    end
    if (!quadrature_10) begin
      gain_11 <= (gain_rounded[18:16] != 3'd0) ? 16'hffff : gain_rounded[15:0];
    end
  end

  logic [15:0] sample_real;
  logic sample_write;

  always_ff @(posedge clk) begin
    if (valid_11 && !quadrature_11) begin
      sample_real <= sample_11;
    end
  end

  assign sample_write = valid_11 && quadrature_11;

  // SYMBOL GAIN
  logic [25:0] gain_sum;
  logic gain_start;
  logic gain_done;
  logic gain_dividing;
  logic gain_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] gain_quotient;           // a mean of 16-bit gains
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] gain_total;

  assign gain_total = gain_sum + {10'd0, gain_11};
  assign gain_start = sample_write && last_11 && !flush_subframe && !start;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      gain_sum <= '0;
    end else if (sample_write) begin
      gain_sum <= last_11 ? '0 : gain_total;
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

  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo
    logic entry_clk;
    logic [32:0] value;

    psrx_clock_gate u_gate (
      .clk(clk),
      .enable(sample_write && write_pointer == 3'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {last_11, sample_11, sample_real};
    end

    assign fifo[e] = value;
  end

  assign head_last = fifo[read_pointer][32];
  assign eq_valid = (fifo_count != 4'd0) && !(head_last && !gain_ready);
  assign eq_data = fifo[read_pointer][31:0];
  assign eq_last = head_last;
  assign fifo_read = eq_valid && eq_ready;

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
      if (sample_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 3'd1;
        eq_first <= eq_last;
        if (eq_last) begin
          eq_symbol <= eq_symbol + 4'd1;
        end
      end
      fifo_count <= fifo_count + {3'd0, sample_write} - {3'd0, fifo_read};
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
