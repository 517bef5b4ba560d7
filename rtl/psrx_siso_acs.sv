// One radix-2 trellis step of the LTE constituent code on wrap-around state metrics.
module psrx_siso_acs #(
  parameter bit BACKWARD = 1'b0,
  parameter int METRIC_WIDTH = 10
) (
  input  logic [8*METRIC_WIDTH-1:0] metric,
  input  logic signed [7:0] gamma_00,     // systematic plus a-priori, plus parity
  input  logic signed [6:0] gamma_01,     // systematic plus a-priori
  input  logic signed [5:0] gamma_10,     // parity
  output logic [8*METRIC_WIDTH-1:0] metric_next
);

  // State (r0 r1 r2) has index 4 r0 + 2 r1 + r2, and input u moves it to
  // (w r0 r1) with w = u ^ r1 ^ r2 and parity w ^ r0 ^ r2. The two branches
  // meeting at one state carry complementary (u, p), so each compare takes
  // either gamma_00 against 0 or gamma_01 against gamma_10.

  logic [METRIC_WIDTH-1:0] branch_00;
  logic [METRIC_WIDTH-1:0] branch_01;
  logic [METRIC_WIDTH-1:0] branch_10;

  assign branch_00 = METRIC_WIDTH'(gamma_00);
  assign branch_01 = METRIC_WIDTH'(gamma_01);
  assign branch_10 = METRIC_WIDTH'(gamma_10);

  function automatic logic [METRIC_WIDTH-1:0] branch(input logic u, input logic p,
      input logic [METRIC_WIDTH-1:0] b00, input logic [METRIC_WIDTH-1:0] b01,
      input logic [METRIC_WIDTH-1:0] b10);
    case ({u, p})
      2'b00: branch = b00;
      2'b01: branch = b01;
      2'b10: branch = b10;
      default: branch = '0;
    endcase
  endfunction

  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int R0 = (state >> 2) & 1;
    localparam int R1 = (state >> 1) & 1;
    localparam int R2 = state & 1;

    // forward: predecessors (R1 R2 r2) of state (R0 R1 R2)
    // backward: successors of state (R0 R1 R2) for u = 0 and 1
    localparam int OTHER_A = BACKWARD ? (((0 ^ R1 ^ R2) << 2) | (R0 << 1) | R1) : ((R1 << 2) | (R2 << 1));
    localparam int OTHER_B = BACKWARD ? (((1 ^ R1 ^ R2) << 2) | (R0 << 1) | R1) : ((R1 << 2) | (R2 << 1) | 1);
    localparam int U_A = BACKWARD ? 0 : R0 ^ R2;
    localparam int U_B = BACKWARD ? 1 : R0 ^ R2 ^ 1;
    localparam int P_A = BACKWARD ? (0 ^ R1 ^ R2) ^ R0 ^ R2 : R0 ^ R1;
    localparam int P_B = BACKWARD ? (1 ^ R1 ^ R2) ^ R0 ^ R2 : R0 ^ R1 ^ 1;

    logic [METRIC_WIDTH-1:0] candidate_a;
    logic [METRIC_WIDTH-1:0] candidate_b;
    logic [METRIC_WIDTH-1:0] difference;

    assign candidate_a = metric[OTHER_A*METRIC_WIDTH +: METRIC_WIDTH]
                       + branch(1'(U_A), 1'(P_A), branch_00, branch_01, branch_10);
    assign candidate_b = metric[OTHER_B*METRIC_WIDTH +: METRIC_WIDTH]
                       + branch(1'(U_B), 1'(P_B), branch_00, branch_01, branch_10);
    assign difference = candidate_a - candidate_b;
    assign metric_next[state*METRIC_WIDTH +: METRIC_WIDTH] =
        difference[METRIC_WIDTH-1] ? candidate_b : candidate_a;
  end

endmodule
