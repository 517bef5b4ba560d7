// Front-end RE port: input registers, subframe alignment and the ingress FIFO from fe_clk to core_clk.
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

  // INPUT REGISTERS
  logic valid_in;
  logic [47:0] data_in;
  logic symbol_in;
  logic subframe_in;
  logic fe_rst_late;

  always_ff @(posedge fe_clk) begin
    valid_in <= fe_re_valid & ~fe_rst;
    data_in <= fe_re_data;
    symbol_in <= fe_re_symbol;
    subframe_in <= fe_re_subframe;
    fe_rst_late <= fe_rst;
  end

  // ALIGNMENT
  // After the port opens, REs are written only from a subframe strobe on.
  // The FIFO side takes the reset one cycle late so that it closes for the
  // same RE that the input register sampled two edges after the reset.
  logic write_valid;
  logic write_ready;
  logic write_open;
  logic aligned;
  logic strobe;

  assign strobe = subframe_in & symbol_in;
  assign write_valid = valid_in & (aligned | strobe);

  always_ff @(posedge fe_clk) begin
    if (fe_rst_late || !write_open) begin
      aligned <= 1'b0;
    end else if (write_valid && write_ready && strobe) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge fe_clk) begin
    ev_dropped <= valid_in & ~fe_rst_late & ~(write_valid & write_ready);
  end

  // INGRESS FIFO
  // Eight entries: the front end has no ready, and a write waits about three
  // fe_clk cycles for the read pointer to return.
  logic read_valid;
  logic [49:0] read_data;
  logic read_abort;

  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(50),
    .DEPTH(8)
  ) u_fifo (
    .write_clk(fe_clk),
    .write_rst(fe_rst_late),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data({subframe_in, symbol_in, data_in}),
    .write_open(write_open),
    .write_free(),
    .write_abort(),
    .read_clk(clk),
    .read_rst(rst),
    .read_valid(read_valid),
    .read_ready(1'b1),
    .read_data(read_data),
    .read_open(),
    .read_abort(read_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE SIDE
  always_ff @(posedge clk) begin
    if (rst) begin
      re_valid <= 1'b0;
      re_abort <= 1'b0;
    end else begin
      re_valid <= read_valid;
      re_abort <= read_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      re_data <= read_data[47:0];
      re_symbol <= read_data[48];
      re_subframe <= read_data[49];
    end
  end

  assign fe_abort = re_abort;

endmodule
