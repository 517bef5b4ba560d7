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

  // INPUT REGISTER
  // tready is a register, so it rises only while the FIFO has room for the
  // held beat and the one that the port may take next.
  logic in_valid;
  logic [ENTRY_WIDTH-1:0] in_data;
  logic write_ready;
  logic write_open;
  logic [2:0] write_free;
  logic accept;

  assign accept = fab_si_tvalid & fab_si_tready;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_si_tready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      fab_si_tready <= write_open & (write_free >= 3'd3);
      if (accept) begin
        in_valid <= 1'b1;
      end else if (write_ready || !write_open) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (accept) begin
      in_data <= {fab_si_tuser[10:0], fab_si_tlast, fab_si_tkeep, fab_si_tdata};
    end
  end

  // FIFO
  logic read_valid;
  logic read_ready;
  logic [ENTRY_WIDTH-1:0] read_data;
  logic [ENTRY_WIDTH-1:0] out_data;

  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(4)
  ) u_fifo (
    .write_clk(fab_clk),
    .write_rst(fab_rst),
    .write_valid(in_valid),
    .write_ready(write_ready),
    .write_data(in_data),
    .write_open(write_open),
    .write_free(write_free),
    .write_abort(),
    .read_clk(clk),
    .read_rst(rst),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_open(),
    .read_abort(fab_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE SIDE
  psrx_stream_register #(
    .WIDTH(ENTRY_WIDTH)
  ) u_output (
    .clk(clk),
    .rst(rst),
    .in_valid(read_valid),
    .in_ready(read_ready),
    .in_data(read_data),
    .out_valid(si_valid),
    .out_ready(si_ready),
    .out_data(out_data)
  );

  assign si_data = out_data[127:0];
  assign si_keep = out_data[143:128];
  assign si_last = out_data[144];
  assign si_user = {5'd0, out_data[155:145]};

endmodule
