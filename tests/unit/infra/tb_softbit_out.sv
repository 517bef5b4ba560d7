`timescale 1ps/1ps
module tb_softbit_out;

  // Packets of soft values go in on the core side and must come out on fab_so
  // whole and in order, 16 lanes a beat. Each packet's tag is its number, so
  // the fabric side finds what it should hold. A core reset must end an open
  // packet with an empty beat carrying tlast and the error bit. After a fabric
  // reset the core side drops values until the next packet starts, and every
  // packet begun after the port reopens must arrive whole.

  localparam int CORE_PS = 1111;
  localparam int FAB_PS = 1876;
  localparam int PACKETS = 400;
  localparam int MAX_VALUES = 200;

  logic clk = 0;
  logic fab_clk = 0;
  logic rst = 1;
  logic fab_rst = 1;
  logic sb_valid = 0;
  logic sb_ready;
  logic [31:0] sb_llr = 0;
  logic sb_qam16 = 0;
  logic [3:0] sb_symbol = 0;
  logic [1:0] sb_cb = 0;
  logic sb_first = 0;
  logic sb_last = 0;
  logic [7:0] sb_tag = 0;
  logic sb_tx = 0;
  logic fab_abort;
  logic fab_so_tvalid;
  logic fab_so_tready = 0;
  logic [127:0] fab_so_tdata;
  logic [15:0] fab_so_tkeep;
  logic fab_so_tlast;
  logic [15:0] fab_so_tuser;

  psrx_softbit_out dut (.*);

  always #(CORE_PS / 2) clk = ~clk;
  always #(FAB_PS / 2) fab_clk = ~fab_clk;

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // PACKETS
  // Values are never -128, and differ from one packet to the next.
  int packet_length [PACKETS];
  bit packet_qam16 [PACKETS];
  logic [14:0] packet_user [PACKETS];
  longint packet_start [PACKETS];
  longint packet_end [PACKETS];

  function automatic logic [7:0] value_of(input int packet, input int index);
    return 8'((packet * 37 + index * 11) % 255);
  endfunction

  // RESET WINDOWS
  // A packet that overlaps a reset window may be lost or cut; every other
  // one must arrive whole.
  longint window_start [$];
  longint window_end [$];

  function automatic bit clean(input int packet);
    for (int i = 0; i < window_start.size(); i++) begin
      if (packet_start[packet] <= window_end[i] + 60 * FAB_PS && packet_end[packet] + 40 * FAB_PS >= window_start[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // CORE SIDE
  int gap_percent = 20;
  int next_packet = 0;
  bit driving = 0;

  task automatic send_packet(input int packet);
    int lanes;
    int index = 0;
    lanes = packet_qam16[packet] ? 4 : 2;
    while (index < packet_length[packet]) begin
      sb_valid <= 1;
      sb_qam16 <= packet_qam16[packet];
      {sb_symbol, sb_tx, sb_cb, sb_tag} <= packet_user[packet];
      sb_first <= (index == 0);
      sb_last <= (index + lanes >= packet_length[packet]);
      for (int b = 0; b < 4; b++) begin
        sb_llr[8 * b +: 8] <= (b < lanes) ? value_of(packet, index + b) : 8'h55;
      end
      @(negedge clk);
      while (!sb_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      if (index == 0) begin
        packet_start[packet] = $time;
      end
      index += lanes;
      packet_end[packet] = $time;
      sb_valid <= 0;
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
      end
    end
  endtask

  // FABRIC SIDE
  int ready_percent = 70;
  int expected_packet = 0;
  int received [PACKETS];            // 0 none, 1 whole, 2 cut by a core reset
  int open_packet = -1;
  int open_count = 0;
  logic [14:0] open_user;
  bit fab_in_reset = 1;
  int reset_edges = 0;               // fab_clk edges with fab_rst high
  int beats = 0;
  int error_beats = 0;

  always @(negedge fab_clk) begin
    int count;
    int packet;
    if (reset_edges >= 3 && fab_so_tvalid) begin
      fail("fab_so_tvalid high three edges into a fabric reset");
    end
    if (fab_in_reset) begin
      open_packet = -1;
    end else if (fab_so_tvalid && fab_so_tready) begin
      beats++;
      count = $countones(fab_so_tkeep);
      if (fab_so_tkeep != 16'((32'd1 << count) - 1)) begin
        fail($sformatf("tkeep %h is not the lowest lanes", fab_so_tkeep));
      end
      if (open_packet < 0) begin
        packet = fab_so_tuser[7:0];
        while (packet < expected_packet) begin
          packet += 256;
        end
        if (packet >= PACKETS) begin
          fail($sformatf("packet with tag %0d does not exist", fab_so_tuser[7:0]));
          packet = PACKETS - 1;
        end
        open_packet = packet;
        open_count = 0;
        open_user = fab_so_tuser[14:0];
        expected_packet = packet + 1;
      end
      if (fab_so_tuser[14:0] != open_user) begin
        fail($sformatf("tuser changed within packet %0d", open_packet));
      end
      if (fab_so_tuser[14:0] != packet_user[open_packet]) begin
        fail($sformatf("packet %0d has tuser %h, expected %h", open_packet, fab_so_tuser[14:0], packet_user[open_packet]));
      end
      if (!fab_so_tlast && count != 16) begin
        fail($sformatf("packet %0d has a short beat before its end", open_packet));
      end
      for (int lane = 0; lane < count; lane++) begin
        if (fab_so_tdata[8 * lane +: 8] != value_of(open_packet, open_count + lane)) begin
          fail($sformatf("packet %0d value %0d is %h, expected %h", open_packet, open_count + lane,
                         fab_so_tdata[8 * lane +: 8], value_of(open_packet, open_count + lane)));
        end
      end
      open_count += count;
      if (fab_so_tuser[15]) begin
        error_beats++;
        if (count != 0 || !fab_so_tlast) begin
          fail($sformatf("error beat of packet %0d keeps %0d lanes, tlast %b", open_packet, count, fab_so_tlast));
        end
      end
      if (fab_so_tlast) begin
        if (fab_so_tuser[15]) begin
          received[open_packet] = 2;
        end else if (open_count != packet_length[open_packet]) begin
          fail($sformatf("packet %0d holds %0d values, expected %0d", open_packet, open_count, packet_length[open_packet]));
        end else begin
          received[open_packet] = 1;
        end
        open_packet = -1;
      end
    end
    @(posedge fab_clk);
    fab_in_reset = fab_rst;
    reset_edges = fab_rst ? reset_edges + 1 : 0;
    fab_so_tready <= $urandom_range(99) < ready_percent;
  end

  // A core reset with a beat held on the port: the beat is delivered, then
  // an empty error beat ends the packet.
  int core_resets_cut = 0;

  task automatic core_reset(input int cycles);
    window_start.push_back($time);
    rst <= 1;
    repeat (cycles) @(posedge clk);
    rst <= 0;
    window_end.push_back($time);
  endtask

  task automatic fabric_reset(input int cycles);
    window_start.push_back($time);
    @(posedge fab_clk);
    fab_rst <= 1;
    repeat (cycles) @(posedge fab_clk);
    fab_rst <= 0;
    window_end.push_back($time);
  endtask

  // RATE
  // 16QAM with the fabric always ready: core cycles per 16-lane beat.
  task automatic measure_rate();
    longint start;
    int first;
    int values = 0;
    ready_percent = 100;
    gap_percent = 0;
    first = next_packet;
    start = $time;
    for (int p = 0; p < 4; p++) begin
      packet_qam16[next_packet] = 1;
      packet_length[next_packet] = 160;
      values += 160;
      send_packet(next_packet);
      next_packet++;
    end
    $display("FIGURE softbit_out_16qam_core_cycles_per_beat %0.2f", real'($time - start) / CORE_PS / (values / 16.0));
    ready_percent = 70;
    gap_percent = 20;
  endtask

  initial begin
    for (int p = 0; p < PACKETS; p++) begin
      packet_qam16[p] = $urandom_range(1);
      packet_length[p] = (packet_qam16[p] ? 4 : 2) * $urandom_range(1, MAX_VALUES / 4);
      packet_user[p] = {4'($urandom_range(8)), 1'($urandom_range(1)), 2'($urandom_range(2)), 8'(p)};
    end
    repeat (8) @(posedge fab_clk);
    rst <= 0;
    fab_rst <= 0;
    repeat (60) @(posedge clk);

    measure_rate();

    fork
      begin
        while (next_packet < PACKETS) begin
          send_packet(next_packet);
          next_packet++;
          repeat ($urandom_range(0, 3)) @(posedge clk);
        end
      end
      begin
        // core resets while the fabric holds a beat back
        for (int i = 0; i < 4; i++) begin
          repeat ($urandom_range(2000, 4000)) @(posedge clk);
          ready_percent = 0;
          repeat (40) @(posedge clk);
          core_reset(20);
          repeat (10) @(posedge clk);
          ready_percent = 70;
        end
        // fabric resets in mid-packet
        for (int i = 0; i < 4; i++) begin
          repeat ($urandom_range(2000, 4000)) @(posedge clk);
          fabric_reset($urandom_range(4, 20));
        end
      end
    join

    repeat (2000) @(posedge fab_clk);

    for (int p = 0; p < PACKETS; p++) begin
      if (clean(p) && received[p] != 1) begin
        fail($sformatf("packet %0d, sent clear of every reset, %s", p, received[p] == 2 ? "ends with the error bit" : "never arrived whole"));
      end
      if (received[p] == 2) begin
        core_resets_cut++;
      end
    end
    if (core_resets_cut == 0) begin
      fail("no packet was cut by a core reset");
    end

    $display("FIGURE softbit_out beats %0d error_beats %0d packets_cut %0d", beats, error_beats, core_resets_cut);
    if (failures == 0) begin
      $display("PASS tb_softbit_out");
    end else begin
      $display("FAIL tb_softbit_out: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL tb_softbit_out: watchdog");
    $finish;
  end

endmodule
