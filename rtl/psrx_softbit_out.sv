// Soft-bit output port: packs demapper beats into 16-lane beats and carries them to fab_so on fab_clk.
module psrx_softbit_out (
  // CORE
  input  logic clk,
  input  logic rst,
  input  logic sb_valid,
  output logic sb_ready,
  input  logic [31:0] sb_llr,
  input  logic sb_qam16,
  input  logic [3:0] sb_symbol,
  input  logic [1:0] sb_cb,
  input  logic sb_first,
  input  logic sb_last,
  input  logic [7:0] sb_tag,
  input  logic sb_tx,
  output logic fab_abort,

  // FABRIC
  input  logic fab_clk,
  input  logic fab_rst,
  output logic fab_so_tvalid,
  input  logic fab_so_tready,
  output logic [127:0] fab_so_tdata,
  output logic [15:0] fab_so_tkeep,
  output logic fab_so_tlast,
  output logic [15:0] fab_so_tuser
);

  localparam int ENTRY_WIDTH = 128 + 4 + 1 + 15;   // lanes, kept count - 1, last, user

  // PACKING
  // Lanes go straight into the FIFO entry at the write pointer, which is
  // handed over when its 16 lanes are full or its packet ends. A packet
  // starts at lane 0 and a modulation symbol's Qm lanes are aligned to Qm,
  // so lane j takes value j mod Qm. The user, last and count fields are
  // written with every beat, so the closing beat leaves the right ones.
  // While the fabric side is in reset the stream is taken and dropped, and
  // packing restarts at the next packet.
  logic write_valid;
  logic write_ready;
  logic write_open;
  logic [3:0] fill;                  // next free lane
  logic [3:0] base;
  logic [4:0] filled;
  logic dropping;
  logic take;
  logic closes;
  logic [127:0] lane_values;
  logic [127:0] lane_bits;

  assign sb_ready = ~rst & (~write_open | dropping | write_ready);
  assign take = sb_valid & sb_ready & write_open & (~dropping | sb_first);
  assign base = (sb_first | dropping) ? 4'd0 : fill;
  assign filled = 5'(base) + (sb_qam16 ? 5'd4 : 5'd2);
  assign closes = sb_last | filled[4];
  assign write_valid = take & closes;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    if (lane % 4 < 2) begin : g_shared
      assign lane_values[lane * 8 +: 8] = sb_llr[(lane % 2) * 8 +: 8];
    end else begin : g_qam16
      assign lane_values[lane * 8 +: 8] = sb_qam16 ? sb_llr[(lane % 4) * 8 +: 8] : sb_llr[(lane % 2) * 8 +: 8];
    end

    assign lane_bits[lane * 8 +: 8] = {8{take & (5'(lane) >= 5'(base)) & (5'(lane) < filled)}};
  end

  always_ff @(posedge clk) begin
    if (rst || !write_open) begin
      dropping <= 1'b1;
      fill <= '0;
    end else begin
      if (sb_valid && sb_ready && sb_first) begin
        dropping <= 1'b0;
      end
      if (take) begin
        fill <= closes ? 4'd0 : filled[3:0];
      end
    end
  end

  // FIFO
  // Two entries, one of them filling. At 16QAM a beat fills in four core
  // cycles, shorter than an entry takes to come back free (about three core
  // and three fab_clk cycles), so a 16QAM symbol leaves at about three
  // quarters of the demapper's peak rate.
  logic read_valid;
  logic read_ready;
  logic [ENTRY_WIDTH-1:0] read_data;
  logic read_abort;
  logic [15:0] read_keep;

  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(2)
  ) u_fifo (
    .write_clk(clk),
    .write_rst(rst),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data({sb_symbol, sb_tx, sb_cb, sb_tag, sb_last, 4'(filled - 5'd1), lane_values}),
    .write_bits({{20{take}}, lane_bits}),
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

  assign read_keep[0] = 1'b1;

  for (genvar lane = 1; lane < 16; lane++) begin : g_keep
    assign read_keep[lane] = (4'(lane) <= read_data[131:128]);
  end

  // PORT
  psrx_stream_out #(
    .DATA_WIDTH(128),
    .KEEP_WIDTH(16),
    .USER_WIDTH(16),
    .ERROR_BIT(15)
  ) u_port (
    .clk(fab_clk),
    .rst(fab_rst),
    .in_valid(read_valid),
    .in_ready(read_ready),
    .in_data(read_data[127:0]),
    .in_keep(read_keep),
    .in_last(read_data[132]),
    .in_user({1'b0, read_data[147:133]}),
    .peer_abort(read_abort),
    .tvalid(fab_so_tvalid),
    .tready(fab_so_tready),
    .tdata(fab_so_tdata),
    .tkeep(fab_so_tkeep),
    .tlast(fab_so_tlast),
    .tuser(fab_so_tuser)
  );

endmodule
