module psrx_tb_decoded
  import psrx_tb_pkg::*;
(
  input  logic fab_clk,
  input  logic core_clk,
  input  logic db_tvalid,
  output logic db_tready,
  input  logic [63:0] db_tdata,
  input  logic [7:0] db_tkeep,
  input  logic db_tlast,
  input  logic [15:0] db_tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED_MISMATCHES = 4;

  int sink_announcement = 0;
  int next_code_block = 0;
  bit packet_open = 0;
  bit packet_skip = 0;
  int packet_announcement;
  int packet_code_block;
  int packet_bytes;
  int packet_mismatches;
  bit packet_error;
  logic [15:0] packet_user;
  int expect_position;
  int beats_after_close = 0;
  int packets_started [MAX_ANNOUNCED];

  bit pending = 0;
  logic [63:0] pending_data;
  logic [7:0] pending_keep;
  logic pending_last;
  logic [15:0] pending_user;

  initial begin
    db_tready = 0;
    foreach (packets_started[i]) begin
      packets_started[i] = 0;
    end
  end

  // Same drive point as the HARQ memory model.
  task automatic drive_point();
    realtime edge_time;
    edge_time = $realtime;
    @(core_clk);
    if ($realtime == edge_time) begin
      @(core_clk);
    end
  endtask

  function automatic int blocks_started(int a);
    return packets_started[a];
  endfunction

  function automatic bit decodes(int a);
    return info(announced_subframe[a], INFO_DECODE) != 0;
  endfunction

  function automatic int block_offset(int sub, int code_block);
    int offset;
    offset = subframe_expect_base[sub] + info(sub, INFO_OFFSET);
    for (int c = 0; c < code_block; c++) begin
      offset += info(sub, INFO_BYTES + c);
    end
    return offset;
  endfunction

  function automatic void start_packet(logic [15:0] user);
    int tag;
    int code_block;
    int a;
    tag = int'(user[7:0]);
    code_block = int'(user[9:8]);
    packet_open = 1;
    packet_skip = 1;
    packet_bytes = 0;
    packet_mismatches = 0;
    packet_error = 0;
    packet_user = user;

    a = sink_announcement;
    while (a < announced) begin
      if (announced_dropped[a] || (announced_must_abort[a] && !announced_last_data_sent[a])) begin
        decoded_aborted[a] = 1;
      end
      if (!decodes(a) || decoded_done[a] || decoded_aborted[a]) begin
        a++;
        next_code_block = 0;
        continue;
      end
      if (code_block == next_code_block && tag == announced_tag[a]) begin
        break;
      end
      if (!announced_abortable[a]) begin
        break;
      end
      decoded_aborted[a] = 1;
      a++;
      next_code_block = 0;
    end
    sink_announcement = a;
    if (a >= announced) begin
      fail($sformatf("fab_db packet of tag %0d, code block %0d with no transport block expected", tag, code_block));
      return;
    end
    if (code_block != next_code_block || tag != announced_tag[a]) begin
      fail($sformatf("fab_db packet of tag %0d, code block %0d, expected tag %0d, code block %0d",
                     tag, code_block, announced_tag[a], next_code_block));
      return;
    end
    packet_skip = 0;
    packets_started[a]++;
    packet_announcement = a;
    packet_code_block = code_block;
    expect_position = block_offset(announced_subframe[a], code_block);
  endfunction

  function automatic void take_beat(logic [63:0] data, logic [7:0] keep, logic last, logic [15:0] user);
    int a;
    int sub;
    int expected_bytes;
    int flags;
    int last_block;
    int n;
    if (!packet_open) begin
      start_packet(user);
    end
    if (packet_skip) begin
      if (last) begin
        packet_open = 0;
      end
      return;
    end
    a = packet_announcement;
    sub = announced_subframe[a];
    expected_bytes = info(sub, INFO_BYTES + packet_code_block);
    flags = info(sub, INFO_CRC);
    last_block = code_blocks_of(sub) - 1;

    if (((keep + 8'd1) & keep) != 8'd0 || (!last && keep != 8'hFF)) begin
      fail($sformatf("fab_db tkeep 0x%02h on a %s beat", keep, last ? "last" : "middle"));
    end
    if (user[9:0] != packet_user[9:0] || user[12] != packet_user[12]) begin
      fail($sformatf("fab_db tuser changed within a packet, 0x%04h after 0x%04h", user, packet_user));
    end
    if (user[12] != (packet_code_block == last_block)) begin
      fail($sformatf("fab_db last-code-block flag %0d on code block %0d of %0d", user[12],
                     packet_code_block, last_block + 1));
    end
    if (user[13]) begin
      packet_error = 1;
    end

    n = 0;
    for (int j = 0; j < 8; j++) begin
      n += int'(keep[j]);
    end
    if (!user[13]) begin
      for (int j = 0; j < n; j++) begin
        if (packet_bytes + j < expected_bytes
            && data[8 * j +: 8] !== expect_bytes[expect_position + packet_bytes + j]) begin
          packet_mismatches++;
          if (packet_mismatches <= REPORTED_MISMATCHES) begin
            fail($sformatf("tag %0d code block %0d byte %0d is 0x%02h, expected 0x%02h",
                           announced_tag[a], packet_code_block, packet_bytes + j, data[8 * j +: 8],
                           expect_bytes[expect_position + packet_bytes + j]));
          end
        end
      end
    end
    packet_bytes += n;

    if (!last) begin
      return;
    end
    packet_open = 0;
    if (packet_mismatches > REPORTED_MISMATCHES) begin
      fail($sformatf("tag %0d code block %0d has %0d wrong bytes in all", announced_tag[a], packet_code_block,
                     packet_mismatches));
    end
    if (packet_error) begin
      check(announced_abortable[a], $sformatf("tag %0d code block %0d ends with the error bit, but no reset was applied",
                                              announced_tag[a], packet_code_block));
      decoded_aborted[a] = 1;
      sink_announcement = a + 1;
      next_code_block = 0;
      return;
    end
    decoded_packet_cycle[a][packet_code_block] = core_edges;
    check(packet_bytes == expected_bytes,
          $sformatf("tag %0d code block %0d packet holds %0d bytes, expected %0d", announced_tag[a], packet_code_block,
                    packet_bytes, expected_bytes));
    check(user[10] == flags[packet_code_block],
          $sformatf("tag %0d code block %0d CRC flag %0d, expected %0d", announced_tag[a], packet_code_block, user[10],
                    flags[packet_code_block]));
    if (packet_code_block == last_block) begin
      check(user[11] == flags[3], $sformatf("tag %0d transport block CRC flag %0d, expected %0d", announced_tag[a],
                                            user[11], flags[3]));
      check(!announced_must_abort[a],
            $sformatf("tag %0d decoded although a reset cut it short", announced_tag[a]));
      decoded_done[a] = 1;
      decoded_blocks++;
      sink_announcement = a + 1;
      next_code_block = 0;
    end else begin
      next_code_block = packet_code_block + 1;
    end
  endfunction

  always @(negedge fab_clk) begin
    bit fire;
    bit finished;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic [15:0] user;
    int blocks_before;

    fire = judging && db_tvalid && db_tready;
    data = db_tdata;
    keep = db_tkeep;
    last = db_tlast;
    user = db_tuser;

    if (judging && fab_closed && db_tvalid) begin
      fail("fab_db tvalid high while the fabric side is in reset");
    end
    if (judging && pending && !fab_in_reset) begin
      if (!db_tvalid || data != pending_data || keep != pending_keep || last != pending_last
          || user != pending_user) begin
        fail("fab_db beat withdrawn or changed before it was taken");
      end
    end
    pending = db_tvalid && !db_tready && !fab_in_reset;
    pending_data = data;
    pending_keep = keep;
    pending_last = last;
    pending_user = user;

    if (fab_in_reset && packet_open) begin
      if (!packet_skip) begin
        check(announced_abortable[packet_announcement], "fab_db packet lost in a reset that should not touch it");
      end
      packet_open = 0;
    end

    blocks_before = decoded_blocks;
    if (fire && !fab_in_reset) begin
      if (core_closed) begin
        beats_after_close++;
        if (!packet_open) begin
          fail("fab_db starts a packet while the core is in reset");
        end else if (beats_after_close > 2) begin
          fail("fab_db goes on sending while the core is in reset");
        end else if (last && !user[13] && beats_after_close > 1) begin
          fail("fab_db packet cut by a core reset ends without the error bit");
        end
      end else begin
        beats_after_close = 0;
      end
      take_beat(data, keep, last, user);
    end
    finished = decoded_blocks != blocks_before;

    @(posedge fab_clk);
    if (finished) begin
      decoded_last_time[sink_announcement - 1] = $realtime;
    end
    drive_point();
    db_tready = judging && ($urandom_range(99) < db_ready_percent);
  end

endmodule
