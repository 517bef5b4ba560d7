// Row and field sequence of one half-iteration, natural or QPP-interleaved.
module psrx_qpp_address #(
  parameter int WINDOW = psrx_pkg::SISO_WINDOW,
  localparam int INDEX_WIDTH = $clog2(WINDOW)
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic interleaved,
  input  logic [7:0] windows,              // nw = ceil(M / W)
  input  logic [INDEX_WIDTH-1:0] first_last,  // L - 1, with L the length of window 0
  input  logic [10:0] quarter,             // M
  input  logic [12:0] increment,           // d(0) = f1 + f2 mod K, as field and row
  input  logic [12:0] increment_before,    // d(-1) = f1 - f2 mod K
  input  logic [12:0] increment_step,      // 2 f2 mod K

  output logic active,                     // slots 0 to nw + 1
  output logic [7:0] slot,
  output logic [INDEX_WIDTH-1:0] step,
  output logic real_step,                  // a real read of window slot
  output logic [10:0] row,
  output logic [1:0] field                 // pi(t) div M
);

  // Values mod K are held as (pi div M, pi mod M), in bits [12:11] and [10:0].

  function automatic logic [12:0] add_mod(input logic [12:0] a, input logic [12:0] b,
                                          input logic [10:0] m);
    logic [11:0] sum;
    logic [11:0] wrapped;
    logic carry;
    sum = {1'b0, a[10:0]} + {1'b0, b[10:0]};
    wrapped = sum - {1'b0, m};
    carry = !wrapped[11];
    add_mod[10:0] = carry ? wrapped[10:0] : sum[10:0];
    add_mod[12:11] = a[12:11] + b[12:11] + {1'b0, carry};
  endfunction

  function automatic logic [12:0] sub_mod(input logic [12:0] a, input logic [12:0] b,
                                          input logic [10:0] m);
    logic [11:0] difference;
    logic borrow;
    difference = {1'b0, a[10:0]} - {1'b0, b[10:0]};
    borrow = difference[11];
    sub_mod[10:0] = borrow ? difference[10:0] + m : difference[10:0];
    sub_mod[12:11] = a[12:11] - b[12:11] - {1'b0, borrow};
  endfunction

  // PHASES
  logic prerolling;
  logic [INDEX_WIDTH-1:0] preroll_count;
  logic last_step;

  assign last_step = step == INDEX_WIDTH'(WINDOW - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      prerolling <= 1'b0;
      active <= 1'b0;
      preroll_count <= '0;
      slot <= '0;
      step <= '0;
    end else if (start) begin
      prerolling <= interleaved;
      active <= !interleaved;
      preroll_count <= '0;
      slot <= '0;
      step <= '0;
    end else if (prerolling) begin
      preroll_count <= preroll_count + 1'b1;
      if (preroll_count == first_last) begin
        prerolling <= 1'b0;
        active <= 1'b1;
      end
    end else if (active) begin
      step <= last_step ? '0 : step + 1'b1;
      if (last_step) begin
        slot <= slot + 1'b1;
        if (slot == windows + 8'd1) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign real_step = active && slot < windows && (slot != 8'd0 || step <= first_last);

  // NATURAL ORDER
  // Window j is read from its last step down, t = j W + L - 1 - i.
  logic [11:0] natural_row;
  logic [11:0] natural_next_start;

  always_ff @(posedge clk) begin
    if (start) begin
      natural_row <= 12'(first_last);
      natural_next_start <= 12'(first_last) + 12'(WINDOW);
    end else if (active) begin
      if (last_step) begin
        natural_row <= natural_next_start;
        natural_next_start <= natural_next_start + 12'(WINDOW);
      end else begin
        natural_row <= natural_row - 1'b1;
      end
    end
  end

  // INTERLEAVED ORDER
  // The forward recursion runs one window ahead and hands pi(t) and d(t - 1)
  // to the backward one at each window start: pi(t - 1) = pi(t) - d(t - 1).
  logic [12:0] ahead_position;
  logic [12:0] ahead_increment;
  logic [12:0] ahead_increment_before;
  logic [12:0] back_position;
  logic [12:0] back_increment;
  logic handover;

  assign handover = (prerolling && preroll_count == first_last) || (active && last_step);

  always_ff @(posedge clk) begin
    if (start) begin
      ahead_position <= '0;
      ahead_increment <= increment;
      ahead_increment_before <= increment_before;
    end else if (prerolling || active) begin
      ahead_position <= add_mod(ahead_position, ahead_increment, quarter);
      ahead_increment <= add_mod(ahead_increment, increment_step, quarter);
      ahead_increment_before <= ahead_increment;
    end

    if (handover) begin
      back_position <= ahead_position;
      back_increment <= ahead_increment_before;
    end else if (active) begin
      back_position <= sub_mod(back_position, back_increment, quarter);
      back_increment <= sub_mod(back_increment, increment_step, quarter);
    end
  end

  assign row = interleaved ? back_position[10:0] : natural_row[10:0];
  assign field = interleaved ? back_position[12:11] : 2'd0;

endmodule
