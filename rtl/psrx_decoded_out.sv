// Decoded-block port: the core-side db stream through a FIFO to fab_db on fab_clk.
module psrx_decoded_out (
  // CORE
  input  logic clk,
  input  logic rst,
  input  logic db_valid,
  output logic db_ready,
  input  logic [63:0] db_data,
  input  logic [7:0] db_keep,
  input  logic db_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] db_user,           // [15:14] unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic fab_abort,

  // FABRIC
  input  logic fab_clk,
  input  logic fab_rst,
  output logic fab_db_tvalid,
  input  logic fab_db_tready,
  output logic [63:0] fab_db_tdata,
  output logic [7:0] fab_db_tkeep,
  output logic fab_db_tlast,
  output logic [15:0] fab_db_tuser
);

  // tuser [15:14] carry nothing and are not stored.
  localparam int ENTRY_WIDTH = 64 + 8 + 1 + 14;

  // CORE SIDE
  // While the fabric side is in reset the decoder's beats are taken and
  // dropped, so that it can finish the block and end it with the error bit.
  // A packet that lost a beat, or was open when the port closed, is dropped
  // to its end, so the fabric never sees the tail of a packet.
  logic write_ready;
  logic write_open;
  logic write_valid;
  logic take;
  logic in_packet;                      // a packet has begun on the core side
  logic lost;
  logic read_valid;
  logic read_ready;
  logic [ENTRY_WIDTH-1:0] read_data;
  logic read_abort;

  assign db_ready = ~rst & (write_ready | ~write_open | lost);
  assign take = db_valid & db_ready;
  assign write_valid = db_valid & ~lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      lost <= 1'b0;
    end else if (take) begin
      in_packet <= ~db_last;
      lost <= ~db_last & (lost | ~write_open);
    end else if (!write_open && in_packet) begin
      lost <= 1'b1;
    end
  end

  // FIFO
  // Two entries: the decoder sends a block in bursts faster than the fabric
  // takes it, and two entries give a beat about every two fab_clk cycles,
  // one pointer round trip for two beats.
  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(2)
  ) u_fifo (
    .write_clk(clk),
    .write_rst(rst),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data({db_user[13:0], db_last, db_keep, db_data}),
    .write_bits({ENTRY_WIDTH{write_valid}}),
    .write_open(write_open),
    .write_free(),
    .write_abort(fab_abort),
    .read_clk(fab_clk),
    .read_rst(fab_rst),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_open(),
    .read_abort(read_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PORT
  psrx_stream_out #(
    .DATA_WIDTH(64),
    .KEEP_WIDTH(8),
    .USER_WIDTH(16),
    .ERROR_BIT(13)
  ) u_port (
    .clk(fab_clk),
    .rst(fab_rst),
    .in_valid(read_valid),
    .in_ready(read_ready),
    .in_data(read_data[63:0]),
    .in_keep(read_data[71:64]),
    .in_last(read_data[72]),
    .in_user({2'd0, read_data[86:73]}),
    .peer_abort(read_abort),
    .tvalid(fab_db_tvalid),
    .tready(fab_db_tready),
    .tdata(fab_db_tdata),
    .tkeep(fab_db_tkeep),
    .tlast(fab_db_tlast),
    .tuser(fab_db_tuser)
  );

endmodule
