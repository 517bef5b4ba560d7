`timescale 1ps/1ps
module tb_fe_port;

  // REs carry their serial number and must reach the core side in order.
  // After reset and after every closing of the port, the first RE delivered
  // is a subframe strobe, and every RE that arrives outside a reset and is
  // not delivered is counted by ev_dropped. With one RE every fe_clk cycle
  // none may be dropped while the port is open.

  localparam int CORE_PS = 1111;
  localparam int FE_PS = 8138;
  localparam int SYMBOL = 30;        // REs a symbol, shortened
  localparam int RES = 40000;

  logic fe_clk = 0;
  logic clk = 0;
  logic fe_rst = 1;
  logic rst = 1;
  logic fe_re_valid = 0;
  logic [47:0] fe_re_data = 0;
  logic fe_re_symbol = 0;
  logic fe_re_subframe = 0;
  logic ev_dropped;
  logic re_valid;
  logic [47:0] re_data;
  logic re_symbol;
  logic re_subframe;
  logic re_abort;
  logic fe_abort;

  psrx_fe_port dut (.*);

  always #(FE_PS / 2) fe_clk = ~fe_clk;
  always #(CORE_PS / 2) clk = ~clk;

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // FRONT END
  // RE n starts a symbol when n is a multiple of SYMBOL, and a subframe
  // every 14 symbols. Each RE is marked at its sampling edge as ignored in
  // reset, written, or neither, which must be counted as dropped.
  localparam int IGNORED = 0;
  localparam int WRITTEN = 1;
  localparam int REFUSED = 2;

  int next_re = 0;
  int idle_percent = 0;
  int fate [RES];
  longint edge_time [RES];
  bit strobe_of [RES];
  int drops = 0;
  longint reset_time [$];

  always @(posedge fe_clk) begin
    int re;
    if (fe_re_valid) begin
      re = int'(fe_re_data);
      edge_time[re] = $time;
      if (fe_rst) begin
        fate[re] = IGNORED;
      end else if (dut.write_valid && dut.write_ready) begin
        fate[re] = WRITTEN;
      end else begin
        fate[re] = REFUSED;
      end
      next_re++;
    end
    if (next_re < RES && $urandom_range(99) >= idle_percent) begin
      fe_re_valid <= 1;
      fe_re_data <= 48'(next_re);
      fe_re_symbol <= next_re % SYMBOL == 0;
      fe_re_subframe <= next_re % (14 * SYMBOL) == 0;
      strobe_of[next_re] = next_re % (14 * SYMBOL) == 0;
    end else begin
      fe_re_valid <= 0;
    end
    if (ev_dropped) begin
      drops++;
    end
  end

  // A written RE may be lost only to a reset soon after it.
  function automatic bit reset_follows(input int re);
    foreach (reset_time[i]) begin
      if (reset_time[i] >= edge_time[re] - 2 * FE_PS && reset_time[i] <= edge_time[re] + 10 * FE_PS) begin
        return 1;
      end
    end
    return 0;
  endfunction

  int refused = 0;
  int lost = 0;

  task automatic account(input int re);
    if (fate[re] == REFUSED) begin
      refused++;
    end else if (fate[re] == WRITTEN) begin
      lost++;
      if (!reset_follows(re)) begin
        fail($sformatf("RE %0d written at %0t and lost without a reset", re, edge_time[re]));
      end
    end
  endtask

  // CORE SIDE
  int last_re = -1;
  int delivered = 0;
  bit expect_strobe = 1;
  int opened_without_strobe = 0;

  always @(negedge clk) begin
    int re;
    if (re_valid && !rst) begin
      re = int'(re_data);
      if (re <= last_re) begin
        fail($sformatf("RE %0d after %0d", re, last_re));
      end
      if (re != last_re + 1 && !expect_strobe) begin
        fail($sformatf("REs %0d to %0d missing while the port was open", last_re + 1, re - 1));
      end
      if (expect_strobe && !(re_symbol && re_subframe)) begin
        fail($sformatf("first RE %0d after opening is not a subframe strobe", re));
      end
      if (re_symbol != (re % SYMBOL == 0) || re_subframe != strobe_of[re]) begin
        fail($sformatf("RE %0d strobes %b %b", re, re_symbol, re_subframe));
      end
      if (fate[re] != WRITTEN) begin
        fail($sformatf("RE %0d delivered but not written", re));
      end
      for (int m = last_re + 1; m < re; m++) begin
        account(m);
      end
      expect_strobe = 0;
      last_re = re;
      delivered++;
    end
  end

  // Any closing of the port realigns on the next strobe.
  int aborts = 0;

  always @(posedge clk) begin
    if (re_abort) begin
      aborts++;
      expect_strobe = 1;
    end
    if (rst) begin
      expect_strobe = 1;
    end
  end

  task automatic front_end_reset(input int cycles);
    @(posedge fe_clk);
    reset_time.push_back($time);
    fe_rst <= 1;
    repeat (cycles) @(posedge fe_clk);
    fe_rst <= 0;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    reset_time.push_back($time);
    rst <= 1;
    repeat (cycles) @(posedge clk);
    rst <= 0;
  endtask

  initial begin
    int drops_before;
    repeat (4) @(posedge fe_clk);
    rst <= 0;
    repeat (3) @(posedge fe_clk);
    fe_rst <= 0;

    // Release in mid-subframe: the REs up to the next strobe are dropped.
    wait (next_re >= 14 * SYMBOL * 3);
    if (drops == 0) begin
      fail("nothing dropped ahead of the first strobe");
    end

    // One RE every cycle with the port open: none dropped.
    drops_before = drops;
    wait (next_re >= 14 * SYMBOL * 20);
    if (drops != drops_before) begin
      fail($sformatf("%0d REs dropped at full rate with the port open", drops - drops_before));
    end

    // Resets of either side in mid-subframe, with idle cycles.
    idle_percent = 30;
    for (int i = 0; i < 8; i++) begin
      repeat ($urandom_range(200, 900)) @(posedge fe_clk);
      if (i % 2 == 0) begin
        front_end_reset($urandom_range(4, 10));
      end else begin
        core_reset($urandom_range(64, 200));
      end
    end
    if (aborts != 4) begin
      fail($sformatf("%0d re_abort pulses for 4 front-end resets", aborts));
    end

    wait (next_re == RES);
    repeat (20) @(posedge fe_clk);
    for (int m = last_re + 1; m < RES; m++) begin
      account(m);
    end
    if (refused != drops) begin
      fail($sformatf("%0d REs refused outside a reset, %0d counted as dropped", refused, drops));
    end
    $display("FIGURE fe_port delivered %0d dropped %0d lost_in_flight %0d", delivered, drops, lost);
    if (failures == 0) begin
      $display("PASS tb_fe_port");
    end else begin
      $display("FAIL tb_fe_port: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL tb_fe_port: watchdog");
    $finish;
  end

endmodule
