// Channel estimator: least-squares estimate on each DMRS symbol, frequency smoothing, noise estimate and CE memory writes.
module psrx_chest (
  input  logic clk,
  input  logic rst,
  input  logic start,                  // subframe taken
  input  logic flush_subframe,        // subframe dropped
  input  logic [9:0] zc_length,
  input  logic [3:0] cyclic_shift,
  input  logic occ,
  input  logic [39:0] roots,           // q3, q2, q1, q0
  input  logic [9:0] points,           // allocated subcarriers, 12 N_PRB
  input  logic dmrs_start,
  input  logic [1:0] dmrs_index,
  input  logic dmrs_valid,
  input  logic [47:0] dmrs_data,
  input  logic dmrs_last,
  output logic ce_write,
  output logic [7:0] ce_address,
  output logic [239:0] ce_data,
  output logic [3:0] estimate_ready,
  output logic [26:0] noise_0,         // 9/16 of the noise variance, CE slot 0
  output logic [26:0] noise_1
);

  // SUBFRAME CONSTANTS
  logic [9:0] points_plus_1;
  logic [9:0] points_plus_2;
  logic [1:0] index_held;

  always_ff @(posedge clk) begin
    if (start) begin
      points_plus_1 <= points + 10'd1;
      points_plus_2 <= points + 10'd2;
    end
    if (dmrs_start) begin
      index_held <= dmrs_index;
    end
  end

  // DIVIDER
  // One divider serves the Zadoff-Chu reciprocal at the subframe start and the
  // noise normalization after each DMRS symbol; they are symbols apart.
  logic divider_start;
  logic [31:0] divider_dividend;
  logic [14:0] divider_divisor;
  logic divider_done;
  logic [31:0] quotient;
  logic noise_division;
  logic [21:0] reciprocal;

  psrx_divider #(
    .DIVIDEND_WIDTH(32),
    .DIVISOR_WIDTH(15)
  ) u_divider (
    .clk(clk),
    .rst(rst),
    .start(divider_start),
    .dividend(divider_dividend),
    .divisor(divider_divisor),
    .done(divider_done),
    .quotient(quotient)
  );

  // ZADOFF-CHU SEQUENCE
  logic [9:0] root;
  logic zc_valid;
  logic [15:0] zc_real;
  logic [15:0] zc_imag;

  assign root = roots[10 * dmrs_index +: 10];

  psrx_zc_gen u_zc_gen (
    .clk(clk),
    .rst(rst),
    .start(dmrs_start),
    .root(root),
    .zc_length(zc_length),
    .cyclic_shift(cyclic_shift),
    .negate(occ & dmrs_index[0]),
    .reciprocal(reciprocal),
    .step(dmrs_valid),
    .out_valid(zc_valid),
    .out_real(zc_real),
    .out_imag(zc_imag)
  );

  // RECEIVED DMRS DELAY
  // Seven stages, the generator's latency from its step.
  localparam int DELAY = 7;

  logic [47:0] delay_data [DELAY];
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_last;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], dmrs_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= dmrs_data;
    delay_last[0] <= dmrs_last;
    for (int i = 1; i < DELAY; i++) begin
      delay_data[i] <= delay_data[i-1];
      delay_last[i] <= delay_last[i-1];
    end
  end

  // LEAST SQUARES
  // The DMRS value keeps 10 bits (256 for 1); the estimate keeps one fraction bit.
  logic signed [9:0] reference_real;
  logic signed [9:0] reference_imag;
  logic signed [13:0] ls [4];           // antenna 0 I, Q, antenna 1 I, Q
  logic [1:0] ls_valid_pipe;
  logic [1:0] ls_last_pipe;
  logic ls_valid;
  logic ls_last;

  assign reference_real = 10'($signed(zc_real) >>> 6);
  assign reference_imag = 10'($signed(zc_imag) >>> 6);

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_ls
    psrx_complex_multiply #(
      .A_WIDTH(12),
      .B_WIDTH(10),
      .SHIFT(7),
      .OUT_WIDTH(14)
    ) u_multiply (
      .clk(clk),
      .a_real(delay_data[DELAY-1][24 * antenna +: 12]),
      .a_imag(delay_data[DELAY-1][24 * antenna + 12 +: 12]),
      .b_real(reference_real),
      .b_imag(reference_imag),
      .out_real(ls[2 * antenna]),
      .out_imag(ls[2 * antenna + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      ls_valid_pipe <= '0;
    end else begin
      ls_valid_pipe <= {ls_valid_pipe[0], zc_valid && delay_valid[DELAY-1]};
    end
    ls_last_pipe <= {ls_last_pipe[0], delay_last[DELAY-1]};
  end

  assign ls_valid = ls_valid_pipe[1];
  assign ls_last = ls_last_pipe[1];

  // SMOOTHING WINDOW
  // Five subcarriers around the centre, three or one at the allocation edges so
  // that the window stays centred.
  logic signed [13:0] window [5][4];
  logic [10:0] fill;
  logic [1:0] flush;
  logic window_shift;
  logic [10:0] fill_next;

  assign window_shift = ls_valid || (flush != 2'd0);
  assign fill_next = fill + 11'd1;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || dmrs_start) begin
      fill <= '0;
      flush <= '0;
    end else if (window_shift) begin
      fill <= fill_next;
      if (ls_valid && ls_last) begin
        flush <= 2'd2;
      end else if (flush != 2'd0) begin
        flush <= flush - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_shift) begin
      for (int c = 0; c < 4; c++) begin
        window[0][c] <= ls[c];
        for (int i = 1; i < 5; i++) begin
          window[i][c] <= window[i-1][c];
        end
      end
    end
  end

  logic emit_0;
  logic edge_0;                         // window of one
  logic near_edge_0;                    // window of three
  logic last_0;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_0 <= 1'b0;
    end else begin
      emit_0 <= window_shift && (fill_next >= 11'd3);
    end
    edge_0 <= (fill_next == 11'd3) || (fill_next == {1'b0, points_plus_2});
    near_edge_0 <= (fill_next == 11'd4) || (fill_next == {1'b0, points_plus_1});
    last_0 <= (fill_next == {1'b0, points_plus_2});
  end

  // STAGE 1: PAIR SUMS
  logic emit_1;
  logic edge_1;
  logic near_edge_1;
  logic last_1;
  logic signed [14:0] outer_1 [4];
  logic signed [14:0] inner_1 [4];
  logic signed [13:0] centre_1 [4];

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_1 <= 1'b0;
    end else begin
      emit_1 <= emit_0;
    end
    edge_1 <= edge_0;
    near_edge_1 <= near_edge_0;
    last_1 <= last_0;
    for (int c = 0; c < 4; c++) begin
      outer_1[c] <= 15'(window[0][c]) + 15'(window[4][c]);
      inner_1[c] <= 15'(window[1][c]) + 15'(window[3][c]);
      centre_1[c] <= window[2][c];
    end
  end

  // STAGE 2: WINDOW SUM
  logic emit_2;
  logic edge_2;
  logic near_edge_2;
  logic last_2;
  logic signed [16:0] sum_2 [4];
  logic signed [13:0] centre_2 [4];

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_2 <= 1'b0;
    end else begin
      emit_2 <= emit_1;
    end
    edge_2 <= edge_1;
    near_edge_2 <= near_edge_1;
    last_2 <= last_1;
    for (int c = 0; c < 4; c++) begin
      sum_2[c] <= ((edge_1 || near_edge_1) ? 17'sd0 : 17'(outer_1[c])) + (edge_1 ? 17'sd0 : 17'(inner_1[c]))
                  + 17'(centre_1[c]);
      centre_2[c] <= centre_1[c];
    end
  end

  // STAGE 3 AND 4: DIVISION BY THE WINDOW LENGTH
  // One fifth is 3 x 0x111 / 2^12 and one third 5 x 0x111 / 2^12.
  logic emit_3;
  logic edge_3;
  logic last_3;
  logic signed [19:0] scaled_3 [4];
  logic signed [13:0] centre_3 [4];

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_3 <= 1'b0;
    end else begin
      emit_3 <= emit_2;
    end
    edge_3 <= edge_2;
    last_3 <= last_2;
    for (int c = 0; c < 4; c++) begin
      scaled_3[c] <= near_edge_2 ? 20'(sum_2[c]) + (20'(sum_2[c]) <<< 2) : 20'(sum_2[c]) + (20'(sum_2[c]) <<< 1);
      centre_3[c] <= centre_2[c];
    end
  end

  logic emit_4;
  logic last_4;
  logic signed [13:0] smooth_4 [4];
  logic signed [13:0] centre_4 [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] product_3 [4];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      product_3[c] = 30'(scaled_3[c]) + (30'(scaled_3[c]) <<< 4) + (30'(scaled_3[c]) <<< 8) + 30'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_4 <= 1'b0;
    end else begin
      emit_4 <= emit_3;
    end
    last_4 <= last_3;
    for (int c = 0; c < 4; c++) begin
      smooth_4[c] <= edge_3 ? centre_3[c] : product_3[c][25:12];
      centre_4[c] <= centre_3[c];
    end
  end

  // STAGE 5: ESTIMATE AND DEVIATION
  logic emit_5;
  logic last_5;
  logic [47:0] estimate_5;
  logic signed [9:0] deviation_5 [4];
  logic signed [14:0] deviation [4];
  logic signed [14:0] rounded [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      deviation[c] = 15'(centre_4[c]) - 15'(smooth_4[c]);
      rounded[c] = (15'(smooth_4[c]) + 15'sd1) >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_5 <= 1'b0;
    end else begin
      emit_5 <= emit_4;
    end
    last_5 <= last_4;
    for (int c = 0; c < 4; c++) begin
      if (rounded[c] > 15'sd2047) begin
        estimate_5[12 * c +: 12] <= 12'h7ff;
      end else if (rounded[c] < -15'sd2048) begin
        estimate_5[12 * c +: 12] <= 12'h800;
      end else begin
        estimate_5[12 * c +: 12] <= rounded[c][11:0];
      end
      if (deviation[c] > 15'sd511) begin
        deviation_5[c] <= 10'sd511;
      end else if (deviation[c] < -15'sd511) begin
        deviation_5[c] <= -10'sd511;
      end else begin
        deviation_5[c] <= deviation[c][9:0];
      end
    end
  end

  // CE MEMORY ROWS
  // The fifth estimate and the four held ones go to the memory directly.
  logic [47:0] row [4];
  logic [2:0] row_position;
  logic [6:0] row_index;
  logic [239:0] row_data;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      row_data[48 * j +: 48] = (j == 4 || 3'(j) == row_position) ? estimate_5 : row[j];
    end
  end

  assign ce_write = emit_5 && (row_position == 3'd4 || last_5) && !flush_subframe;
  assign ce_data = row_data;
  assign ce_address = index_held[0] ? 8'd120 + {1'b0, row_index} : {1'b0, row_index};

  always_ff @(posedge clk) begin
    if (dmrs_start) begin
      row_position <= '0;
      row_index <= '0;
    end else if (emit_5) begin
      if (row_position == 3'd4) begin
        row_position <= '0;
        row_index <= row_index + 7'd1;
      end else begin
        row_position <= row_position + 3'd1;
      end
      for (int j = 0; j < 4; j++) begin
        if (3'(j) == row_position) begin
          row[j] <= estimate_5;
        end
      end
    end
  end

  // NOISE SUM
  logic emit_6;
  logic last_6;
  logic [17:0] square_6 [4];
  logic emit_7;
  logic last_7;
  logic [19:0] square_sum_7;
  logic [29:0] noise_sum;
  logic noise_sum_done;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_6 <= 1'b0;
      emit_7 <= 1'b0;
    end else begin
      emit_6 <= emit_5;
      emit_7 <= emit_6;
    end
    last_6 <= last_5;
    last_7 <= last_6;
    for (int c = 0; c < 4; c++) begin
      square_6[c] <= 18'($unsigned(20'(deviation_5[c]) * 20'(deviation_5[c])));
    end
    square_sum_7 <= 20'(square_6[0]) + 20'(square_6[1]) + 20'(square_6[2]) + 20'(square_6[3]);
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      noise_sum_done <= 1'b0;
    end else begin
      noise_sum_done <= emit_7 && last_7;
    end
    if (dmrs_start) begin
      noise_sum <= '0;
    end else if (emit_7) begin
      noise_sum <= noise_sum + 30'(square_sum_7);
    end
  end

  // NOISE NORMALIZATION
  // Noise of the equalizer's scaled estimates, 9/16 sigma^2, from the sum of
  // squared deviations: sum x 45 / 16 / (32 N).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] noise_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic noise_product_valid;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      noise_product_valid <= 1'b0;
    end else begin
      noise_product_valid <= noise_sum_done;
    end
    noise_product <= ({6'd0, noise_sum} <<< 5) + ({6'd0, noise_sum} <<< 3) + ({6'd0, noise_sum} <<< 2)
                     + {6'd0, noise_sum};
  end

  always_comb begin
    divider_start = 1'b0;
    divider_dividend = 32'd1 << 26;
    divider_divisor = {5'd0, zc_length};
    if (start) begin
      divider_start = 1'b1;
    end else if (noise_product_valid) begin
      divider_start = 1'b1;
      divider_dividend = noise_product[35:4];
      divider_divisor = {points, 5'd0};
    end
  end

  logic reciprocal_division;

  always_ff @(posedge clk) begin
    if (rst) begin
      reciprocal_division <= 1'b0;
    end else if (start) begin
      reciprocal_division <= 1'b1;
    end else if (divider_done) begin
      reciprocal_division <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || flush_subframe) begin
      noise_division <= 1'b0;
      estimate_ready <= '0;
    end else begin
      if (noise_product_valid) begin
        noise_division <= 1'b1;
      end else if (divider_done) begin
        noise_division <= 1'b0;
      end
      if (divider_done && noise_division) begin
        estimate_ready[index_held] <= 1'b1;
      end
    end
    if (divider_done && reciprocal_division) begin
      reciprocal <= quotient[21:0];
    end
    if (divider_done && noise_division) begin
      if (index_held[0]) begin
        noise_1 <= (quotient[31:27] != 5'd0) ? '1 : quotient[26:0];
      end else begin
        noise_0 <= (quotient[31:27] != 5'd0) ? '1 : quotient[26:0];
      end
    end
  end

endmodule
