// CRC24 remainder update over one 16-bit chunk or its first 8 bits, earliest bit in bit 0.
module psrx_crc24 #(
  parameter logic [23:0] POLYNOMIAL = 24'h864CFB
) (
  input  logic [23:0] state,
  input  logic [15:0] data,
  input  logic half,            // only data[7:0]
  output logic [23:0] state_next
);

  function automatic logic [23:0] update(input logic [23:0] remainder, input logic [15:0] bits,
                                         input int count);
    logic [23:0] value;
    logic feedback;
    value = remainder;
    for (int i = 0; i < count; i++) begin
      feedback = value[23] ^ bits[i];
      value = {value[22:0], 1'b0};
      if (feedback) begin
        value = value ^ POLYNOMIAL;
      end
    end
    return value;
  endfunction

  assign state_next = half ? update(state, data, 8) : update(state, data, 16);

endmodule
