// Next row address in the digit-reversed order that the row passes leave.
module psrx_idft_digits (
  input  logic [3:0][2:0] radices,
  input  logic [7:0] stride,           // strides[0]
  input  logic [2:0][7:0] carries,     // address gain of a carry into digit t + 1
  input  logic [3:0][2:0] digit,       // natural index n, digit t in radix radices[t]
  input  logic [7:0] address,          // row of n
  output logic [3:0] full,             // digit t at its largest value
  output logic [3:0][2:0] digit_next,
  output logic [7:0] address_next
);

  for (genvar t = 0; t < 4; t++) begin : g_full
    assign full[t] = (digit[t] == radices[t] - 3'd1);
  end

  // CARRY
  // The first digit that is not full steps, and the full ones below it clear:
  // the address gains strides[t] and loses the weight of the cleared digits,
  // rows - strides[t - 1], which the plan gives as one constant.
  logic [7:0] gain;

  always_comb begin
    gain = '0;
    digit_next = digit;
    if (!full[0]) begin
      digit_next[0] = digit[0] + 3'd1;
      gain = stride;
    end else if (!full[1]) begin
      digit_next[0] = '0;
      digit_next[1] = digit[1] + 3'd1;
      gain = carries[0];
    end else if (!full[2]) begin
      digit_next[1:0] = '0;
      digit_next[2] = digit[2] + 3'd1;
      gain = carries[1];
    end else if (!full[3]) begin
      digit_next[2:0] = '0;
      digit_next[3] = digit[3] + 3'd1;
      gain = carries[2];
    end else begin
      digit_next = '0;
      gain = -address;
    end
  end

  assign address_next = address + gain;

endmodule
