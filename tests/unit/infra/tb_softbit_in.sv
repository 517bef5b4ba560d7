`timescale 1ps/1ps
module tb_softbit_in;

  // Beats go in on fab_si and must come out on the core side unchanged and in
  // order, tuser [15:11] dropped. tready must fall within three fab_clk cycles
  // of a reset of either side. After a reset, beats taken before it may be
  // lost, and the stream goes on in order once the port reopens.

  localparam int CORE_PS = 1111;
  localparam int FAB_PS = 1876;
  localparam int BEATS = 6000;

  logic fab_clk = 0;
  logic clk = 0;
  logic fab_rst = 1;
  logic rst = 1;
  logic fab_si_tvalid = 0;
  logic fab_si_tready;
  logic [127:0] fab_si_tdata = 0;
  logic [15:0] fab_si_tkeep = 0;
  logic fab_si_tlast = 0;
  logic [15:0] fab_si_tuser = 0;
  logic si_valid;
  logic si_ready = 0;
  logic [127:0] si_data;
  logic [15:0] si_keep;
  logic si_last;
  logic [15:0] si_user;
  logic fab_abort;

  psrx_softbit_in dut (.*);

  always #(FAB_PS / 2) fab_clk = ~fab_clk;
  always #(CORE_PS / 2) clk = ~clk;

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // Beat n carries n in its data, and its keep, last and user follow from n.
  function automatic logic [15:0] keep_of(input int beat);
    return 16'((32'd1 << (beat % 17)) - 1);
  endfunction

  function automatic logic [10:0] user_of(input int beat);
    return 11'(beat * 13);
  endfunction

  longint sent_time [BEATS];
  longint window_start [$];
  longint window_end [$];

  // A beat may be lost only to a reset that comes soon after it was sent.
  function automatic bit may_lose(input int beat);
    foreach (window_end[i]) begin
      if (window_end[i] >= sent_time[beat] && window_start[i] <= sent_time[beat] + 100 * CORE_PS) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // FABRIC SIDE
  int next_beat = 0;
  int valid_percent = 80;

  always @(negedge fab_clk) begin
    bit fire;
    fire = fab_si_tvalid && fab_si_tready;
    @(posedge fab_clk);
    if (fire) begin
      sent_time[next_beat] = $time;
      next_beat++;
    end
    if (!fab_si_tvalid || fire) begin
      if (next_beat < BEATS && $urandom_range(99) < valid_percent) begin
        fab_si_tvalid <= 1;
        fab_si_tdata <= 128'(next_beat) << 40;
        fab_si_tkeep <= keep_of(next_beat);
        fab_si_tlast <= next_beat % 5 == 4;
        fab_si_tuser <= {5'($urandom), user_of(next_beat)};
      end else begin
        fab_si_tvalid <= 0;
      end
    end
  end

  // CORE SIDE
  int ready_percent = 30;
  int last_beat = -1;
  int received = 0;

  always @(negedge clk) begin
    int beat;
    if (si_valid && si_ready) begin
      beat = int'(si_data >> 40);
      if (beat <= last_beat || beat >= next_beat + 1) begin
        fail($sformatf("beat %0d after %0d", beat, last_beat));
      end else begin
        for (int lost = last_beat + 1; lost < beat; lost++) begin
          if (!may_lose(lost)) begin
            fail($sformatf("beat %0d lost without a reset", lost));
          end
        end
        if (si_keep != keep_of(beat) || si_last != (beat % 5 == 4) || si_user != {5'd0, user_of(beat)}) begin
          fail($sformatf("beat %0d has keep %h last %b user %h", beat, si_keep, si_last, si_user));
        end
        last_beat = beat;
      end
      received++;
    end
    @(posedge clk);
    si_ready <= $urandom_range(99) < ready_percent;
  end

  // READY IN RESET
  int fab_reset_edges = 0;
  int core_reset_edges = 0;
  bit core_in_reset = 0;

  always @(negedge fab_clk) begin
    if ((fab_reset_edges >= 3 || core_reset_edges >= 3) && fab_si_tready) begin
      fail("fab_si_tready high three fab_clk edges into a reset");
    end
    @(posedge fab_clk);
    fab_reset_edges = fab_rst ? fab_reset_edges + 1 : 0;
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
  end

  // Counted from the synchronized core reset, as the specification does.
  always @(posedge clk) begin
    core_in_reset <= rst;
  end

  int aborts = 0;

  always @(posedge clk) begin
    if (fab_abort) begin
      aborts++;
    end
  end

  task automatic fabric_reset(input int cycles);
    @(posedge fab_clk);
    fab_rst <= 1;
    window_start.push_back($time);
    repeat (cycles) @(posedge fab_clk);
    fab_rst <= 0;
    window_end.push_back($time);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst <= 1;
    window_start.push_back($time);
    repeat (cycles) @(posedge clk);
    rst <= 0;
    window_end.push_back($time);
  endtask

  initial begin
    longint start;
    int start_beat;
    repeat (8) @(posedge fab_clk);
    fab_rst <= 0;
    rst <= 0;

    // RATE
    // The core takes a beat when it can, with the fabric always valid.
    ready_percent = 100;
    valid_percent = 100;
    repeat (100) @(posedge clk);
    start = $time;
    start_beat = received;
    repeat (1000) @(posedge clk);
    $display("FIGURE softbit_in_core_cycles_per_beat %0.2f", 1000.0 / (received - start_beat));
    ready_percent = 30;
    valid_percent = 80;

    // RESETS
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(500, 1500)) @(posedge clk);
      fabric_reset($urandom_range(4, 12));
      repeat ($urandom_range(500, 1500)) @(posedge clk);
      core_reset($urandom_range(4, 40));
    end
    if (aborts != 6) begin
      fail($sformatf("%0d fab_abort pulses for 6 fabric resets", aborts));
    end

    ready_percent = 100;
    wait (next_beat == BEATS);
    repeat (200) @(posedge clk);
    if (last_beat != BEATS - 1) begin
      fail($sformatf("last beat received %0d of %0d", last_beat, BEATS - 1));
    end
    $display("FIGURE softbit_in beats_received %0d of %0d", received, BEATS);
    if (failures == 0) begin
      $display("PASS tb_softbit_in");
    end else begin
      $display("FAIL tb_softbit_in: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL tb_softbit_in: watchdog");
    $finish;
  end

endmodule
