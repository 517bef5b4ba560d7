// Channel estimator: least squares on the DMRS rows in the CE memory, frequency smoothing in place and the noise estimate.
module psrx_chest (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,                  // subframe taken
  input  logic flush_subframe,         // subframe dropped
  input  logic [9:0] zc_length,
  input  logic [3:0] cyclic_shift,
  input  logic occ,
  input  logic [39:0] roots,           // q3, q2, q1, q0
  input  logic [9:0] points,           // allocated subcarriers, 12 N_PRB

  // DMRS ROWS FROM THE INGRESS
  input  logic dmrs_start,
  input  logic [1:0] dmrs_index,
  input  logic [6:0] dmrs_rows,
  input  logic dmrs_complete,

  // CE MEMORY PORT
  output logic ce_request,
  output logic ce_write,
  output logic [7:0] ce_address,
  output logic estimate_shift,         // into the row register of the CE memory
  output logic [11:0] estimate_value,
  input  logic ce_grant,
  input  logic [239:0] ce_read_data,

  output logic busy,
  output logic [3:0] estimate_ready,
  output logic [26:0] noise_0,         // 9/16 of the noise variance, CE slot 0
  output logic [26:0] noise_1
);

  // SUBFRAME CONSTANTS
  logic [9:0] points_less_1;
  logic [9:0] points_less_2;
  logic [6:0] row_total;               // rows a symbol, 5 subcarriers each
  logic [1:0] index_held;

  always_ff @(posedge clk) begin
    if (start) begin
      points_less_1 <= points - 10'd1;
      points_less_2 <= points - 10'd2;
    end
    if (dmrs_start) begin
      index_held <= dmrs_index;
    end
  end

  // Rows of 5 subcarriers: (N + 4) / 5 as (N + 4) x 205 / 1024, exact up to 600
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] row_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_product = ({9'd0, points} + 19'd4) * 19'd205;

  always_ff @(posedge clk) begin
    if (start) begin
      row_total <= row_product[16:10];
    end
  end

  // DIVIDER
  // One divider serves q / N_ZC at each DMRS start and the noise
  // normalization at the end of each pass; they never overlap.
  logic divider_start;
  logic [37:0] divider_dividend;
  logic [14:0] divider_divisor;
  logic divider_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] quotient;                // 28 bits of q / N_ZC, 32 of the noise
  /* verilator lint_on UNUSEDSIGNAL */

  psrx_divider #(
    .DIVIDEND_WIDTH(38),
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

  // PASS CONTROL
  typedef enum logic [2:0] {
    IDLE,
    ROOT,
    RUN,
    DRAIN,
    NOISE_SCALE,
    NOISE
  } state_t;

  state_t state;
  logic [9:0] subcarrier;              // step in the pass
  logic [6:0] read_row;
  logic [2:0] read_position;
  logic [3:0] timer;
  logic [3:0] step_length;
  logic dummy;                         // past the allocation: zeros, no read
  logic row_available;
  logic read_wanted;
  logic read_granted;
  logic pass_steps_done;
  logic write_pending;
  logic [6:0] write_row;
  logic [2:0] drain_count;
  logic [29:0] noise_sum;
  logic [9:0] last_step;

  assign last_step = 10'({row_total, 2'b00} + {3'd0, row_total} + 10'd1);
  assign dummy = subcarrier >= points;
  assign row_available = dmrs_complete || dmrs_rows > read_row;
  assign read_wanted = state == RUN && timer == 4'd0 && !pass_steps_done && !dummy && row_available;
  assign read_granted = read_wanted && ce_grant && !write_pending;
  // A subcarrier takes eight cycles, two a component. The step after the one
  // that completes a CE row is three cycles longer, so the row write finds a
  // gap in the estimate stream even behind two DMRS row writes of the ingress.
  assign step_length = (read_position == 3'd1 && read_row != 7'd0) ? 4'd10 : 4'd7;

  logic step_go;

  assign step_go = state == RUN && timer == 4'd0 && !pass_steps_done && (read_granted || dummy);

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || start) begin
      state <= IDLE;
      estimate_ready <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (dmrs_start) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (divider_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (pass_steps_done && !write_pending && write_row == row_total) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 3'd7) begin
            state <= NOISE_SCALE;
          end
        end
        NOISE_SCALE: begin
          state <= NOISE;
        end
        NOISE: begin
          if (divider_done) begin
            state <= IDLE;
            estimate_ready[index_held] <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (state == ROOT) begin
      subcarrier <= '0;
      read_row <= '0;
      read_position <= '0;
      timer <= '0;
      pass_steps_done <= 1'b0;
      drain_count <= '0;
    end else begin
      if (step_go) begin
        timer <= 4'd1;
      end else if (timer != 4'd0) begin
        timer <= (timer == step_length) ? 4'd0 : timer + 4'd1;
      end
      if (timer != 4'd0 && timer == step_length) begin
        subcarrier <= subcarrier + 10'd1;
        pass_steps_done <= subcarrier == last_step;
        if (read_position == 3'd4) begin
          read_position <= '0;
          read_row <= read_row + 7'd1;
        end else begin
          read_position <= read_position + 3'd1;
        end
      end
      if (state == DRAIN) begin
        drain_count <= drain_count + 3'd1;
      end
    end
  end

  // ZADOFF-CHU REFERENCE
  // The reference of a subcarrier is presented two cycles after its read,
  // and the sequence moves on in the cycle after.
  logic signed [8:0] ref_cos;
  logic signed [8:0] ref_sin;

  psrx_zc_gen u_zc_gen (
    .clk(clk),
    .scan_en(scan_en),
    .start(state == ROOT && divider_done),
    .root_turns(quotient[27:0]),
    .zc_length(zc_length),
    .cyclic_shift(cyclic_shift),
    .negate(occ & index_held[0]),
    .advance(timer == 4'd3),
    .fetch_sin(timer == 4'd1),
    .load(timer == 4'd2),
    .ref_cos(ref_cos),
    .ref_sin(ref_sin)
  );

  // RECEIVED SUBCARRIER
  logic fetched;
  logic fetched_dummy;
  logic [2:0] fetched_position;
  logic [47:0] received;
  logic received_clk;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      fetched <= 1'b0;
    end else begin
      fetched <= step_go;
    end
    fetched_dummy <= dummy;
    fetched_position <= read_position;
  end

  psrx_clock_gate u_received_gate (
    .clk(clk),
    .enable(fetched),
    .scan_en(scan_en),
    .gated_clk(received_clk)
  );

  logic [47:0] received_selected;

  always_comb begin
    received_selected = ce_read_data[47:0];
    for (int j = 1; j < 5; j++) begin
      if (fetched_position == 3'(j)) begin
        received_selected = ce_read_data[48 * j +: 48];
      end
    end
  end

  always_ff @(posedge received_clk) begin
    received <= fetched_dummy ? 48'd0 : received_selected;
  end

  // LEAST SQUARES, ONE PRODUCT A CYCLE
  // Antenna 0 I and Q, then antenna 1; I = yr c + yi s and Q = yi c - yr s
  // for the reference c + js, the cosine product first.
  logic [2:0] half;                     // component and product within the burst
  logic burst_active;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      burst_active <= 1'b0;
      half <= '0;
    end else if (fetched) begin
      burst_active <= 1'b1;
      half <= '0;
    end else if (burst_active) begin
      half <= half + 3'd1;
      burst_active <= half != 3'd7;
    end
  end

  logic select_valid;
  logic select_second;
  logic select_imag;
  logic signed [11:0] operand;
  logic [11:0] part_real;
  logic [11:0] part_imag;

  assign part_real = half[2] ? received[35:24] : received[11:0];
  assign part_imag = half[2] ? received[47:36] : received[23:12];

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= burst_active;
    end
    select_second <= half[0];
    select_imag <= half[1];
    operand <= (half[1] ^ half[0]) ? part_imag : part_real;
  end

  logic product_valid;
  logic product_second;
  logic product_imag;
  logic signed [20:0] product;
  logic signed [8:0] coefficient;

  assign coefficient = select_second ? ref_sin : ref_cos;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
    product_second <= select_second;
    product_imag <= select_imag;
    product <= operand * coefficient;
  end

  logic ls_valid;
  logic signed [13:0] ls;               // twice the channel, one fraction bit
  logic signed [20:0] product_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] ls_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ls_sum = (product_imag ? 22'(product_first) - 22'(product) : 22'(product_first) + 22'(product)) + 22'sd32;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= product_valid && product_second;
    end
    if (!product_second) begin
      product_first <= product;
    end
    ls <= ls_sum[19:6];
  end

  // SMOOTHING WINDOW
  // Five subcarriers of four components; the centre of the estimate is tap 8.
  // Three or one subcarrier at the allocation edges, so that the window stays
  // centred.
  logic signed [13:0] window [20];
  logic window_clk;
  logic [3:0] fill;
  logic [1:0] estimate_component;
  logic [9:0] estimate_index;

  psrx_clock_gate u_window_gate (
    .clk(clk),
    .enable(ls_valid),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= ls;
    for (int i = 1; i < 20; i++) begin
      window[i] <= window[i-1];
    end
  end

  logic emit_0;
  logic edge_0;                         // window of one
  logic near_edge_0;                    // window of three
  logic real_0;                         // inside the allocation

  always_ff @(posedge clk) begin
    if (state == ROOT) begin
      fill <= '0;
      estimate_component <= '0;
      estimate_index <= '0;
    end else if (ls_valid) begin
      if (fill != 4'd8) begin
        fill <= fill + 4'd1;
      end else begin
        estimate_component <= estimate_component + 2'd1;
        if (estimate_component == 2'd3) begin
          estimate_index <= estimate_index + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_0 <= 1'b0;
    end else begin
      emit_0 <= ls_valid && fill == 4'd8;
    end
    edge_0 <= estimate_index == 10'd0 || estimate_index == points_less_1;
    near_edge_0 <= estimate_index == 10'd1 || estimate_index == points_less_2;
    real_0 <= estimate_index < points;
  end

  // STAGE 1: PAIR SUMS
  logic emit_1;
  logic edge_1;
  logic near_edge_1;
  logic real_1;
  logic signed [14:0] outer_1;
  logic signed [14:0] inner_1;
  logic signed [13:0] centre_1;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_1 <= 1'b0;
    end else begin
      emit_1 <= emit_0;
    end
    edge_1 <= edge_0;
    near_edge_1 <= near_edge_0;
    real_1 <= real_0;
    outer_1 <= 15'(window[0]) + 15'(window[16]);
    inner_1 <= 15'(window[4]) + 15'(window[12]);
    centre_1 <= window[8];
  end

  // STAGE 2: WINDOW SUM
  logic emit_2;
  logic edge_2;
  logic near_edge_2;
  logic real_2;
  logic signed [16:0] sum_2;
  logic signed [13:0] centre_2;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_2 <= 1'b0;
    end else begin
      emit_2 <= emit_1;
    end
    edge_2 <= edge_1;
    near_edge_2 <= near_edge_1;
    real_2 <= real_1;
    sum_2 <= ((edge_1 || near_edge_1) ? 17'sd0 : 17'(outer_1)) + (edge_1 ? 17'sd0 : 17'(inner_1)) + 17'(centre_1);
    centre_2 <= centre_1;
  end

  // STAGE 3 AND 4: DIVISION BY THE WINDOW LENGTH
  // One fifth is 3 x 0x111 / 2^12 and one third 5 x 0x111 / 2^12.
  logic emit_3;
  logic edge_3;
  logic real_3;
  logic signed [19:0] scaled_3;
  logic signed [13:0] centre_3;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_3 <= 1'b0;
    end else begin
      emit_3 <= emit_2;
    end
    edge_3 <= edge_2;
    real_3 <= real_2;
    scaled_3 <= near_edge_2 ? 20'(sum_2) + (20'(sum_2) <<< 2) : 20'(sum_2) + (20'(sum_2) <<< 1);
    centre_3 <= centre_2;
  end

  logic emit_4;
  logic real_4;
  logic signed [13:0] smooth_4;
  logic signed [13:0] centre_4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] product_3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_3 = 30'(scaled_3) + (30'(scaled_3) <<< 4) + (30'(scaled_3) <<< 8) + 30'sd2048;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_4 <= 1'b0;
    end else begin
      emit_4 <= emit_3;
    end
    real_4 <= real_3;
    smooth_4 <= edge_3 ? centre_3 : product_3[25:12];
    centre_4 <= centre_3;
  end

  // STAGE 5: ESTIMATE AND DEVIATION
  logic emit_5;
  logic real_5;
  logic [11:0] estimate_5;
  logic signed [9:0] deviation_5;
  logic signed [14:0] deviation;
  logic signed [14:0] rounded;

  assign deviation = 15'(centre_4) - 15'(smooth_4);
  assign rounded = (15'(smooth_4) + 15'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_5 <= 1'b0;
    end else begin
      emit_5 <= emit_4;
    end
    real_5 <= real_4;
    if (rounded > 15'sd2047) begin
      estimate_5 <= 12'h7ff;
    end else if (rounded < -15'sd2048) begin
      estimate_5 <= 12'h800;
    end else begin
      estimate_5 <= rounded[11:0];
    end
    if (deviation > 15'sd511) begin
      deviation_5 <= 10'sd511;
    end else if (deviation < -15'sd511) begin
      deviation_5 <= -10'sd511;
    end else begin
      deviation_5 <= deviation[9:0];
    end
  end

  // CE ROW OF ESTIMATES
  // The row register sits in the CE memory; twenty components fill a row.
  logic [4:0] row_fill;

  assign estimate_shift = emit_5;
  assign estimate_value = estimate_5;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe || state == ROOT) begin
      row_fill <= '0;
      write_pending <= 1'b0;
      write_row <= '0;
    end else begin
      if (emit_5) begin
        row_fill <= (row_fill == 5'd19) ? 5'd0 : row_fill + 5'd1;
      end
      if (emit_5 && row_fill == 5'd19) begin
        write_pending <= 1'b1;
      end else if (write_pending && ce_grant) begin
        write_pending <= 1'b0;
        write_row <= write_row + 7'd1;
      end
    end
  end

  assign ce_request = write_pending || read_wanted;
  assign ce_write = write_pending;
  assign ce_address = {1'b0, write_pending ? write_row : read_row} + (index_held[0] ? 8'd120 : 8'd0);

  // NOISE SUM
  logic emit_6;
  logic [17:0] square_6;

  always_ff @(posedge clk) begin
    if (rst || flush_subframe) begin
      emit_6 <= 1'b0;
    end else begin
      emit_6 <= emit_5 && real_5;
    end
    square_6 <= 18'($unsigned(20'(deviation_5) * 20'(deviation_5)));
  end

  // NOISE NORMALIZATION
  // Noise of the equalizer's scaled estimates, 9/16 sigma^2, from the sum of
  // squared deviations: sum x 45 / 16 / (32 N). The factor 45 is applied in
  // place as 9 and then 5, once the pass has ended.
  always_ff @(posedge clk) begin
    if (state == ROOT) begin
      noise_sum <= '0;
    end else if (emit_6) begin
      noise_sum <= noise_sum + 30'(square_6);
    end
  end

  logic [35:0] noise_product;

  always_ff @(posedge clk) begin
    if (state == DRAIN && drain_count == 3'd5) begin
      noise_product <= {6'd0, noise_sum} + {3'd0, noise_sum, 3'd0};
    end else if (state == DRAIN && drain_count == 3'd6) begin
      noise_product <= noise_product + {noise_product[33:0], 2'd0};
    end
  end

  always_comb begin
    divider_start = 1'b0;
    divider_dividend = {roots[10 * dmrs_index +: 10], 28'd0};
    divider_divisor = {5'd0, zc_length};
    if (state == IDLE && dmrs_start) begin
      divider_start = 1'b1;
    end else if (state == NOISE_SCALE) begin
      divider_start = 1'b1;
      divider_dividend = {6'd0, noise_product[35:4]};
      divider_divisor = {points, 5'd0};
    end
  end

  logic [26:0] noise_new;
  logic noise_0_clk;
  logic noise_1_clk;

  assign noise_new = (quotient[31:27] != 5'd0) ? '1 : quotient[26:0];

  psrx_clock_gate u_noise_0_gate (
    .clk(clk),
    .enable(state == NOISE && divider_done && !index_held[0]),
    .scan_en(scan_en),
    .gated_clk(noise_0_clk)
  );

  psrx_clock_gate u_noise_1_gate (
    .clk(clk),
    .enable(state == NOISE && divider_done && index_held[0]),
    .scan_en(scan_en),
    .gated_clk(noise_1_clk)
  );

  always_ff @(posedge noise_0_clk) begin
    noise_0 <= noise_new;
  end

  always_ff @(posedge noise_1_clk) begin
    noise_1 <= noise_new;
  end

endmodule
