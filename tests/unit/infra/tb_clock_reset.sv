`timescale 1ps/1ps
module tb_clock_reset;

  // Core reset sequence, both release orders of core_rst_n and cfg_rst_n, and
  // the fe and fab synchronizers. In a four-state run every register starts
  // unknown, and no control output may stay unknown once the resets have acted.

  localparam int CORE_PS = 1111;
  localparam int FE_PS = 8138;
  localparam int FAB_PS = 1876;

  logic core_clk = 0;
  logic fe_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic fe_rst_n = 0;
  logic fab_rst_n = 0;
  logic core_clock;
  logic cfg_clock;
  logic fe_clock;
  logic fab_clock;
  logic cfg_clk_out;
  logic core_rst;
  logic cfg_rst;
  logic cfg_close;
  logic cfg_core_rst;
  logic fe_rst;
  logic fab_rst;

  int failures = 0;

  psrx_clock_reset dut (.*);

  always #(CORE_PS / 2) core_clk = ~core_clk;
  always #(FE_PS / 2) fe_clk = ~fe_clk;
  always #(FAB_PS / 2) fab_clk = ~fab_clk;
  always #5000 scan_clk = ~scan_clk;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  function automatic bit controls_known();
    return !$isunknown({core_rst, cfg_rst, cfg_close, cfg_core_rst, fe_rst, fab_rst, cfg_clk_out});
  endfunction

  // CFG_CLK EDGE COUNT
  int cfg_edges = 0;
  always @(posedge cfg_clk_out) cfg_edges++;

  // cfg_clk_out must be core_clk divided by two whenever it runs
  time last_cfg_rise = 0;
  always @(posedge cfg_clk_out) begin
    if (!scan_mode && last_cfg_rise != 0 && $time - last_cfg_rise < 2 * CORE_PS - 10) begin
      fail("cfg_clk_out period below two core_clk periods");
    end
    last_cfg_rise = $time;
  end

  // Counts cfg_clk edges with cfg_rst high after cfg_clk_out restarts.
  task automatic measure_release(input string name);
    int start;
    int reset_edges = 0;
    int close_edges = 0;
    start = cfg_edges;
    while (cfg_rst !== 1'b0 && cfg_edges < start + 100) begin
      @(posedge cfg_clk_out);
      reset_edges++;
    end
    while (cfg_close !== 1'b0 && cfg_edges < start + 100) begin
      @(posedge cfg_clk_out);
      close_edges++;
    end
    $display("FIGURE %s cfg_rst_after_restart_edges %0d cfg_close_after_rst_edges %0d", name, reset_edges, close_edges);
  endtask

  // Core reset alone: closing, drain, cfg reset on a running clock, stop.
  task automatic core_reset(input int hold_cycles, output int close_edges, output int reset_edges, output int stop_edges);
    int start;
    @(posedge core_clk);
    #10 core_rst_n = 0;
    start = cfg_edges;
    close_edges = -1;
    reset_edges = -1;
    stop_edges = -1;
    for (int i = 0; i < hold_cycles; i++) begin
      @(posedge core_clk);
      #1;
      if (close_edges < 0 && cfg_close === 1'b1) close_edges = cfg_edges - start;
      if (reset_edges < 0 && cfg_rst === 1'b1) reset_edges = cfg_edges - start;
    end
    stop_edges = cfg_edges - start;
    repeat (20) @(posedge core_clk);
    if (cfg_edges - start != stop_edges) fail("cfg_clk_out still running in core reset");
    if (cfg_clk_out !== 1'b0) fail("cfg_clk_out not stopped low");
    if (cfg_rst !== 1'b1 || cfg_close !== 1'b1 || core_rst !== 1'b1) fail("cfg domain not in reset while stopped");
  endtask

  initial begin
    int close_edges;
    int reset_edges;
    int stop_edges;
    int start;

    // POWER-UP
    repeat (80) @(posedge core_clk);
    #10;
    core_rst_n = 1;
    cfg_rst_n = 1;
    fe_rst_n = 1;
    fab_rst_n = 1;
    measure_release("power_up");
    repeat (4) @(posedge fe_clk);
    if (!controls_known()) fail("control output unknown after power-up reset");
    if (cfg_rst !== 1'b0 || cfg_close !== 1'b0 || core_rst !== 1'b0 || fe_rst !== 1'b0 || fab_rst !== 1'b0) begin
      fail("a domain still in reset after power-up");
    end

    // CORE RESET ALONE
    core_reset(64, close_edges, reset_edges, stop_edges);
    $display("FIGURE core_reset cfg_close_edges %0d cfg_rst_edges %0d cfg_clk_edges_until_stop %0d", close_edges, reset_edges, stop_edges);
    if (close_edges > 3) fail("AXI4-Lite port closes later than 3 cfg_clk cycles");
    if (reset_edges < 16) fail("cfg domain reset before 16 cfg_clk cycles of answers");
    @(posedge core_clk);
    #10 core_rst_n = 1;
    start = cfg_edges;
    measure_release("core_release");

    // CORE RELEASED FIRST, THEN CFG
    repeat (10) @(posedge core_clk);
    #10 cfg_rst_n = 0;
    core_reset(70, close_edges, reset_edges, stop_edges);
    @(posedge core_clk);
    #10 core_rst_n = 1;
    repeat (60) @(posedge core_clk);
    if (cfg_rst !== 1'b1) fail("cfg domain left reset while cfg_rst_n low");
    #10 cfg_rst_n = 1;
    measure_release("cfg_released_last");

    // CFG RELEASED FIRST, THEN CORE
    repeat (10) @(posedge core_clk);
    #10 cfg_rst_n = 0;
    core_reset(70, close_edges, reset_edges, stop_edges);
    #10 cfg_rst_n = 1;
    repeat (30) @(posedge core_clk);
    if (cfg_clk_out !== 1'b0 || cfg_rst !== 1'b1) fail("cfg domain left reset while core_rst_n low");
    #10 core_rst_n = 1;
    measure_release("core_released_last");

    // CFG RESET ALONE
    repeat (10) @(posedge core_clk);
    #10 cfg_rst_n = 0;
    start = cfg_edges;
    wait (cfg_close === 1'b1);
    $display("FIGURE cfg_reset cfg_close_edges %0d", cfg_edges - start);
    if (cfg_edges - start > 3) fail("cfg_rst_n closes the port later than 3 cfg_clk cycles");
    repeat (8) @(posedge cfg_clk_out);
    #10 cfg_rst_n = 1;
    start = cfg_edges;
    wait (cfg_rst === 1'b0 && cfg_close === 1'b0);
    $display("FIGURE cfg_reset open_edges %0d", cfg_edges - start);
    if (cfg_edges - start > 8) fail("cfg port opens later than 8 cfg_clk cycles");

    // FE AND FAB
    @(posedge fe_clk);
    #10 fe_rst_n = 0;
    repeat (2) @(posedge fe_clk);
    #1 if (fe_rst !== 1'b1) fail("fe_rst not asserted two fe_clk edges after fe_rst_n");
    @(posedge fab_clk);
    #10 fab_rst_n = 0;
    repeat (2) @(posedge fab_clk);
    #1 if (fab_rst !== 1'b1) fail("fab_rst not asserted two fab_clk edges after fab_rst_n");
    #10 fe_rst_n = 1;
    fab_rst_n = 1;
    repeat (3) @(posedge fe_clk);
    if (fe_rst !== 1'b0 || fab_rst !== 1'b0) fail("fe or fab reset not released");

    // SCAN MODE
    scan_mode = 1;
    #1;
    if (core_clock !== scan_clk || cfg_clock !== scan_clk || fe_clock !== scan_clk || fab_clock !== scan_clk) begin
      fail("a domain clock is not scan_clk in scan mode");
    end
    scan_mode = 0;
    last_cfg_rise = 0;

    if (failures == 0) begin
      $display("PASS tb_clock_reset");
    end else begin
      $display("FAIL tb_clock_reset: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd5_000_000);
    $display("FAIL tb_clock_reset: watchdog");
    $finish;
  end

endmodule
