// Counts and digests of every transfer on the stream ports of psrx_tb, printed at the end of a run.
module psrx_tb_trace (
  input logic fab_clk,
  input logic fab_so_tvalid,
  input logic fab_so_tready,
  input logic [127:0] fab_so_tdata,
  input logic [15:0] fab_so_tkeep,
  input logic fab_so_tlast,
  input logic [15:0] fab_so_tuser,
  input logic fab_si_tvalid,
  input logic fab_si_tready,
  input logic [127:0] fab_si_tdata,
  input logic [15:0] fab_si_tkeep,
  input logic fab_si_tlast,
  input logic [15:0] fab_si_tuser,
  input logic fab_db_tvalid,
  input logic fab_db_tready,
  input logic [63:0] fab_db_tdata,
  input logic [7:0] fab_db_tkeep,
  input logic fab_db_tlast,
  input logic [15:0] fab_db_tuser
);

  // Each beat adds its fab_clk cycle, sideband and kept lanes to an FNV-1a
  // digest, so two runs agree only if every output beat moved in the same cycle.
  function automatic logic [31:0] add(input logic [31:0] digest, input logic [31:0] word);
    return (digest ^ word) * 32'h0100_0193;
  endfunction

  function automatic logic [127:0] kept(input logic [127:0] data, input logic [15:0] keep);
    logic [127:0] result;
    for (int lane = 0; lane < 16; lane++) begin
      result[8 * lane +: 8] = keep[lane] ? data[8 * lane +: 8] : 8'd0;
    end
    return result;
  endfunction

  function automatic logic [31:0] add_beat(input logic [31:0] digest, input int cycle, input logic [127:0] data,
                                           input logic [15:0] keep, input logic last, input logic [15:0] user);
    logic [127:0] lanes;
    logic [31:0] result;
    lanes = kept(data, keep);
    result = add(digest, cycle);
    result = add(result, {keep, user});
    result = add(result, {31'd0, last});
    for (int word = 0; word < 4; word++) begin
      result = add(result, lanes[32 * word +: 32]);
    end
    return result;
  endfunction

  int cycle = 0;
  int so_beats = 0;
  int si_beats = 0;
  int db_beats = 0;
  int db_bytes = 0;
  int db_packets = 0;
  logic [31:0] so_digest = 32'h811c_9dc5;
  logic [31:0] si_digest = 32'h811c_9dc5;
  logic [31:0] db_digest = 32'h811c_9dc5;

  // Sampled on the falling edge, as the bench judges its handshakes. The fab_si
  // digest leaves out the cycle and tuser bits [15:11]. The bench fills those
  // bits from $urandom, whose sequence is the simulator's own, and its HARQ
  // model can start a return one fab_clk cycle apart between simulators,
  // because the model and the front-end model that announces the subframe
  // resume on the same core_clk edge.
  always @(negedge fab_clk) begin
    cycle++;
    if (fab_so_tvalid === 1'b1 && fab_so_tready === 1'b1) begin
      so_beats++;
      so_digest = add_beat(so_digest, cycle, fab_so_tdata, fab_so_tkeep, fab_so_tlast, fab_so_tuser);
    end
    if (fab_si_tvalid === 1'b1 && fab_si_tready === 1'b1) begin
      si_beats++;
      si_digest = add_beat(si_digest, 0, fab_si_tdata, fab_si_tkeep, fab_si_tlast, {5'd0, fab_si_tuser[10:0]});
    end
    if (fab_db_tvalid === 1'b1 && fab_db_tready === 1'b1) begin
      db_beats++;
      db_bytes += $countones(fab_db_tkeep);
      db_packets += int'(fab_db_tlast);
      db_digest = add_beat(db_digest, cycle, {64'd0, fab_db_tdata}, {8'd0, fab_db_tkeep}, fab_db_tlast, fab_db_tuser);
    end
  end

  final begin
    $display("TRACE fab_db packets %0d beats %0d bytes %0d digest %h", db_packets, db_beats, db_bytes, db_digest);
    $display("TRACE fab_so beats %0d digest %h", so_beats, so_digest);
    $display("TRACE fab_si beats %0d digest %h", si_beats, si_digest);
  end

endmodule

bind psrx_tb psrx_tb_trace u_trace (.*);
