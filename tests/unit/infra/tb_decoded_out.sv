`timescale 1ps/1ps
module tb_decoded_out;

  // Decoded blocks go in on the core side and must come out on fab_db whole
  // and in order. A core reset with a beat held on the port must end the
  // packet with an empty beat carrying tlast and the error bit. A fabric
  // reset closes the port at once, the core side goes on taking beats and
  // drops them, and every packet sent after the port reopens arrives whole.

  localparam int CORE_PS = 1111;
  localparam int FAB_PS = 1876;
  localparam int PACKETS = 300;
  localparam int MAX_BEATS = 40;

  logic clk = 0;
  logic fab_clk = 0;
  logic rst = 1;
  logic fab_rst = 1;
  logic db_valid = 0;
  logic db_ready;
  logic [63:0] db_data = 0;
  logic [7:0] db_keep = 0;
  logic db_last = 0;
  logic [15:0] db_user = 0;
  logic fab_abort;
  logic fab_db_tvalid;
  logic fab_db_tready = 0;
  logic [63:0] fab_db_tdata;
  logic [7:0] fab_db_tkeep;
  logic fab_db_tlast;
  logic [15:0] fab_db_tuser;

  psrx_decoded_out dut (.*);

  always #(CORE_PS / 2) clk = ~clk;
  always #(FAB_PS / 2) fab_clk = ~fab_clk;

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // PACKETS
  int packet_beats [PACKETS];
  int packet_bytes [PACKETS];        // in the last beat, 1 to 8
  logic [12:0] packet_user [PACKETS];
  longint packet_start [PACKETS];
  longint packet_end [PACKETS];

  function automatic logic [63:0] data_of(input int packet, input int beat);
    return {32'(packet), 32'(beat * 7919 + packet)};
  endfunction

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
  task automatic send_packet(input int packet);
    for (int beat = 0; beat < packet_beats[packet]; beat++) begin
      db_valid <= 1;
      db_data <= data_of(packet, beat);
      db_last <= (beat == packet_beats[packet] - 1);
      db_keep <= (beat == packet_beats[packet] - 1) ? 8'((9'd1 << packet_bytes[packet]) - 1) : 8'hff;
      db_user <= {3'b000, packet_user[packet]};
      @(negedge clk);
      while (!db_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      if (beat == 0) begin
        packet_start[packet] = $time;
      end
      packet_end[packet] = $time;
      db_valid <= 0;
    end
  endtask

  // FABRIC SIDE
  int ready_percent = 60;
  int expected_packet = 0;
  int received [PACKETS];            // 0 none, 1 whole, 2 cut by a core reset
  int open_packet = -1;
  int open_beats = 0;
  int reset_edges = 0;
  int error_beats = 0;

  always @(negedge fab_clk) begin
    int packet;
    if (reset_edges >= 3 && fab_db_tvalid) begin
      fail("fab_db_tvalid high three edges into a fabric reset");
    end
    if (fab_rst) begin
      open_packet = -1;
    end else if (fab_db_tvalid && fab_db_tready) begin
      if (open_packet < 0) begin
        packet = fab_db_tdata[63:32];
        if (packet < expected_packet || packet >= PACKETS) begin
          fail($sformatf("packet %0d out of order after %0d", packet, expected_packet - 1));
          packet = PACKETS - 1;
        end
        open_packet = packet;
        open_beats = 0;
        expected_packet = packet + 1;
      end
      if (fab_db_tuser[12:0] != packet_user[open_packet] || fab_db_tuser[15:14] != 2'b00) begin
        fail($sformatf("packet %0d has tuser %h", open_packet, fab_db_tuser));
      end
      if (fab_db_tuser[13]) begin
        error_beats++;
        if (fab_db_tkeep != 8'h00 || !fab_db_tlast) begin
          fail($sformatf("error beat of packet %0d has tkeep %h, tlast %b", open_packet, fab_db_tkeep, fab_db_tlast));
        end
        received[open_packet] = 2;
        open_packet = -1;
      end else begin
        if (fab_db_tdata != data_of(open_packet, open_beats)) begin
          fail($sformatf("packet %0d beat %0d is %h", open_packet, open_beats, fab_db_tdata));
        end
        open_beats++;
        if (fab_db_tlast) begin
          if (open_beats != packet_beats[open_packet]
              || fab_db_tkeep != 8'((9'd1 << packet_bytes[open_packet]) - 1)) begin
            fail($sformatf("packet %0d ends after %0d beats with tkeep %h", open_packet, open_beats, fab_db_tkeep));
          end else begin
            received[open_packet] = 1;
          end
          open_packet = -1;
        end
      end
    end
    @(posedge fab_clk);
    reset_edges = fab_rst ? reset_edges + 1 : 0;
    fab_db_tready <= $urandom_range(99) < ready_percent;
  end

  // RESETS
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

  // The core side must not stall while the fabric side is in reset.
  int stalled = 0;

  always @(negedge clk) begin
    if (fab_rst && db_valid && !db_ready && !rst) begin
      stalled++;
    end
  end

  int packets_cut = 0;
  int next_packet = 0;

  initial begin
    for (int p = 0; p < PACKETS; p++) begin
      packet_beats[p] = $urandom_range(1, MAX_BEATS);
      packet_bytes[p] = $urandom_range(1, 8);
      packet_user[p] = 13'($urandom);
    end
    repeat (8) @(posedge fab_clk);
    rst <= 0;
    fab_rst <= 0;
    repeat (60) @(posedge clk);

    fork
      begin
        while (next_packet < PACKETS) begin
          send_packet(next_packet);
          next_packet++;
          repeat ($urandom_range(0, 20)) @(posedge clk);
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          repeat ($urandom_range(1500, 3000)) @(posedge clk);
          ready_percent = 0;
          repeat (40) @(posedge clk);
          core_reset(20);
          repeat (10) @(posedge clk);
          ready_percent = 60;
        end
        for (int i = 0; i < 4; i++) begin
          repeat ($urandom_range(1500, 3000)) @(posedge clk);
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
        packets_cut++;
      end
    end
    if (packets_cut == 0) begin
      fail("no packet was cut by a core reset");
    end
    if (stalled > 8) begin
      fail($sformatf("db_ready low for %0d core cycles of fabric reset", stalled));
    end

    $display("FIGURE decoded_out error_beats %0d packets_cut %0d", error_beats, packets_cut);
    if (failures == 0) begin
      $display("PASS tb_decoded_out");
    end else begin
      $display("FAIL tb_decoded_out: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL tb_decoded_out: watchdog");
    $finish;
  end

endmodule
