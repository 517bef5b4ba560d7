// Extrinsic value and hard decision of one trellis step, from its state metrics.
module psrx_siso_llr #(
  parameter int METRIC_WIDTH = 10
) (
  input  logic clk,
  input  logic [8*METRIC_WIDTH-1:0] alpha,   // before the step
  input  logic [8*METRIC_WIDTH-1:0] beta,    // after the step
  input  logic signed [5:0] parity,
  input  logic signed [6:0] systematic,      // channel plus a-priori
  output logic signed [8:0] extrinsic,       // scaled by 3/4
  output logic decision
);

  localparam logic signed [METRIC_WIDTH:0] EXTRINSIC_LIMIT = 255;

  // Terms and maxima stay in wrap-around form. The 16 terms of a step lie
  // within 2 x 237 + 31 of each other, so a 10-bit difference orders them.

  function automatic logic [METRIC_WIDTH-1:0] larger(input logic [METRIC_WIDTH-1:0] a,
                                                    input logic [METRIC_WIDTH-1:0] b);
    logic [METRIC_WIDTH-1:0] difference;
    difference = a - b;
    larger = difference[METRIC_WIDTH-1] ? b : a;
  endfunction

  // BRANCH TERMS AND FIRST MAXIMUM LEVEL
  logic [METRIC_WIDTH-1:0] term [2][8];
  logic [METRIC_WIDTH-1:0] quarter_best [2][4];
  logic signed [6:0] systematic_1;

  for (genvar state = 0; state < 8; state++) begin : g_term
    for (genvar u = 0; u < 2; u++) begin : g_input
      localparam int R0 = (state >> 2) & 1;
      localparam int R1 = (state >> 1) & 1;
      localparam int R2 = state & 1;
      localparam int W = u ^ R1 ^ R2;
      localparam int NEXT = (W << 2) | (R0 << 1) | R1;
      localparam int P = W ^ R0 ^ R2;

      if (P == 0) begin : g_parity
        assign term[u][state] = alpha[state*METRIC_WIDTH +: METRIC_WIDTH]
                              + beta[NEXT*METRIC_WIDTH +: METRIC_WIDTH]
                              + METRIC_WIDTH'(parity);
      end else begin : g_plain
        assign term[u][state] = alpha[state*METRIC_WIDTH +: METRIC_WIDTH]
                              + beta[NEXT*METRIC_WIDTH +: METRIC_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int pair = 0; pair < 4; pair++) begin
        quarter_best[u][pair] <= larger(term[u][2*pair], term[u][2*pair+1]);
      end
    end
    systematic_1 <= systematic;
  end

  // TWO MORE LEVELS
  logic [METRIC_WIDTH-1:0] best [2];
  logic signed [6:0] systematic_2;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      best[u] <= larger(larger(quarter_best[u][0], quarter_best[u][1]),
                        larger(quarter_best[u][2], quarter_best[u][3]));
    end
    systematic_2 <= systematic_1;
  end

  // DIFFERENCE, SCALING, SATURATION AND DECISION
  logic signed [METRIC_WIDTH-1:0] difference;
  logic signed [METRIC_WIDTH:0] scaled;
  logic signed [METRIC_WIDTH:0] posterior;

  assign difference = best[0] - best[1];
  assign scaled = (METRIC_WIDTH+1)'(difference) - (METRIC_WIDTH+1)'(difference >>> 2);
  assign posterior = (METRIC_WIDTH+1)'(difference) + (METRIC_WIDTH+1)'(systematic_2);

  always_ff @(posedge clk) begin
    if (scaled > EXTRINSIC_LIMIT) begin
      extrinsic <= 9'sd255;
    end else if (scaled < -EXTRINSIC_LIMIT) begin
      extrinsic <= -9'sd255;
    end else begin
      extrinsic <= 9'(scaled);
    end
    decision <= posterior[METRIC_WIDTH];
  end

endmodule
