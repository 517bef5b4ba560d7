// Zadoff-Chu DMRS generator with cyclic shift and orthogonal cover, one value a step.
module psrx_zc_gen (
  input  logic clk,
  input  logic rst,
  input  logic start,                 // before the first step of a DMRS symbol
  input  logic [9:0] root,            // q of this DMRS symbol
  input  logic [9:0] zc_length,
  input  logic [3:0] cyclic_shift,
  input  logic negate,                // orthogonal cover of -1
  input  logic [21:0] reciprocal,     // floor(2^26 / zc_length)
  input  logic step,
  output logic out_valid,             // seven cycles after its step
  output logic [15:0] out_real,
  output logic [15:0] out_imag
);

  // SEQUENCE STATE
  // The Zadoff-Chu phase is q m (m + 1) / 2 modulo N_ZC. It advances by an
  // increment that itself advances by q, both kept below N_ZC.
  logic [9:0] phase_index;
  logic [9:0] increment;
  logic [9:0] position;
  logic [3:0] shift_index;
  logic [9:0] root_held;
  logic [3:0] shift_held;
  logic negate_held;

  logic [10:0] phase_sum;
  logic [10:0] phase_wrapped;
  logic [10:0] increment_sum;
  logic [10:0] increment_wrapped;
  logic [4:0] shift_sum;
  logic last_position;

  assign phase_sum = {1'b0, phase_index} + {1'b0, increment};
  assign phase_wrapped = phase_sum - {1'b0, zc_length};
  assign increment_sum = {1'b0, increment} + {1'b0, root_held};
  assign increment_wrapped = increment_sum - {1'b0, zc_length};
  assign shift_sum = {1'b0, shift_index} + {1'b0, shift_held};
  assign last_position = (position == zc_length - 10'd1);

  always_ff @(posedge clk) begin
    if (start) begin
      phase_index <= '0;
      increment <= root;
      position <= '0;
      shift_index <= '0;
      root_held <= root;
      shift_held <= cyclic_shift;
      negate_held <= negate;
    end else if (step) begin
      if (last_position) begin
        phase_index <= '0;
        increment <= root_held;
        position <= '0;
      end else begin
        phase_index <= phase_wrapped[10] ? phase_sum[9:0] : phase_wrapped[9:0];
        increment <= increment_wrapped[10] ? increment_sum[9:0] : increment_wrapped[9:0];
        position <= position + 10'd1;
      end
      shift_index <= (shift_sum >= 5'd12) ? 4'(shift_sum - 5'd12) : shift_sum[3:0];
    end
  end

  // STAGE 1: CAPTURE
  logic valid_1;
  logic [9:0] phase_index_1;
  logic [3:0] shift_index_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= step;
    end
    phase_index_1 <= phase_index;
    shift_index_1 <= shift_index;
  end

  // STAGE 2 AND 3: PHASE IN TURNS
  logic valid_2;
  logic [20:0] product_low;
  logic [14:0] product_high;             // only the bits below one turn
  logic [3:0] shift_index_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    product_low <= {11'd0, phase_index_1} * {10'd0, reciprocal[10:0]};
    product_high <= {5'd0, phase_index_1} * {4'd0, reciprocal[21:11]};
    shift_index_2 <= shift_index_1;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] product;                 // modulo one turn, low bits only round
  /* verilator lint_on UNUSEDSIGNAL */
  logic valid_3;
  logic [15:0] zc_turns;
  logic [3:0] shift_index_3;

  assign product = {5'd0, product_low} + {product_high, 11'd0} + 26'd512;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    zc_turns <= product[25:10];
    shift_index_3 <= shift_index_2;
  end

  // STAGE 4: TOTAL PHASE
  logic [15:0] shift_turns;

  always_comb begin
    case (shift_index_3)
      4'd0: shift_turns = 16'd0;
      4'd1: shift_turns = 16'd5461;
      4'd2: shift_turns = 16'd10923;
      4'd3: shift_turns = 16'd16384;
      4'd4: shift_turns = 16'd21845;
      4'd5: shift_turns = 16'd27307;
      4'd6: shift_turns = 16'd32768;
      4'd7: shift_turns = 16'd38229;
      4'd8: shift_turns = 16'd43691;
      4'd9: shift_turns = 16'd49152;
      4'd10: shift_turns = 16'd54613;
      default: shift_turns = 16'd60075;
    endcase
  end

  logic valid_4;
  logic [15:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    phase <= shift_turns - zc_turns + {negate_held, 15'd0};
  end

  // STAGE 5 TO 7: COSINE AND SINE
  psrx_sincos u_sincos (
    .clk(clk),
    .in_valid(valid_4),
    .phase(phase),
    .out_valid(out_valid),
    .cos(out_real),
    .sin(out_imag)
  );

endmodule
