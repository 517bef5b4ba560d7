// Directed testbench of psrx_dematcher_rmw: back-to-back values on one row and one field.
module tb_rmw;

  localparam int ROWS = 8;
  localparam int FIELDS = 18;
  localparam int VALUES = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  logic in_valid;
  logic [10:0] in_address;
  logic [5:0] in_field;
  logic [5:0] in_value;
  logic almost_full;
  logic request;
  logic request_write;
  logic request_staging;
  logic [10:0] request_address;
  logic [127:0] request_data;
  logic return_staging;
  logic [127:0] read_data;
  logic busy;

  psrx_dematcher_rmw #(
    .DATA_WIDTH(128),
    .FIELDS(FIELDS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_staging(1'b1),
    .in_address(in_address),
    .in_field(in_field),
    .in_value(in_value),
    .almost_full(almost_full),
    .request(request),
    .request_write(request_write),
    .request_staging(request_staging),
    .request_address(request_address),
    .request_data(request_data),
    .return_staging(return_staging),
    .read_data(read_data),
    .busy(busy)
  );

  // MEMORY
  // The request is registered once, so read data comes two cycles later and is X after that.
  logic [127:0] memory [ROWS];
  logic held_request;
  logic held_write;
  logic [10:0] held_address;
  logic [127:0] held_data;

  always_ff @(posedge clk) begin
    held_request <= request;
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
    read_data <= 'x;
    if (held_request) begin
      if (held_write) begin
        memory[held_address[2:0]] <= held_data;
      end else begin
        read_data <= memory[held_address[2:0]];
      end
    end
  end

  // REFERENCE
  int expected [ROWS][FIELDS];
  int errors = 0;

  function automatic int saturate(input int value);
    return (value > 31) ? 31 : (value < -31) ? -31 : value;
  endfunction

  initial begin
    int row;
    int field;
    int value;
    int got;
    for (int r = 0; r < ROWS; r++) begin
      memory[r] = '0;
      for (int f = 0; f < FIELDS; f++) expected[r][f] = 0;
    end
    in_valid = 1'b0;
    in_address = '0;
    in_field = '0;
    in_value = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Rows and fields from small sets, so repeats of a row and of a field come back to back.
    // Inputs change at the falling edge, as the map's enable would allow them.
    for (int n = 0; n < VALUES; n++) begin
      row = $urandom_range(0, (n % 3 == 0) ? 0 : 1);
      field = $urandom_range(0, (n % 5 == 0) ? 0 : 2) + ((n / 500) % 2) * 15;
      value = $urandom_range(0, 24) - 12;
      in_valid = 1'b0;
      while (almost_full) @(negedge clk);
      in_valid = 1'b1;
      in_address = 11'(row);
      in_field = 6'(field);
      in_value = 6'(value);
      expected[row][field] = saturate(expected[row][field] + value);
      @(negedge clk);
      in_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    while (busy) @(posedge clk);
    repeat (4) @(posedge clk);

    for (int r = 0; r < ROWS; r++) begin
      for (int f = 0; f < FIELDS; f++) begin
        got = int'($signed(memory[r][6*f +: 6]));
        if (got != expected[r][f]) begin
          errors++;
          if (errors < 8) $display("row %0d field %0d: %0d, expected %0d", r, f, got, expected[r][f]);
        end
      end
    end
    $display("%s rmw engine with repeated rows and fields", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
