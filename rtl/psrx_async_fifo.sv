// Asynchronous FIFO with Gray pointers and a reset handshake between its two sides.
module psrx_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,                  // a power of two; 1 makes a toggle mailbox
  localparam int ADDRESS_WIDTH = $clog2(DEPTH),
  localparam int INDEX_WIDTH = (DEPTH > 1) ? ADDRESS_WIDTH : 1
) (
  // WRITE SIDE
  input  logic write_clk,
  input  logic write_rst,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_bits,      // bits of write_data stored in the entry being filled
  output logic write_open,                  // handshake done, other side running
  output logic [ADDRESS_WIDTH:0] write_free,
  output logic write_abort,                 // pulse: read side entered reset

  // READ SIDE
  input  logic read_clk,
  input  logic read_rst,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic read_open,
  output logic read_abort                   // pulse: write side entered reset
);

  function automatic logic [ADDRESS_WIDTH:0] gray_to_binary(input logic [ADDRESS_WIDTH:0] gray);
    logic [ADDRESS_WIDTH:0] binary;
    binary[ADDRESS_WIDTH] = gray[ADDRESS_WIDTH];
    for (int i = ADDRESS_WIDTH - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [2:0] write_state;
  logic [2:0] read_state;
  logic write_clear;
  logic read_clear;

  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] read_binary;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] read_gray_seen;   // in the write domain
  logic [ADDRESS_WIDTH:0] write_gray_seen;  // in the read domain

  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  psrx_async_fifo_handshake #(
    .LEAD(1'b1)
  ) u_write_handshake (
    .clk(write_clk),
    .rst(write_rst),
    .peer_state(read_state),
    .state(write_state),
    .open(write_open),
    .clear(write_clear),
    .peer_abort(write_abort)
  );

  psrx_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  logic [ADDRESS_WIDTH:0] write_used;
  logic [ADDRESS_WIDTH:0] write_next;
  logic write_take;

  assign write_used = write_binary - gray_to_binary(read_gray_seen);
  assign write_free = (ADDRESS_WIDTH + 1)'(DEPTH) - write_used;
  assign write_ready = write_open & ~write_used[ADDRESS_WIDTH];
  assign write_take = write_valid & write_ready;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // The entry at the write pointer can be filled over several cycles before
  // write_valid hands it over. The read side never sees it until then.
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;

  if (DEPTH > 1) begin : g_index
    assign write_index = write_binary[ADDRESS_WIDTH-1:0];
    assign read_index = read_binary[ADDRESS_WIDTH-1:0];
  end else begin : g_single
    assign write_index = 1'b0;
    assign read_index = 1'b0;
  end

  always_ff @(posedge write_clk) begin
    if (write_ready) begin
      memory[write_index] <= (memory[write_index] & ~write_bits) | (write_data & write_bits);
    end
  end

  // READ SIDE
  psrx_async_fifo_handshake #(
    .LEAD(1'b0)
  ) u_read_handshake (
    .clk(read_clk),
    .rst(read_rst),
    .peer_state(write_state),
    .state(read_state),
    .open(read_open),
    .clear(read_clear),
    .peer_abort(read_abort)
  );

  psrx_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  logic [ADDRESS_WIDTH:0] read_next;

  assign read_valid = read_open & (read_gray != write_gray_seen);
  assign read_data = memory[read_index];
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
