// Radix-2 max-log-MAP SISO on one quarter of a code block, in sliding windows.
module psrx_siso #(
  parameter int WINDOW = psrx_pkg::SISO_WINDOW,
  parameter int METRIC_WIDTH = 10,
  parameter int DROPPED = 2,                      // low bits of a stored metric
  parameter int KEPT = 5,                         // bits of a stored alpha difference
  localparam int INDEX_WIDTH = $clog2(WINDOW),
  localparam int STATE_WIDTH = 8 * METRIC_WIDTH,
  localparam int STORED_WIDTH = 7 * KEPT
) (
  input  logic clk,
  input  logic scan_en,

  // crossbar registers
  input  logic signed [5:0] systematic,
  input  logic signed [8:0] apriori,
  input  logic signed [5:0] parity,

  // window buffer step, in the arrival cycle
  input  logic [INDEX_WIDTH-1:0] arrival_step,
  input  logic arrival_bank,

  // recursion controls, in the step cycle
  input  logic [INDEX_WIDTH-1:0] alpha_index,     // in the arrival cycle
  input  logic alpha_load,
  input  logic dummy_load,
  input  logic beta_load,
  input  logic beta_boundary,

  input  logic [STATE_WIDTH-1:0] alpha_start,
  input  logic [STATE_WIDTH-1:0] beta_end,
  output logic [STORED_WIDTH-1:0] alpha_stored,  // alpha as buffered, a cycle late
  output logic [STATE_WIDTH-1:0] beta_next,

  output logic signed [8:0] extrinsic,
  output logic decision
);

  // ARRIVAL
  // Channel plus a-priori is clipped to +-48, which bounds the spread of
  // the state metrics to 3 x (48 + 31) and lets 10-bit metrics wrap safely.
  logic signed [9:0] combined;
  logic signed [6:0] arrival_systematic;
  logic signed [5:0] arrival_parity;

  assign combined = 10'(systematic) + 10'(apriori);

  always_ff @(posedge clk) begin
    if (combined > 10'sd48) begin
      arrival_systematic <= 7'sd48;
    end else if (combined < -10'sd48) begin
      arrival_systematic <= -7'sd48;
    end else begin
      arrival_systematic <= 7'(combined);
    end
    arrival_parity <= parity;
  end

  // WINDOW BUFFER
  // Two stages of one window each: arrival to the forward pass, and the
  // forward pass to the backward one. Every pass reads a stage in the reverse
  // order of its writes, so the index direction alternates by slot, and each
  // entry is read in the cycle in which the next window overwrites it.
  logic [12:0] forward_entry;
  logic [12:0] backward_entry;
  logic [12:0] forward_stage [WINDOW];
  logic [12:0] backward_stage [WINDOW];
  logic [INDEX_WIDTH-1:0] buffer_index;
  logic [WINDOW-1:0] buffer_select;

  assign buffer_index = arrival_bank ? arrival_step : INDEX_WIDTH'(WINDOW - 1) - arrival_step;

  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    logic entry_clk;
    logic [12:0] forward_value;
    logic [12:0] backward_value;

    assign buffer_select[entry] = buffer_index == INDEX_WIDTH'(entry);

    psrx_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_select[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      forward_value <= {arrival_systematic, arrival_parity};
      backward_value <= forward_entry;
    end

    assign forward_stage[entry] = forward_value;
    assign backward_stage[entry] = backward_value;
  end

  always_comb begin
    forward_entry = '0;
    backward_entry = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      forward_entry = forward_entry | (forward_stage[entry] & {13{buffer_select[entry]}});
      backward_entry = backward_entry | (backward_stage[entry] & {13{buffer_select[entry]}});
    end
  end

  // BRANCH METRICS
  logic signed [7:0] dummy_00;
  logic signed [6:0] dummy_01;
  logic signed [5:0] dummy_10;
  logic signed [7:0] alpha_00;
  logic signed [6:0] alpha_01;
  logic signed [5:0] alpha_10;
  logic signed [7:0] beta_00;
  logic signed [6:0] beta_01;
  logic signed [5:0] beta_10;

  always_ff @(posedge clk) begin
    dummy_00 <= 8'(arrival_systematic) + 8'(arrival_parity);
    dummy_01 <= arrival_systematic;
    dummy_10 <= arrival_parity;
    alpha_00 <= 8'($signed(forward_entry[12:6])) + 8'($signed(forward_entry[5:0]));
    alpha_01 <= forward_entry[12:6];
    alpha_10 <= forward_entry[5:0];
    beta_00 <= 8'($signed(backward_entry[12:6])) + 8'($signed(backward_entry[5:0]));
    beta_01 <= backward_entry[12:6];
    beta_10 <= backward_entry[5:0];
  end

  // RECURSIONS
  logic [STATE_WIDTH-1:0] alpha;
  logic [STATE_WIDTH-1:0] dummy;
  logic [STATE_WIDTH-1:0] beta;
  logic [STATE_WIDTH-1:0] dummy_next;
  logic [STATE_WIDTH-1:0] alpha_next;

  psrx_siso_acs #(.BACKWARD(1'b0), .METRIC_WIDTH(METRIC_WIDTH)) u_alpha (
    .metric(alpha),
    .gamma_00(alpha_00),
    .gamma_01(alpha_01),
    .gamma_10(alpha_10),
    .metric_next(alpha_next)
  );

  psrx_siso_acs #(.BACKWARD(1'b1), .METRIC_WIDTH(METRIC_WIDTH)) u_dummy (
    .metric(dummy),
    .gamma_00(dummy_00),
    .gamma_01(dummy_01),
    .gamma_10(dummy_10),
    .metric_next(dummy_next)
  );

  psrx_siso_acs #(.BACKWARD(1'b1), .METRIC_WIDTH(METRIC_WIDTH)) u_beta (
    .metric(beta),
    .gamma_00(beta_00),
    .gamma_01(beta_01),
    .gamma_10(beta_10),
    .metric_next(beta_next)
  );

  // A load replaces the step result, so a new window starts without a gap.
  // The metrics are held inverted: the kit's flops have only an inverted
  // output, and the select in front of them gives the complement for free,
  // so no inverter is needed on either side of the recursion registers.
  logic [STATE_WIDTH-1:0] alpha_inverted;
  logic [STATE_WIDTH-1:0] dummy_inverted;
  logic [STATE_WIDTH-1:0] beta_inverted;

  always_ff @(posedge clk) begin
    alpha_inverted <= ~(alpha_load ? alpha_start : alpha_next);
    dummy_inverted <= ~(dummy_load ? '0 : dummy_next);
    if (beta_load) begin
      beta_inverted <= ~(beta_boundary ? beta_end : dummy_next);
    end else begin
      beta_inverted <= ~beta_next;
    end
  end

  assign alpha = ~alpha_inverted;
  assign dummy = ~dummy_inverted;
  assign beta = ~beta_inverted;

  // ALPHA BUFFER
  // Slots alternate the index direction, so the backward pass reads each
  // entry in the cycle that the forward pass overwrites it. Entries hold the
  // metrics of states 1 to 7 less that of state 0, which drops out of the
  // extrinsic value. Within a step they differ by at most 237, so 9 bits
  // would be exact. The low bits are not kept and read back as the middle of
  // their range, and the rest saturates at KEPT bits: a state that far from
  // state 0 was not seen to change a decision.
  localparam int DIFFERENCE_WIDTH = METRIC_WIDTH - 1;
  localparam int SHIFTED_WIDTH = DIFFERENCE_WIDTH - DROPPED;
  localparam int ENTRY_WIDTH = STORED_WIDTH;

  logic [ENTRY_WIDTH-1:0] alpha_entry;
  logic [ENTRY_WIDTH-1:0] alpha_buffer [WINDOW];
  logic [ENTRY_WIDTH-1:0] alpha_read;
  logic [STATE_WIDTH-1:0] alpha_step;

  for (genvar state = 1; state < 8; state++) begin : g_difference
    logic [DIFFERENCE_WIDTH-1:0] difference;
    logic [SHIFTED_WIDTH-1:0] shifted;
    logic sign;

    assign difference = alpha[state*METRIC_WIDTH +: DIFFERENCE_WIDTH] - alpha[DIFFERENCE_WIDTH-1:0];
    assign shifted = SHIFTED_WIDTH'(difference >> DROPPED);
    assign sign = shifted[SHIFTED_WIDTH-1];
    assign alpha_entry[(state-1)*KEPT +: KEPT] = shifted[SHIFTED_WIDTH-1:KEPT-1] == {(SHIFTED_WIDTH-KEPT+1){sign}}
                                              ? shifted[KEPT-1:0]
                                              : {sign, {(KEPT-1){!sign}}};
    assign alpha_step[state*METRIC_WIDTH +: METRIC_WIDTH] =
        METRIC_WIDTH'($signed({alpha_read[(state-1)*KEPT +: KEPT], DROPPED'(1 << (DROPPED - 1))}));
  end

  assign alpha_step[METRIC_WIDTH-1:0] = '0;
  assign alpha_stored = alpha_entry;

  // The entry select is decoded a cycle ahead, because its fan-out sits in
  // front of the extrinsic adders.
  logic [WINDOW-1:0] alpha_select;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      alpha_select[entry] <= alpha_index == INDEX_WIDTH'(entry);
    end
  end

  always_comb begin
    alpha_read = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      alpha_read = alpha_read | (alpha_buffer[entry] & {ENTRY_WIDTH{alpha_select[entry]}});
    end
  end

  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_alpha_entry
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    psrx_clock_gate u_gate (
      .clk(clk),
      .enable(alpha_select[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= alpha_entry;
    end

    assign alpha_buffer[entry] = value;
  end

  // EXTRINSIC
  psrx_siso_llr #(.METRIC_WIDTH(METRIC_WIDTH)) u_llr (
    .clk(clk),
    .alpha(alpha_step),
    .beta(beta),
    .parity(beta_10),
    .systematic(beta_01),
    .extrinsic(extrinsic),
    .decision(decision)
  );

endmodule
