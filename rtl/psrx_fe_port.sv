// Front-end RE port: subframe alignment and the ingress FIFO from fe_clk to core_clk.
module psrx_fe_port (
  // FRONT END
  input  logic fe_clk,
  input  logic fe_rst,
  input  logic fe_re_valid,
  input  logic [47:0] fe_re_data,
  input  logic fe_re_symbol,
  input  logic fe_re_subframe,
  output logic ev_dropped,         // fe_clk pulse: one RE dropped

  // CORE
  input  logic clk,
  input  logic rst,
  output logic re_valid,
  output logic [47:0] re_data,
  output logic re_symbol,
  output logic re_subframe,
  output logic re_abort,
  output logic fe_abort
);

  // ALIGNMENT
  // The port writes straight into the FIFO, which the reset closes two edges
  // after the first edge that samples fe_rst_n low. After the port opens, REs
  // are written only from a subframe strobe on.
  logic write_valid;
  logic write_ready;
  logic write_open;
  logic aligned;
  logic strobe;

  assign strobe = fe_re_subframe & fe_re_symbol;
  assign write_valid = fe_re_valid & (aligned | strobe);

  always_ff @(posedge fe_clk) begin
    if (fe_rst || !write_open) begin
      aligned <= 1'b0;
    end else if (write_valid && write_ready && strobe) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge fe_clk) begin
    ev_dropped <= fe_re_valid & ~fe_rst & ~(write_valid & write_ready);
  end

  // INGRESS FIFO
  // Four entries: the front end has no ready, one RE can come every fe_clk
  // cycle, and a written entry is seen free again two to three fe_clk cycles
  // later.
  logic [49:0] read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(50),
    .DEPTH(4)
  ) u_fifo (
    .write_clk(fe_clk),
    .write_rst(fe_rst),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data({fe_re_subframe, fe_re_symbol, fe_re_data}),
    .write_bits({50{write_valid}}),
    .write_open(write_open),
    .write_free(),
    .write_abort(),
    .read_clk(clk),
    .read_rst(rst),
    .read_valid(re_valid),
    .read_ready(1'b1),
    .read_data(read_data),
    .read_open(),
    .read_abort(re_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE SIDE
  // The ingress registers the stream as it comes.
  assign re_data = read_data[47:0];
  assign re_symbol = read_data[48];
  assign re_subframe = read_data[49];
  assign fe_abort = re_abort;

endmodule
