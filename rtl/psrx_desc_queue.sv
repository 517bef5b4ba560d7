// Descriptor queue of four entries, with the head always in the first.
module psrx_desc_queue #(
  parameter int WIDTH = 202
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

  logic [WIDTH-1:0] entry [4];
  logic [2:0] count_next;
  logic do_pop;

  // A pop and a push in one cycle: the pop takes the old head.
  assign do_pop = pop & (count != 3'd0);
  assign count_next = count - 3'(do_pop) + 3'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && 3'(i) == count - 3'(do_pop)) begin
        entry[i] <= push_data;
      end else if (do_pop && i < 3) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  assign head = entry[0];
  assign head_valid = (count != 3'd0);

endmodule
