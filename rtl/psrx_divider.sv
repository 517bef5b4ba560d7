// Sequential restoring divider, one quotient bit a cycle, for values derived once a symbol or subframe.
module psrx_divider #(
  parameter int DIVIDEND_WIDTH = 38,
  parameter int DIVISOR_WIDTH = 15
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic done,                               // one cycle, quotient valid from here on
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic busy;
  logic [DIVISOR_WIDTH-1:0] divisor_held;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [COUNT_WIDTH-1:0] remaining;

  // TRIAL SUBTRACTION
  logic [DIVISOR_WIDTH:0] shifted;
  logic [DIVISOR_WIDTH+1:0] difference;

  assign shifted = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      busy <= 1'b1;
      remaining <= COUNT_WIDTH'(DIVIDEND_WIDTH);
    end else if (busy) begin
      remaining <= remaining - 1'b1;
      if (remaining == COUNT_WIDTH'(1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder <= '0;
      quotient <= dividend;
    end else if (busy) begin
      remainder <= difference[DIVISOR_WIDTH+1] ? shifted[DIVISOR_WIDTH-1:0] : difference[DIVISOR_WIDTH-1:0];
      quotient <= {quotient[DIVIDEND_WIDTH-2:0], ~difference[DIVISOR_WIDTH+1]};
    end
  end

endmodule
