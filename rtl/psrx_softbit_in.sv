// Soft-bit input port: fab_si on fab_clk through a FIFO to the core-side si stream.
module psrx_softbit_in (
  // FABRIC
  input  logic fab_clk,
  input  logic fab_rst,
  input  logic fab_si_tvalid,
  output logic fab_si_tready,
  input  logic [127:0] fab_si_tdata,
  input  logic [15:0] fab_si_tkeep,
  input  logic fab_si_tlast,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] fab_si_tuser,      // [15:11] ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // CORE
  input  logic clk,
  input  logic rst,
  output logic si_valid,
  input  logic si_ready,
  output logic [127:0] si_data,
  output logic [15:0] si_keep,
  output logic si_last,
  output logic [15:0] si_user,
  output logic fab_abort
);

  // tuser [15:11] is ignored by the receiver and is not carried.
  localparam int ENTRY_WIDTH = 128 + 16 + 1 + 11;

  // FIFO
  // The port writes straight into the FIFO, and tready is its write ready.
  // One entry, a mailbox: the core drains a full beat one lane a cycle, in
  // 16 core cycles, about twice a pointer's round trip.
  logic [ENTRY_WIDTH-1:0] read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(1)
  ) u_fifo (
    .write_clk(fab_clk),
    .write_rst(fab_rst),
    .write_valid(fab_si_tvalid),
    .write_ready(fab_si_tready),
    .write_data({fab_si_tuser[10:0], fab_si_tlast, fab_si_tkeep, fab_si_tdata}),
    .write_bits({ENTRY_WIDTH{fab_si_tvalid}}),
    .write_open(),
    .write_free(),
    .write_abort(),
    .read_clk(clk),
    .read_rst(rst),
    .read_valid(si_valid),
    .read_ready(si_ready),
    .read_data(read_data),
    .read_open(),
    .read_abort(fab_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE SIDE
  assign si_data = read_data[127:0];
  assign si_keep = read_data[143:128];
  assign si_last = read_data[144];
  assign si_user = {5'd0, read_data[155:145]};

endmodule
