// Descriptor queue of four entries in a ring, with the head read through a multiplexer.
module psrx_desc_queue #(
  parameter int WIDTH = 160
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic head_valid,
  output logic [2:0] count
);

  // Entries are written in place and never move, so each bit holds or loads.
  logic [WIDTH-1:0] entry [4];
  logic [1:0] first;
  logic [1:0] last;
  logic do_pop;

  // A pop and a push in one cycle: the pop takes the old head.
  assign do_pop = pop & (count != 3'd0);
  assign last = first + count[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      first <= '0;
    end else begin
      count <= count - 3'(do_pop) + 3'(push);
      first <= first + 2'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && last == 2'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  assign head = entry[first];
  assign head_valid = (count != 3'd0);

endmodule
