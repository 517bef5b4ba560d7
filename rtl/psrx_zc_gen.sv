// Zadoff-Chu DMRS reference with cyclic shift and orthogonal cover, one value for every advance.
module psrx_zc_gen (
  input  logic clk,
  input  logic scan_en,
  input  logic start,                 // first value of a DMRS symbol
  input  logic [27:0] root_turns,     // q / N_ZC in 2^-28 turns
  input  logic [9:0] zc_length,
  input  logic [3:0] cyclic_shift,
  input  logic negate,                // orthogonal cover of -1
  input  logic advance,               // move to the next subcarrier
  input  logic fetch_sin,             // look up the sine of the current subcarrier
  input  logic load,                  // look up the cosine and present both
  output logic signed [8:0] ref_cos,  // 128 for 1
  output logic signed [8:0] ref_sin
);

  // SEQUENCE STATE
  // The phase q m (m + 1) / (2 N_ZC) is kept in turns. It advances by an
  // increment that itself advances by q / N_ZC, so the integer wraps modulo
  // N_ZC become wraps of the fraction and need no compare. The rounding of
  // q / N_ZC adds up to 600^2 / 2 ulp by the end of a symbol, below 2^-10 turn.
  logic [27:0] turns;
  logic [27:0] increment;
  logic [9:0] position;
  logic [3:0] shift_index;
  logic [3:0] shift_held;
  logic negate_held;

  logic [4:0] shift_sum;

  assign shift_sum = {1'b0, shift_index} + {1'b0, shift_held};

  logic state_clk;

  psrx_clock_gate u_state_gate (
    .clk(clk),
    .enable(start || advance),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      turns <= '0;
      increment <= root_turns;
      position <= '0;
      shift_index <= '0;
      shift_held <= cyclic_shift;
      negate_held <= negate;
    end else begin
      if (position == zc_length - 10'd1) begin
        turns <= '0;
        increment <= root_turns;
        position <= '0;
      end else begin
        turns <= turns + increment;
        increment <= increment + root_turns;
        position <= position + 10'd1;
      end
      shift_index <= (shift_sum >= 5'd12) ? 4'(shift_sum - 5'd12) : shift_sum[3:0];
    end
  end

  // TOTAL PHASE
  // Cyclic shift n_cs n / 12 turn in 1024ths, less the sequence phase, plus
  // half a turn for the cover; rounded to 512 steps a turn.
  logic [9:0] shift_turns;

  always_comb begin
    case (shift_index)
      4'd0: shift_turns = 10'd0;
      4'd1: shift_turns = 10'd85;
      4'd2: shift_turns = 10'd171;
      4'd3: shift_turns = 10'd256;
      4'd4: shift_turns = 10'd341;
      4'd5: shift_turns = 10'd427;
      4'd6: shift_turns = 10'd512;
      4'd7: shift_turns = 10'd597;
      4'd8: shift_turns = 10'd683;
      4'd9: shift_turns = 10'd768;
      4'd10: shift_turns = 10'd853;
      default: shift_turns = 10'd939;
    endcase
  end

  logic [9:0] phase_fine;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] phase_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] phase;

  assign phase_fine = shift_turns - turns[27:18] + {negate_held, 9'd0};
  assign phase_rounded = phase_fine + 10'd1;
  assign phase = phase_rounded[9:1] + (load ? 9'd128 : 9'd0);

  // QUARTER-WAVE TABLE
  // The cosine is the sine a quarter turn on; one table serves both in turn.
  logic [7:0] table_index;
  logic [7:0] magnitude;
  logic signed [8:0] value;

  assign table_index = phase[7] ? 8'd128 - {1'b0, phase[6:0]} : {1'b0, phase[6:0]};
  assign value = phase[8] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  psrx_zc_rom u_rom (
    .index(table_index),
    .value(magnitude)
  );

  logic signed [8:0] next_sin;

  always_ff @(posedge clk) begin
    if (fetch_sin) begin
      next_sin <= value;
    end
    if (load) begin
      ref_cos <= value;
      ref_sin <= next_sin;
    end
  end

endmodule
