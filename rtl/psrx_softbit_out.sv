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

  localparam int ENTRY_WIDTH = 128 + 16 + 1 + 15;

  // PACKING
  // A beat closes when its 16 lanes are full or its packet ends. While the
  // fabric side is in reset the stream is taken and dropped, and packing
  // restarts at the next packet.
  logic write_ready;
  logic write_open;
  logic beat_valid;
  logic [127:0] beat_data;
  logic [15:0] beat_keep;
  logic beat_last;
  logic [14:0] beat_user;
  logic [127:0] pack;
  logic [15:0] pack_keep;
  logic [3:0] fill;                  // next free lane
  logic dropping;
  logic take;
  logic closes;
  logic [127:0] merged;
  logic [15:0] merged_keep;
  logic [4:0] lanes;

  assign lanes = sb_qam16 ? 5'd4 : 5'd2;
  assign sb_ready = ~rst & (~write_open | dropping | ~beat_valid | write_ready);
  assign take = sb_valid & sb_ready & write_open & (~dropping | sb_first);
  assign closes = sb_last | (5'(fill) + lanes == 5'd16);

  // A beat that closed leaves its lanes in pack, so a new beat starts clear.
  logic fresh;

  assign fresh = sb_first | dropping | (fill == 4'd0);

  always_comb begin
    merged = fresh ? '0 : pack;
    merged_keep = fresh ? '0 : pack_keep;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < 32'(lanes)) begin
        merged[(32'(fill) + lane) * 8 +: 8] = sb_llr[lane * 8 +: 8];
        merged_keep[32'(fill) + lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !write_open) begin
      dropping <= 1'b1;
      fill <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (sb_valid && sb_ready && sb_first) begin
        dropping <= 1'b0;
      end
      if (beat_valid && write_ready) begin
        beat_valid <= 1'b0;
      end
      if (take) begin
        fill <= closes ? 4'd0 : fill + 4'(lanes);
        if (closes) begin
          beat_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pack <= merged;
      pack_keep <= merged_keep;
      if (closes) begin
        beat_data <= merged;
        beat_keep <= merged_keep;
        beat_last <= sb_last;
        beat_user <= {sb_symbol, sb_tx, sb_cb, sb_tag};
      end
    end
  end

  // FIFO
  // Four entries cover the pointer round trip at one beat every four core
  // cycles, the most that 16QAM gives.
  logic read_valid;
  logic read_ready;
  logic [ENTRY_WIDTH-1:0] read_data;
  logic read_abort;

  /* verilator lint_off PINCONNECTEMPTY */
  psrx_async_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(4)
  ) u_fifo (
    .write_clk(clk),
    .write_rst(rst),
    .write_valid(beat_valid),
    .write_ready(write_ready),
    .write_data({beat_user, beat_last, beat_keep, beat_data}),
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
    .in_keep(read_data[143:128]),
    .in_last(read_data[144]),
    .in_user({1'b0, read_data[159:145]}),
    .peer_abort(read_abort),
    .tvalid(fab_so_tvalid),
    .tready(fab_so_tready),
    .tdata(fab_so_tdata),
    .tkeep(fab_so_tkeep),
    .tlast(fab_so_tlast),
    .tuser(fab_so_tuser)
  );

endmodule
