// LTE turbo decoder: four SISOs in lockstep over the LLR and extrinsic memories.
module psrx_turbo_decoder #(
  parameter int WINDOW = psrx_pkg::SISO_WINDOW,
  localparam int INDEX_WIDTH = $clog2(WINDOW),
  localparam int METRIC_WIDTH = 10,
  localparam int STATE_WIDTH = 8 * METRIC_WIDTH
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // command
  input  logic dec_start,
  input  logic [12:0] dec_k,
  input  logic [1:0] dec_cb,
  input  logic dec_first_cb,
  input  logic dec_last_cb,
  input  logic dec_crc24b,
  input  logic [7:0] dec_tag,
  input  logic [71:0] dec_tail,
  input  logic dec_abort,
  output logic llr_busy,
  output logic dec_busy,
  output logic dec_done,
  output logic dec_cb_crc_ok,
  output logic dec_tb_crc_ok,

  // load port of LLR A and B
  input  logic llr_a_en,
  input  logic llr_a_we,
  input  logic [10:0] llr_a_addr,
  input  logic [38:0] llr_a_wdata,
  output logic [38:0] llr_a_rdata,
  input  logic llr_b_en,
  input  logic llr_b_we,
  input  logic [10:0] llr_b_addr,
  input  logic [38:0] llr_b_wdata,
  output logic [38:0] llr_b_rdata,

  // decoded blocks
  output logic db_valid,
  input  logic db_ready,
  output logic [63:0] db_data,
  output logic [7:0] db_keep,
  output logic db_last,
  output logic [15:0] db_user
);

  localparam int HALVES = 2 * psrx_pkg::ITERATIONS;
  localparam int WRITE_DELAY = 2 * WINDOW + 8;   // read address to extrinsic write address
  // States other than 0 start 64 below it, no further, so that the extrinsic
  // terms of the first two steps also stay within the modulo range.
  localparam logic [METRIC_WIDTH-1:0] UNLIKELY = METRIC_WIDTH'(-64);

  // COMMAND
  logic pending;
  logic [12:0] command_k;
  logic [1:0] command_cb;
  logic command_first;
  logic command_last;
  logic command_crc24b;
  logic [7:0] command_tag;
  logic [71:0] command_tail;
  logic half_done;
  logic last_reads_done;
  logic accept;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    HALF_WAIT,
    HALF_RUN
  } phase_t;

  phase_t phase;

  assign accept = dec_start && !llr_busy;

  always_ff @(posedge clk) begin
    if (rst || dec_abort) begin
      pending <= 1'b0;
      llr_busy <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
        llr_busy <= 1'b1;
      end else if (phase == IDLE) begin
        pending <= 1'b0;
      end
      if (last_reads_done) begin
        llr_busy <= 1'b0;
      end
    end
    if (accept) begin
      command_k <= dec_k;
      command_cb <= dec_cb;
      command_first <= dec_first_cb;
      command_last <= dec_last_cb;
      command_crc24b <= dec_crc24b;
      command_tag <= dec_tag;
      command_tail <= dec_tail;
    end
  end

  // CODE BLOCK SETUP
  // The window count comes from repeated subtraction, and the QPP increments
  // are split into field (div M) and row (mod M) by at most three subtractions.
  logic [12:0] k;
  logic [10:0] quarter;
  logic [71:0] tail;
  logic [1:0] block;
  logic block_first;
  logic block_last;
  logic block_crc24b;
  logic [7:0] block_tag;
  logic [8:0] table_f1;
  logic [9:0] table_f2;
  logic [8:0] f1;
  logic [9:0] f2;
  logic [10:0] remaining;
  logic [7:0] windows;
  logic [INDEX_WIDTH-1:0] first_last;
  logic [3:0] setup_count;
  logic [12:0] value_increment;
  logic [12:0] value_before;
  logic [12:0] value_step;
  logic [1:0] field_increment;
  logic [1:0] field_before;
  logic [1:0] field_step;
  logic [1:0] offset [4];        // e(s): pi(s M + t) div M = pi(t) div M + e(s)
  logic [1:0] owner [4];         // SISO s with e(s) = f
  logic [10:0] decision_base [4];
  logic setup_done;

  psrx_qpp_table u_table (
    .k(command_k),
    .f1(table_f1),
    .f2(table_f2)
  );

  function automatic logic [14:0] reduce(input logic [12:0] value, input logic [1:0] field,
                                         input logic [10:0] m);
    if (value >= 13'(m)) begin
      reduce = {field + 2'd1, value - 13'(m)};
    end else begin
      reduce = {field, value};
    end
  endfunction

  assign setup_done = phase == SETUP && setup_count == 4'd15 && remaining <= 11'(WINDOW);

  always_ff @(posedge clk) begin
    if (phase == IDLE && pending) begin
      k <= command_k;
      quarter <= command_k[12:2];
      tail <= command_tail;
      block <= command_cb;
      block_first <= command_first;
      block_last <= command_last;
      block_crc24b <= command_crc24b;
      block_tag <= command_tag;
      f1 <= table_f1;
      f2 <= table_f2;
      remaining <= command_k[12:2];
      windows <= 8'd1;
      setup_count <= '0;
    end else if (phase == SETUP) begin
      if (setup_count != 4'd15) begin
        setup_count <= setup_count + 1'b1;
      end
      if (remaining > 11'(WINDOW)) begin
        remaining <= remaining - 11'(WINDOW);
        windows <= windows + 8'd1;
      end
      if (setup_count == 4'd0) begin
        value_increment <= 14'(f1) + 14'(f2) >= 14'(k) ? 13'(f1) + 13'(f2) - k : 13'(f1) + 13'(f2);
        value_before <= 10'(f1) >= f2 ? 13'(f1) - 13'(f2) : 13'(f1) + k - 13'(f2);
        value_step <= 14'({f2, 1'b0}) >= 14'(k) ? 13'({f2, 1'b0}) - k : 13'({f2, 1'b0});
        field_increment <= '0;
        field_before <= '0;
        field_step <= '0;
      end else if (setup_count <= 4'd3) begin
        {field_increment, value_increment} <= reduce(value_increment, field_increment, quarter);
        {field_before, value_before} <= reduce(value_before, field_before, quarter);
        {field_step, value_step} <= reduce(value_step, field_step, quarter);
      end
    end
    if (setup_done) begin
      first_last <= INDEX_WIDTH'(remaining - 11'd1);
      decision_base[0] <= '0;
      decision_base[1] <= 11'(windows);
      decision_base[2] <= 11'({windows, 1'b0});
      decision_base[3] <= 11'(windows) + 11'({windows, 1'b0});
    end
  end

  // e(1) = f1 + f2 M, e(2) = 2 f1, e(3) = 3 f1 + f2 M, all mod 4 (f2 is even)
  always_comb begin
    offset[0] = 2'd0;
    offset[1] = f1[1:0] + {f2[1] & quarter[0], 1'b0};
    offset[2] = {f1[0], 1'b0};
    offset[3] = 2'(3 * f1[1:0]) + {f2[1] & quarter[0], 1'b0};
    for (int f = 0; f < 4; f++) begin
      owner[f] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        if (offset[s] == 2'(f)) begin
          owner[f] = 2'(s);
        end
      end
    end
  end

  // HALF-ITERATIONS
  // Half 0 is interleaved and reads no a-priori values. Even halves write Y,
  // odd halves write X, and the last one writes its decisions into X.
  logic [3:0] half;
  logic interleaved;
  logic last_half;
  logic read_start;
  logic [5:0] write_countdown;
  logic write_start;
  logic readout_busy;
  logic readout_start;

  assign interleaved = !half[0];
  assign last_half = half == 4'(HALVES - 1);

  always_ff @(posedge clk) begin
    read_start <= 1'b0;
    write_start <= 1'b0;
    readout_start <= 1'b0;
    if (rst || dec_abort) begin
      phase <= IDLE;
      half <= '0;
      write_countdown <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (pending) begin
            phase <= SETUP;
          end
        end
        SETUP: begin
          if (setup_done) begin
            phase <= HALF_WAIT;
            half <= '0;
          end
        end
        HALF_WAIT: begin
          // Half 1 overwrites the decisions of the previous code block.
          if (half != 4'd1 || !readout_busy) begin
            phase <= HALF_RUN;
            read_start <= 1'b1;
            write_countdown <= 6'(WRITE_DELAY);
          end
        end
        HALF_RUN: begin
          if (write_countdown != 6'd0) begin
            write_countdown <= write_countdown - 1'b1;
            write_start <= write_countdown == 6'd1;
          end
          if (half_done) begin
            if (last_half) begin
              phase <= IDLE;
              readout_start <= 1'b1;
            end else begin
              phase <= HALF_WAIT;
            end
            half <= half + 1'b1;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // ADDRESS SEQUENCES
  logic read_active;
  logic [7:0] read_slot;
  logic [INDEX_WIDTH-1:0] read_step;
  logic read_real;
  logic [10:0] read_row;
  logic [1:0] read_field;
  logic write_active;
  logic [7:0] write_slot;
  logic [INDEX_WIDTH-1:0] write_step;
  logic write_real;
  logic [10:0] write_row;
  logic [1:0] write_field;

  psrx_qpp_address #(.WINDOW(WINDOW)) u_read_address (
    .clk(clk),
    .rst(rst || dec_abort),
    .start(read_start),
    .interleaved(interleaved),
    .windows(windows),
    .first_last(first_last),
    .quarter(quarter),
    .increment({field_increment, value_increment[10:0]}),
    .increment_before({field_before, value_before[10:0]}),
    .increment_step({field_step, value_step[10:0]}),
    .active(read_active),
    .slot(read_slot),
    .step(read_step),
    .real_step(read_real),
    .row(read_row),
    .field(read_field)
  );

  psrx_qpp_address #(.WINDOW(WINDOW)) u_write_address (
    .clk(clk),
    .rst(rst || dec_abort),
    .start(write_start),
    .interleaved(interleaved),
    .windows(windows),
    .first_last(first_last),
    .quarter(quarter),
    .increment({field_increment, value_increment[10:0]}),
    .increment_before({field_before, value_before[10:0]}),
    .increment_step({field_step, value_step[10:0]}),
    .active(write_active),
    .slot(write_slot),
    .step(write_step),
    .real_step(write_real),
    .row(write_row),
    .field(write_field)
  );

  assign last_reads_done = last_half && read_active && read_slot == windows && read_step == '0;
  assign half_done = write_active && write_slot == windows && write_step == INDEX_WIDTH'(4);

  // RECURSION CONTROLS
  // Made from the read step and delayed to the arrival cycle (4) and the
  // recursion step cycle (5).
  localparam int CONTROL_DELAY = 5;
  localparam int LAST_STEP = WINDOW - 1;

  typedef struct packed {
    logic bank;
    logic [INDEX_WIDTH-1:0] step;
    logic alpha_load;
    logic window_load;         // training and backward passes
    logic beta_boundary;
    logic alpha_capture;
    logic beta_capture;
  } control_t;

  control_t read_control;
  control_t control [1:CONTROL_DELAY];
  logic window_end;

  assign window_end = read_step == INDEX_WIDTH'(LAST_STEP);

  always_comb begin
    read_control.bank = read_slot[0];
    read_control.step = read_step;
    read_control.alpha_load = read_active && (first_last == INDEX_WIDTH'(LAST_STEP)
        ? read_slot == 8'd0 && window_end
        : read_slot == 8'd1 && read_step == INDEX_WIDTH'(LAST_STEP - 1) - first_last);
    read_control.window_load = read_active && window_end;
    read_control.beta_boundary = read_slot == windows;
    read_control.alpha_capture = read_active && read_slot == windows && window_end;
    read_control.beta_capture = read_active && read_slot == 8'd2 && read_step == first_last;
  end

  always_ff @(posedge clk) begin
    control[1] <= read_control;
    for (int i = 2; i <= CONTROL_DELAY; i++) begin
      control[i] <= control[i-1];
    end
  end

  logic [INDEX_WIDTH-1:0] alpha_index;

  assign alpha_index = control[4].bank ? INDEX_WIDTH'(LAST_STEP) - control[4].step : control[4].step;

  // MEMORY REQUESTS
  logic a_enable;
  logic a_write;
  logic [10:0] a_address;
  logic [38:0] a_write_data;
  logic [38:0] a_read_data;
  logic b_enable;
  logic b_write;
  logic [10:0] b_address;
  logic [38:0] b_write_data;
  logic [38:0] b_read_data;
  logic x_enable;
  logic x_write;
  logic [10:0] x_address;
  logic [38:0] x_write_data;
  logic [38:0] x_read_data;
  logic y_enable;
  logic y_write;
  logic [10:0] y_address;
  logic [38:0] y_write_data;
  logic [38:0] y_read_data;

  logic client_a_enable;
  logic client_a_write;
  logic [10:0] client_a_address;
  logic [38:0] client_a_write_data;
  logic client_b_enable;
  logic client_b_write;
  logic [10:0] client_b_address;
  logic [38:0] client_b_write_data;
  logic channel_read;
  logic [10:0] channel_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      client_a_enable <= 1'b0;
      client_b_enable <= 1'b0;
      channel_read <= 1'b0;
    end else begin
      client_a_enable <= llr_a_en;
      client_b_enable <= llr_b_en;
      channel_read <= read_real;
    end
    client_a_write <= llr_a_we;
    client_a_address <= llr_a_addr;
    client_a_write_data <= llr_a_wdata;
    client_b_write <= llr_b_we;
    client_b_address <= llr_b_addr;
    client_b_write_data <= llr_b_wdata;
    channel_address <= read_row;
  end

  assign a_enable = llr_busy ? channel_read : client_a_enable;
  assign a_write = llr_busy ? 1'b0 : client_a_write;
  assign a_address = llr_busy ? channel_address : client_a_address;
  assign a_write_data = client_a_write_data;
  assign b_enable = llr_busy ? channel_read : client_b_enable;
  assign b_write = llr_busy ? 1'b0 : client_b_write;
  assign b_address = llr_busy ? channel_address : client_b_address;
  assign b_write_data = client_b_write_data;
  assign llr_a_rdata = a_read_data;
  assign llr_b_rdata = b_read_data;

  psrx_sram_2048x39 u_llr_a (
    .clk(clk),
    .enable(a_enable),
    .write(a_write),
    .address(a_address),
    .write_data(a_write_data),
    .read_data(a_read_data)
  );

  psrx_sram_2048x39 u_llr_b (
    .clk(clk),
    .enable(b_enable),
    .write(b_write),
    .address(b_address),
    .write_data(b_write_data),
    .read_data(b_read_data)
  );

  psrx_sram_2048x39 u_extrinsic_x (
    .clk(clk),
    .enable(x_enable),
    .write(x_write),
    .address(x_address),
    .write_data(x_write_data),
    .read_data(x_read_data)
  );

  psrx_sram_2048x39 u_extrinsic_y (
    .clk(clk),
    .enable(y_enable),
    .write(y_write),
    .address(y_address),
    .write_data(y_write_data),
    .read_data(y_read_data)
  );

  // CROSSBAR
  // Read data go through the field select straight into registers, with
  // the select settled one cycle ahead.
  logic [1:0] field_1;
  logic [1:0] select [4];
  logic apriori_zero;
  logic apriori_from_y;
  logic signed [5:0] cross_systematic [4];
  logic signed [8:0] cross_apriori [4];
  logic signed [5:0] cross_parity [4];
  logic [5:0] parity_two [4];

  assign parity_two[0] = a_read_data[24 +: 6];
  assign parity_two[1] = a_read_data[30 +: 6];
  assign parity_two[2] = b_read_data[24 +: 6];
  assign parity_two[3] = b_read_data[30 +: 6];

  always_ff @(posedge clk) begin
    field_1 <= read_field;
    for (int s = 0; s < 4; s++) begin
      select[s] <= interleaved ? field_1 + offset[s] : 2'(s);
    end
    apriori_zero <= half == 4'd0;
    apriori_from_y <= half[0];
    for (int s = 0; s < 4; s++) begin
      cross_systematic[s] <= a_read_data[6*select[s] +: 6];
      cross_apriori[s] <= apriori_zero ? 9'd0
                        : apriori_from_y ? y_read_data[9*select[s] +: 9]
                        : x_read_data[9*select[s] +: 9];
      cross_parity[s] <= interleaved ? parity_two[s] : b_read_data[6*s +: 6];
    end
  end

  // TAIL METRICS
  // From each state the tail input is the feedback bit, so one path leads to
  // state 0 in three steps: (r1^r2, r0^r2), (r0^r1, r1), (r0, r0) as (u, p).
  logic signed [5:0] tail_llr [12];
  logic signed [5:0] tail_systematic [3];
  logic signed [5:0] tail_parity [3];
  logic [STATE_WIDTH-1:0] tail_beta;

  for (genvar n = 0; n < 12; n++) begin : g_tail
    assign tail_llr[n] = tail[6*n +: 6];
  end

  always_comb begin
    if (interleaved) begin
      tail_systematic[0] = tail_llr[2];
      tail_systematic[1] = tail_llr[10];
      tail_systematic[2] = tail_llr[7];
      tail_parity[0] = tail_llr[6];
      tail_parity[1] = tail_llr[3];
      tail_parity[2] = tail_llr[11];
    end else begin
      tail_systematic[0] = tail_llr[0];
      tail_systematic[1] = tail_llr[8];
      tail_systematic[2] = tail_llr[5];
      tail_parity[0] = tail_llr[4];
      tail_parity[1] = tail_llr[1];
      tail_parity[2] = tail_llr[9];
    end
  end

  function automatic logic [METRIC_WIDTH-1:0] tail_gamma(input logic u, input logic p,
      input logic signed [5:0] x, input logic signed [5:0] z);
    tail_gamma = (u ? '0 : METRIC_WIDTH'(x)) + (p ? '0 : METRIC_WIDTH'(z));
  endfunction

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      tail_beta[s*METRIC_WIDTH +: METRIC_WIDTH] =
          tail_gamma(s[1] ^ s[0], s[2] ^ s[0], tail_systematic[0], tail_parity[0])
        + tail_gamma(s[2] ^ s[1], s[1], tail_systematic[1], tail_parity[1])
        + tail_gamma(s[2], s[2], tail_systematic[2], tail_parity[2]);
    end
  end

  // QUARTER BOUNDARY METRICS
  // Each SISO starts from the metrics that its neighbour reached at the shared
  // boundary in the previous half-iteration of the same constituent, or from
  // equal metrics before the first one. They are held without their low bits:
  // alpha as the saturated differences of the alpha buffer, a cycle after the
  // step, and beta as the top bits of its wrap-around metrics.
  localparam int DROPPED = 2;
  localparam int KEPT = METRIC_WIDTH - DROPPED;     // beta
  localparam int DIFFERENCE_KEPT = 5;               // alpha
  localparam int ALPHA_HELD_WIDTH = 7 * DIFFERENCE_KEPT;
  localparam int BETA_HELD_WIDTH = 8 * KEPT;
  localparam logic [DROPPED-1:0] MIDDLE = DROPPED'(1 << (DROPPED - 1));

  logic siso_clk;
  logic siso_enable;
  logic [STATE_WIDTH-1:0] alpha_start [4];
  logic [STATE_WIDTH-1:0] beta_end [4];
  logic [ALPHA_HELD_WIDTH-1:0] alpha_stored [4];
  logic [STATE_WIDTH-1:0] beta_next [4];
  logic [ALPHA_HELD_WIDTH-1:0] handed_alpha [2][3];
  logic [BETA_HELD_WIDTH-1:0] handed_beta [2][3];
  logic [1:0] handed_alpha_valid;
  logic [1:0] handed_beta_valid;
  logic alpha_capture;
  logic constituent;

  assign constituent = interleaved;

  always_ff @(posedge clk) begin
    alpha_capture <= control[5].alpha_capture;
  end

  for (genvar c = 0; c < 2; c++) begin : g_constituent
    logic alpha_clk;
    logic beta_clk;
    logic [ALPHA_HELD_WIDTH-1:0] alpha_held [3];
    logic [BETA_HELD_WIDTH-1:0] beta_held [3];

    psrx_clock_gate u_alpha_gate (
      .clk(clk),
      .enable(alpha_capture && constituent == 1'(c)),
      .scan_en(scan_en),
      .gated_clk(alpha_clk)
    );

    psrx_clock_gate u_beta_gate (
      .clk(clk),
      .enable(control[5].beta_capture && constituent == 1'(c)),
      .scan_en(scan_en),
      .gated_clk(beta_clk)
    );

    always_ff @(posedge alpha_clk) begin
      for (int b = 0; b < 3; b++) begin
        alpha_held[b] <= alpha_stored[b];
      end
    end

    always_ff @(posedge beta_clk) begin
      for (int b = 0; b < 3; b++) begin
        for (int state = 0; state < 8; state++) begin
          beta_held[b][state*KEPT +: KEPT] <= beta_next[b+1][state*METRIC_WIDTH + DROPPED +: KEPT];
        end
      end
    end

    assign handed_alpha[c] = alpha_held;
    assign handed_beta[c] = beta_held;
  end

  always_ff @(posedge clk) begin
    if (rst || (phase == IDLE && pending)) begin
      handed_alpha_valid <= '0;
      handed_beta_valid <= '0;
    end else begin
      if (alpha_capture) begin
        handed_alpha_valid[constituent] <= 1'b1;
      end
      if (control[5].beta_capture) begin
        handed_beta_valid[constituent] <= 1'b1;
      end
    end
  end

  always_comb begin
    alpha_start[0] = {{7{UNLIKELY}}, METRIC_WIDTH'(0)};
    for (int s = 1; s < 4; s++) begin
      alpha_start[s] = '0;
      if (handed_alpha_valid[constituent]) begin
        for (int state = 1; state < 8; state++) begin
          alpha_start[s][state*METRIC_WIDTH +: METRIC_WIDTH] = METRIC_WIDTH'($signed(
              {handed_alpha[constituent][s-1][(state-1)*DIFFERENCE_KEPT +: DIFFERENCE_KEPT], MIDDLE}));
        end
      end
    end
    for (int s = 0; s < 3; s++) begin
      beta_end[s] = '0;
      if (handed_beta_valid[constituent]) begin
        for (int state = 0; state < 8; state++) begin
          beta_end[s][state*METRIC_WIDTH +: METRIC_WIDTH] =
              {handed_beta[constituent][s][state*KEPT +: KEPT], MIDDLE};
        end
      end
    end
    beta_end[3] = tail_beta;
  end

  // SISO UNITS
  logic signed [8:0] extrinsic [4];
  logic decision [4];

  assign siso_enable = phase == HALF_RUN || phase == HALF_WAIT;

  psrx_clock_gate u_siso_gate (
    .clk(clk),
    .enable(siso_enable),
    .scan_en(scan_en),
    .gated_clk(siso_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_siso
    psrx_siso #(.WINDOW(WINDOW), .METRIC_WIDTH(METRIC_WIDTH), .DROPPED(DROPPED),
                .KEPT(DIFFERENCE_KEPT)) u_siso (
      .clk(siso_clk),
      .scan_en(scan_en),
      .systematic(cross_systematic[s]),
      .apriori(cross_apriori[s]),
      .parity(cross_parity[s]),
      .arrival_step(control[4].step),
      .arrival_bank(control[4].bank),
      .alpha_index(alpha_index),
      .alpha_load(control[5].alpha_load),
      .dummy_load(control[5].window_load),
      .beta_load(control[5].window_load),
      .beta_boundary(control[5].beta_boundary),
      .alpha_start(alpha_start[s]),
      .beta_end(beta_end[s]),
      .alpha_stored(alpha_stored[s]),
      .beta_next(beta_next[s]),
      .extrinsic(extrinsic[s]),
      .decision(decision[s])
    );
  end

  // EXTRINSIC AND DECISION WRITES
  // SISO s shifts its decisions in s cycles late, so its row is complete in
  // the cycle of its write and no row has to be held.
  logic extrinsic_write;
  logic [10:0] extrinsic_address;
  logic [35:0] extrinsic_row;
  logic [WINDOW-1:0] decision_shift [4];
  logic [WINDOW-1:0] decision_shift_next [4];
  logic [2:0] decision_late [1:3];
  logic [2:0] real_late;
  logic decision_capture;
  logic decision_select;
  logic [1:0] decision_select_quarter;
  logic [7:0] decision_window;
  logic [1:0] decision_pending;
  logic [1:0] decision_quarter;
  logic decision_write;
  logic [10:0] decision_address;
  logic [WINDOW-1:0] decision_row;

  assign decision_capture = last_half && write_active && write_step == INDEX_WIDTH'(LAST_STEP)
                         && write_slot < windows;
  assign decision_select = decision_capture || decision_pending != 2'd0;
  assign decision_select_quarter = decision_capture ? 2'd0 : decision_quarter;

  always_comb begin
    decision_shift_next[0] = write_real ? {decision_shift[0][WINDOW-2:0], decision[0]} : decision_shift[0];
    for (int s = 1; s < 4; s++) begin
      decision_shift_next[s] = real_late[s-1] ? {decision_shift[s][WINDOW-2:0], decision_late[s][s-1]}
                                              : decision_shift[s];
    end
  end

  always_ff @(posedge clk) begin
    extrinsic_write <= write_real && !last_half;
    extrinsic_address <= write_row;
    for (int f = 0; f < 4; f++) begin
      extrinsic_row[9*f +: 9] <= interleaved ? extrinsic[owner[2'(f) - write_field]] : extrinsic[f];
    end

    real_late <= {real_late[1:0], write_real};
    for (int s = 1; s < 4; s++) begin
      decision_late[s] <= {decision_late[s][1:0], decision[s]};
    end
    for (int s = 0; s < 4; s++) begin
      decision_shift[s] <= decision_shift_next[s];
    end

    if (rst || dec_abort) begin
      decision_pending <= '0;
      decision_write <= 1'b0;
    end else begin
      decision_write <= decision_select;
      if (decision_capture) begin
        decision_window <= write_slot;
        decision_pending <= 2'd3;
        decision_quarter <= 2'd1;
      end else if (decision_pending != 2'd0) begin
        decision_pending <= decision_pending - 1'b1;
        decision_quarter <= decision_quarter + 1'b1;
      end
    end
    decision_address <= decision_base[decision_select_quarter]
                      + 11'(decision_capture ? write_slot : decision_window);
    decision_row <= decision_shift_next[decision_select_quarter];
  end

  // READOUT
  logic readout_read;
  logic [10:0] readout_address;
  logic readout_request;
  logic [10:0] readout_request_address;
  logic readout_done;
  logic readout_cb_crc_ok;
  logic readout_tb_crc_ok;

  psrx_turbo_readout #(.WINDOW(WINDOW)) u_readout (
    .clk(clk),
    .rst(rst),
    .start(readout_start),
    .abort(dec_abort),
    .k(k),
    .windows(windows),
    .first_last(first_last),
    .code_block(block),
    .first_code_block(block_first),
    .last_code_block(block_last),
    .crc24b(block_crc24b),
    .tag(block_tag),
    .busy(readout_busy),
    .row_read(readout_read),
    .row_address(readout_address),
    .row_data(x_read_data[WINDOW-1:0]),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .db_keep(db_keep),
    .db_last(db_last),
    .db_user(db_user),
    .done(readout_done),
    .cb_crc_ok(readout_cb_crc_ok),
    .tb_crc_ok(readout_tb_crc_ok)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_request <= 1'b0;
    end else begin
      readout_request <= readout_read;
    end
    readout_request_address <= readout_address;
  end

  // EXTRINSIC MEMORY PORTS
  logic apriori_read;
  logic [10:0] apriori_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      apriori_read <= 1'b0;
    end else begin
      apriori_read <= read_real && half != 4'd0;
    end
    apriori_address <= read_row;
  end

  always_comb begin
    x_enable = readout_request;
    x_write = 1'b0;
    x_address = readout_request_address;
    x_write_data = '0;
    y_enable = 1'b0;
    y_write = 1'b0;
    y_address = apriori_address;
    y_write_data = {3'b000, extrinsic_row};
    if (half[0]) begin
      y_enable = apriori_read;
      if (decision_write) begin
        x_enable = 1'b1;
        x_write = 1'b1;
        x_address = decision_address;
        x_write_data = 39'(decision_row);
      end else if (extrinsic_write) begin
        x_enable = 1'b1;
        x_write = 1'b1;
        x_address = extrinsic_address;
        x_write_data = {3'b000, extrinsic_row};
      end
    end else begin
      if (apriori_read) begin
        x_enable = 1'b1;
        x_address = apriori_address;
      end
      y_enable = extrinsic_write;
      y_write = 1'b1;
      y_address = extrinsic_address;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_done <= 1'b0;
      dec_cb_crc_ok <= 1'b0;
      dec_tb_crc_ok <= 1'b0;
    end else begin
      dec_done <= readout_done;
      if (readout_done) begin
        dec_cb_crc_ok <= readout_cb_crc_ok;
        dec_tb_crc_ok <= readout_tb_crc_ok;
      end
    end
  end

  assign dec_busy = pending || phase != IDLE || readout_busy;

endmodule
