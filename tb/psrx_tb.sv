module psrx_tb;
  import psrx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime FE_PERIOD = 8.138;
  localparam realtime FAB_PERIOD = 1.876;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic fe_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic fe_rst_n = 0;
  logic fab_rst_n = 0;
  logic cfg_rst_n = 0;
  realtime core_period = 1.111;
  realtime core_asserted = 0.0;
  string test_name = "workload";

  // DUT PORTS
  logic cfg_clk_out;
  logic [15:0] scan_out;
  logic fe_re_valid;
  logic [47:0] fe_re_data;
  logic fe_re_symbol;
  logic fe_re_subframe;
  logic fab_so_tvalid;
  logic fab_so_tready;
  logic [127:0] fab_so_tdata;
  logic [15:0] fab_so_tkeep;
  logic fab_so_tlast;
  logic [15:0] fab_so_tuser;
  logic fab_si_tvalid;
  logic fab_si_tready;
  logic [127:0] fab_si_tdata;
  logic [15:0] fab_si_tkeep;
  logic fab_si_tlast;
  logic [15:0] fab_si_tuser;
  logic fab_db_tvalid;
  logic fab_db_tready;
  logic [63:0] fab_db_tdata;
  logic [7:0] fab_db_tkeep;
  logic fab_db_tlast;
  logic [15:0] fab_db_tuser;
  logic cfg_axi_awvalid;
  logic cfg_axi_awready;
  logic [11:0] cfg_axi_awaddr;
  logic cfg_axi_wvalid;
  logic cfg_axi_wready;
  logic [31:0] cfg_axi_wdata;
  logic [3:0] cfg_axi_wstrb;
  logic cfg_axi_bvalid;
  logic cfg_axi_bready;
  logic [1:0] cfg_axi_bresp;
  logic cfg_axi_arvalid;
  logic cfg_axi_arready;
  logic [11:0] cfg_axi_araddr;
  logic cfg_axi_rvalid;
  logic cfg_axi_rready;
  logic [31:0] cfg_axi_rdata;
  logic [1:0] cfg_axi_rresp;
  logic cfg_irq;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The fabric and front-end clocks start at odd phases to the core clock.
  initial begin
    #(2.9);
    forever begin
      #(FE_PERIOD / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // DESIGN
  psrx dut (
    .core_clk(core_clk),
    .fe_clk(fe_clk),
    .fab_clk(fab_clk),
    .cfg_clk_out(cfg_clk_out),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .fe_rst_n(fe_rst_n),
    .fab_rst_n(fab_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .fe_re_valid(fe_re_valid),
    .fe_re_data(fe_re_data),
    .fe_re_symbol(fe_re_symbol),
    .fe_re_subframe(fe_re_subframe),
    .fab_so_tvalid(fab_so_tvalid),
    .fab_so_tready(fab_so_tready),
    .fab_so_tdata(fab_so_tdata),
    .fab_so_tkeep(fab_so_tkeep),
    .fab_so_tlast(fab_so_tlast),
    .fab_so_tuser(fab_so_tuser),
    .fab_si_tvalid(fab_si_tvalid),
    .fab_si_tready(fab_si_tready),
    .fab_si_tdata(fab_si_tdata),
    .fab_si_tkeep(fab_si_tkeep),
    .fab_si_tlast(fab_si_tlast),
    .fab_si_tuser(fab_si_tuser),
    .fab_db_tvalid(fab_db_tvalid),
    .fab_db_tready(fab_db_tready),
    .fab_db_tdata(fab_db_tdata),
    .fab_db_tkeep(fab_db_tkeep),
    .fab_db_tlast(fab_db_tlast),
    .fab_db_tuser(fab_db_tuser),
    .cfg_axi_awvalid(cfg_axi_awvalid),
    .cfg_axi_awready(cfg_axi_awready),
    .cfg_axi_awaddr(cfg_axi_awaddr),
    .cfg_axi_wvalid(cfg_axi_wvalid),
    .cfg_axi_wready(cfg_axi_wready),
    .cfg_axi_wdata(cfg_axi_wdata),
    .cfg_axi_wstrb(cfg_axi_wstrb),
    .cfg_axi_bvalid(cfg_axi_bvalid),
    .cfg_axi_bready(cfg_axi_bready),
    .cfg_axi_bresp(cfg_axi_bresp),
    .cfg_axi_arvalid(cfg_axi_arvalid),
    .cfg_axi_arready(cfg_axi_arready),
    .cfg_axi_araddr(cfg_axi_araddr),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .cfg_axi_rready(cfg_axi_rready),
    .cfg_axi_rdata(cfg_axi_rdata),
    .cfg_axi_rresp(cfg_axi_rresp),
    .cfg_irq(cfg_irq)
  );

  // MODELS AROUND THE DESIGN
  psrx_tb_axi u_axi (
    .cfg_clk(cfg_clk_out),
    .core_clk(core_clk),
    .awaddr(cfg_axi_awaddr),
    .awvalid(cfg_axi_awvalid),
    .awready(cfg_axi_awready),
    .wdata(cfg_axi_wdata),
    .wstrb(cfg_axi_wstrb),
    .wvalid(cfg_axi_wvalid),
    .wready(cfg_axi_wready),
    .bvalid(cfg_axi_bvalid),
    .bready(cfg_axi_bready),
    .bresp(cfg_axi_bresp),
    .araddr(cfg_axi_araddr),
    .arvalid(cfg_axi_arvalid),
    .arready(cfg_axi_arready),
    .rvalid(cfg_axi_rvalid),
    .rready(cfg_axi_rready),
    .rdata(cfg_axi_rdata),
    .rresp(cfg_axi_rresp)
  );

  psrx_tb_frontend u_frontend (
    .fe_clk(fe_clk),
    .core_clk(core_clk),
    .fe_re_valid(fe_re_valid),
    .fe_re_data(fe_re_data),
    .fe_re_symbol(fe_re_symbol),
    .fe_re_subframe(fe_re_subframe)
  );

  psrx_tb_harq u_harq (
    .fab_clk(fab_clk),
    .core_clk(core_clk),
    .so_tvalid(fab_so_tvalid),
    .so_tready(fab_so_tready),
    .so_tdata(fab_so_tdata),
    .so_tkeep(fab_so_tkeep),
    .so_tlast(fab_so_tlast),
    .so_tuser(fab_so_tuser),
    .si_tvalid(fab_si_tvalid),
    .si_tready(fab_si_tready),
    .si_tdata(fab_si_tdata),
    .si_tkeep(fab_si_tkeep),
    .si_tlast(fab_si_tlast),
    .si_tuser(fab_si_tuser)
  );

  psrx_tb_decoded u_decoded (
    .fab_clk(fab_clk),
    .core_clk(core_clk),
    .db_tvalid(fab_db_tvalid),
    .db_tready(fab_db_tready),
    .db_tdata(fab_db_tdata),
    .db_tkeep(fab_db_tkeep),
    .db_tlast(fab_db_tlast),
    .db_tuser(fab_db_tuser)
  );

  // SCAN OUTPUT
  always @(negedge core_clk) begin
    if (judging && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out is 0x%04h in functional operation", scan_out));
    end
  end

  // CFG_CLK_OUT EDGES
  // Recorded while a run watches the clock through a core reset, with the three ready outputs of
  // the AXI4-Lite slave at each falling edge.
  bit cfg_clock_watch = 0;
  realtime cfg_clock_rises [$];
  realtime cfg_clock_falls [$];
  bit cfg_ready_at_fall [$];

  always @(posedge cfg_clk_out) begin
    if (cfg_clock_watch) begin
      cfg_clock_rises.push_back($realtime);
    end
  end

  always @(negedge cfg_clk_out) begin
    if (cfg_clock_watch) begin
      cfg_clock_falls.push_back($realtime);
      cfg_ready_at_fall.push_back(cfg_axi_awready || cfg_axi_wready || cfg_axi_arready);
    end
  end

  // WAITS
  task automatic wait_ns(realtime duration);
    #(duration);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk_out);
  endtask

  task automatic wait_fe_cycles(int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic wait_fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    u_axi.write(address, data, strobes);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_axi.read(address, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                    what, address, data, value, mask));
  endtask

  task automatic configure();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_IRQ_STATUS, 32'h3F);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after enable");
  endtask

  // Pushes a descriptor and checks that it is queued or refused as the case says.
  task automatic push(int subframe, int tag = -1);
    logic [31:0] status;
    logic [31:0] word;
    int cause;
    cause = info(subframe, INFO_REFUSE);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED);
    for (int w = 0; w < 8; w++) begin
      word = desc_words[subframe * 8 + w];
      if (w == 0 && tag >= 0) begin
        word[7:0] = 8'(tag);
      end
      reg_write(REG_DESC0 + 12'(4 * w), word);
    end
    reg_write(REG_DESC_PUSH, 32'h1);
    wait_cfg_cycles(16);
    reg_read(REG_IRQ_STATUS, status);
    if (cause == 0) begin
      check(!status[IRQ_REFUSED], $sformatf("descriptor of tag %0d refused, cause expected 0", tag_of(subframe)));
      return;
    end
    check(status[IRQ_REFUSED], $sformatf("descriptor of tag %0d accepted, expected refusal cause %0d",
                                         tag_of(subframe), cause));
    reg_expect(REG_REFUSE_CAUSE, 32'hF, 32'(cause), "REFUSE_CAUSE");
    check(cfg_irq === 1'b1, "cfg_irq low with a refused descriptor and its enable set");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED, 32'h0, "IRQ_STATUS after clearing the refusal");
  endtask

  function automatic int queued_count(logic [31:0] status);
    return int'(status[2:0]);
  endfunction

  // TRANSPORT BLOCK RESULTS
  task automatic wait_decoded(int a, realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!decoded_done[a] && !decoded_aborted[a] && $realtime < deadline) begin
      #(100.0);
    end
    check(decoded_done[a] || (announced_abortable[a] && decoded_aborted[a]),
          $sformatf("transport block of tag %0d (subframe %0d) not decoded in %0.1f us",
                    announced_tag[a], a, limit / 1000.0));
    if (!decoded_done[a] && !decoded_aborted[a]) begin
      note(u_harq.state_text());
    end
  endtask

  // The HARQ memory is past the given value of a code block's return.
  function automatic bit returning(int a, int code_block, int position);
    return u_harq.return_active && int'(u_harq.current.announcement) == a
           && int'(u_harq.current.code_block) == code_block && u_harq.current_position > position;
  endfunction

  task automatic expect_tb_status(int subframe, bit error, int cause, string what, int tag = -1);
    logic [31:0] value;
    int flags;
    flags = info(subframe, INFO_CRC);
    if (tag < 0) begin
      tag = tag_of(subframe);
    end
    reg_read(REG_TB_STATUS, value);
    check(int'(value[7:0]) == tag, $sformatf("%s: TB_STATUS tag %0d, expected %0d", what, value[7:0], tag));
    check(value[12] == error, $sformatf("%s: TB_STATUS 0x%08h has error %0d cause %0d, expected error %0d",
                                        what, value, value[12], value[15:13], error));
    if (error) begin
      check(int'(value[15:13]) == cause, $sformatf("%s: TB_STATUS cause %0d, expected %0d", what,
                                                  value[15:13], cause));
      return;
    end
    check(value[8] == flags[3], $sformatf("%s: TB_STATUS CRC24A %0d, expected %0d", what, value[8], flags[3]));
    if (code_blocks_of(subframe) > 1) begin
      for (int c = 0; c < code_blocks_of(subframe); c++) begin
        check(value[9 + c] == flags[c], $sformatf("%s: TB_STATUS CRC24B of code block %0d is %0d, expected %0d",
                                                 what, c, value[9 + c], flags[c]));
      end
    end
  endtask

  task automatic tb_count(output int count);
    logic [31:0] value;
    reg_read(REG_TB_STATUS, value);
    count = int'(value[31:16]);
  endtask

  // Waits for TB_STATUS to count another finished transport block.
  task automatic wait_tb_count(int count, realtime limit, string what);
    realtime deadline;
    int now;
    deadline = $realtime + limit;
    tb_count(now);
    while (now < count && $realtime < deadline) begin
      #(500.0);
      tb_count(now);
    end
    check(now >= count, $sformatf("%s: TB_STATUS counts %0d finished transport blocks, expected %0d",
                                  what, now, count));
  endtask

  task automatic expect_irq(int bit_index, bit value, string what);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    check(status[bit_index] == value, $sformatf("%s: IRQ_STATUS bit %0d is %0d, expected %0d", what, bit_index,
                                                status[bit_index], value));
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ_STATUS, 32'h3F);
  endtask

  // Runs a case as it stands: every descriptor pushed ahead of its subframe.
  // Transport blocks that other steps of the run end in the meantime go in extra_finished.
  task automatic run_case(int first, int count, realtime decode_limit, int extra_finished = 0);
    int a [$];
    int done_before;
    int pushed;
    logic [31:0] status;
    pushed = 0;
    tb_count(done_before);
    fork
      begin
        for (int i = 0; i < count; i++) begin
          reg_read(REG_STATUS, status);
          while (queued_count(status) >= 3) begin
            wait_ns(2000.0);
            reg_read(REG_STATUS, status);
          end
          push(first + i);
          pushed++;
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          while (!(pushed > i)) begin
            @(posedge fe_clk);
          end
          a.push_back(announced);
          u_frontend.send_subframe(first + i);
        end
      end
    join
    foreach (a[i]) begin
      if (info(first + i, INFO_DECODE) != 0) begin
        wait_decoded(a[i], decode_limit);
      end
    end
    check_last_tb(first, count, done_before + extra_finished);
  endtask

  // TB_STATUS holds the last decoded transport block once all have ended.
  task automatic check_last_tb(int first, int count, int done_before);
    int last;
    int decoded;
    last = -1;
    decoded = 0;
    for (int i = 0; i < count; i++) begin
      if (info(first + i, INFO_DECODE) != 0) begin
        last = first + i;
        decoded++;
      end
    end
    if (last >= 0) begin
      tb_status_after(last, done_before + decoded);
    end
  endtask

  // TB_STATUS and the interrupt once a transport block has decoded without error.
  task automatic tb_status_after(int subframe, int count, int tag = -1);
    wait_tb_count(count, 20000.0, "after the case");
    expect_tb_status(subframe, 0, 0, "last transport block", tag);
    expect_irq(IRQ_TB_DONE, 1, "after decoding");
    expect_irq(IRQ_TB_ERROR, 0, "after decoding");
    expect_irq(IRQ_OVERRUN, 0, "after decoding");
    check(cfg_irq === 1'b1, "cfg_irq low with transport block done pending");
    clear_irq();
    reg_expect(REG_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after clearing");
    wait_cfg_cycles(4);
    check(cfg_irq === 1'b0, "cfg_irq still high after IRQ_STATUS was cleared");
  endtask

  // RESETS
  // Each reset is asserted just after a rising edge of its own clock; closing flags are raised
  // once the closing latency of the interface specification has passed.
  task automatic initial_reset();
    core_rst_n = 0;
    fe_rst_n = 0;
    fab_rst_n = 0;
    cfg_rst_n = 0;
    fab_in_reset = 1;
    wait_core_cycles(100);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    fe_rst_n = 1;
    fab_rst_n = 1;
    cfg_rst_n = 1;
    wait_fab_cycles(40);
    fab_in_reset = 0;
    wait_cfg_cycles(40);
    judging = 1;
  endtask

  task automatic pulse_fe(int cycles);
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rst_n = 0;
    wait_fe_cycles(cycles);
    #(DRIVE_DELAY);
    fe_rst_n = 1;
  endtask

  task automatic assert_fab();
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 0;
    fab_in_reset = 1;
    wait_fab_cycles(4);
    fab_closed = 1;
  endtask

  task automatic release_fab();
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_closed = 0;
    fab_rst_n = 1;
    wait_fab_cycles(2);
    fab_in_reset = 0;
  endtask

  task automatic assert_cfg();
    @(posedge cfg_clk_out);
    #(DRIVE_DELAY);
    cfg_rst_n = 0;
    wait_cfg_cycles(4);
    cfg_closed = 1;
  endtask

  task automatic release_cfg();
    @(posedge cfg_clk_out);
    #(DRIVE_DELAY);
    cfg_closed = 0;
    cfg_rst_n = 1;
  endtask

  // The synchronized core reset reaches the fabric side through two more flops.
  task automatic assert_core();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 0;
    core_asserted = $realtime;
    wait_core_cycles(3);
    fork
      begin
        wait_ns(2.0 * 2 * core_period * 3);
        cfg_closed = 1;
      end
      begin
        wait_fab_cycles(6);
        core_closed = 1;
      end
    join
  endtask

  task automatic release_core();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    cfg_closed = 0;
    core_closed = 0;
    core_rst_n = 1;
  endtask

  // CODE BLOCK DECODE TIME
  // Core cycles from the start of one code block to the start of the next while decoding is the
  // bottleneck, for a K whose quarter M is a whole number of windows. tb/README.rst derives it.
  localparam int SISO_UNITS = 4;
  localparam int SISO_WINDOW = 12;
  localparam int HALF_ITERATIONS = 16;
  localparam int DECODE_TOLERANCE = 2;

  function automatic int code_block_cycles(int k);
    int steps;
    int windows;
    int natural_half;
    int interleaved_half;
    steps = k / SISO_UNITS;
    windows = steps / SISO_WINDOW;
    natural_half = steps + 2 * SISO_WINDOW + 15;
    interleaved_half = natural_half + SISO_WINDOW;
    return 2 + windows + HALF_ITERATIONS / 2 * interleaved_half + (HALF_ITERATIONS / 2 - 1) * natural_half
           + steps + 2 + steps + 8;
  endfunction

  // Each code block after the first must leave exactly one decode time after the one before. The
  // fab_clk sampling moves a measured interval by at most 1.7 core_clk cycles.
  task automatic check_code_block_times(int a);
    int sub;
    int k;
    int expected;
    int cycles;
    sub = announced_subframe[a];
    k = int'(desc_words[sub * 8 + 2][12:0]);
    expected = code_block_cycles(k);
    for (int c = 1; c < code_blocks_of(sub); c++) begin
      cycles = int'(decoded_packet_cycle[a][c] - decoded_packet_cycle[a][c - 1]);
      note($sformatf("code block %0d left %0d core_clk cycles after code block %0d, expected %0d for K of %0d",
                     c, cycles, c - 1, expected, k));
      check(cycles >= expected - DECODE_TOLERANCE && cycles <= expected + DECODE_TOLERANCE,
            $sformatf("code block %0d decoded in %0d core_clk cycles, expected %0d +- %0d", c, cycles, expected,
                      DECODE_TOLERANCE));
    end
  endtask

  // RUNS
  // The slow form has the HARQ memory start the values of each code block's first packet 9,600
  // core_clk cycles after the block is ready for it, the latest that the interface allows.
  task automatic run_workload(bit slow);
    int first;
    int a;
    int cycles;
    string figure;
    if (slow) begin
      harq_ready_delay_ns = 9600 * core_period;
    end
    first = load_case("workload");
    if (first < 0) begin
      return;
    end
    configure();
    run_case(first, subframes_in_case(first), 200000.0);
    a = announced - 1;
    while (a > 0 && info(announced_subframe[a], INFO_DECODE) == 0) begin
      a--;
    end
    if (decoded_done[a] && announced_last_data_sent[a]) begin
      cycles = int'((decoded_last_time[a] - announced_last_data_time[a]) / core_period + 0.5);
      figure = slow ? "decode_cycles" : "decode_cycles_fast";
      $display("FIGURE %s %0d", figure, cycles);
      check(cycles <= 100000, $sformatf("decode_cycles %0d, over the 100,000 allowed for the worst-case subframe",
                                        cycles));
      if (!slow) begin
        check_code_block_times(a);
      end
    end else begin
      fail("decode_cycles not measured: the last transport block was not decoded");
    end
  endtask

  // Slow HARQ memory: packet (0, 0) only after the last data symbol, every packet 6 us late
  // and at 40% of beats. A front-end reset while the combined transport block decodes must
  // leave it alone, and a small subframe sent next must be dropped with overrun when its DMRS
  // reaches staging that code block 1 still holds.
  task automatic run_two_cb();
    int first;
    int quick;
    int count;
    int done_before;
    int a_last;
    si_valid_percent = 40;
    harq_delay_ns = 6000.0;
    harq_late_first = 1;
    db_ready_percent = 60;
    so_ready_percent = 80;
    u_axi.random_order = 1;
    first = load_case("two_cb");
    quick = load_case("small");
    if (first >= 0 && quick >= 0) begin
      count = subframes_in_case(first);
      a_last = announced + count - 1;
      configure();
      tb_count(done_before);
      fork
        run_case(first, count, 150000.0, 1);
        begin
          while (announced <= a_last || u_frontend.sending) begin
            @(posedge fe_clk);
          end
          check(!decoded_done[a_last], "two_cb: decoding ended before the front-end reset");
          pulse_fe(20);
          push(quick, 8'hE3);
          u_frontend.send_subframe(quick, .must_abort(1), .symbols(3), .tag(8'hE3));
          wait_tb_count(done_before + 1, 20000.0, "overrun");
          check(!decoded_done[a_last], "two_cb: decoding ended before the overrun was seen");
          expect_tb_status(quick, 1, 3, "subframe over staging in use", 8'hE3);
          expect_irq(IRQ_OVERRUN, 1, "subframe over staging in use");
          clear_irq();
        end
      join
    end
  endtask

  // HARQ memory answering at once, in the beat sizes of fab_so and with empty beats, under
  // random back-pressure and idle front-end cycles.
  task automatic run_back_to_back();
    int first;
    int quick;
    int single;
    int done_before;
    si_replay_beats = 1;
    so_ready_percent = 70;
    db_ready_percent = 40;
    fe_idle_percent = 20;
    first = load_case("back_to_back");
    quick = load_case("small");
    single = load_case("k768");
    if (first >= 0 && quick >= 0 && single >= 0) begin
      configure();
      fork
        run_case(first, 2, 150000.0);
        begin
          while (!(announced == 2 && u_frontend.current_symbol == 1)) begin
            @(posedge fe_clk);
          end
          reg_expect(REG_STATUS, 32'h30, 32'h30,
                     "STATUS while the first transport block decodes and the second is received");
        end
      join
      reg_expect(REG_STATUS, 32'h3F, 32'h0, "STATUS after both transport blocks");

      // Malformed subframe
      tb_count(done_before);
      push(quick, 8'hE1);
      u_frontend.send_subframe(quick, .must_abort(1), .symbols(2), .tag(8'hE1), .long_symbol(0));
      wait_tb_count(done_before + 1, 20000.0, "malformed subframe");
      expect_tb_status(quick, 1, 1, "subframe with 601 REs in symbol 0", 8'hE1);
      expect_irq(IRQ_TB_ERROR, 1, "malformed subframe");

      clear_irq();

      // The only case with K of 768
      run_case(single, 1, 150000.0);
    end
  endtask

  // Descriptors over the limits are refused with their cause, a full queue with cause 1, and
  // subframe strobes then find nothing to decode.
  // Byte strobes, read-back, unmapped addresses, RW1C and the interrupt mask, before any
  // descriptor is queued.
  task automatic register_map(int refused);
    logic [31:0] masks [7];
    logic [31:0] value;
    logic [11:0] unmapped [5];
    masks = '{32'h07FF_FFFF, 32'h7FFF_FFFF, 32'h3FFF_FFFF, 32'h0001_FFFF, 32'h0000_7FFF,
              32'h3FFF_FFFF, 32'h0000_03FF};
    unmapped = '{12'h024, 12'h03C, 12'h064, 12'h800, 12'hFFC};

    // Read-only and unmapped
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end

    // Descriptor words
    for (int w = 0; w < 7; w++) begin
      reg_write(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF);
    end
    for (int w = 0; w < 7; w++) begin
      reg_expect(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF, masks[w], $sformatf("DESC%0d after all ones", w));
      reg_write(REG_DESC0 + 12'(4 * w), 32'h0, 4'b0101);
    end
    for (int w = 0; w < 7; w++) begin
      reg_expect(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF, masks[w] & 32'hFF00_FF00,
                 $sformatf("DESC%0d after clearing bytes 0 and 2", w));
      reg_write(REG_DESC0 + 12'(4 * w), 32'h5A5A_5A5A >> w);
      reg_expect(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF, masks[w] & (32'h5A5A_5A5A >> w),
                 $sformatf("DESC%0d after a pattern", w));
    end

    // CONTROL and IRQ_ENABLE under strobes
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a write without byte 0");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b0001);
    reg_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a write of byte 0");
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a write without byte 0");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after all ones");

    // IRQ_STATUS is written one to clear, and only its enabled bits raise cfg_irq
    reg_write(REG_IRQ_ENABLE, 32'h3F ^ (32'h1 << IRQ_REFUSED));
    reg_write(REG_IRQ_STATUS, 32'h3F);
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_DESC0 + 12'(4 * w), desc_words[refused * 8 + w]);
    end
    reg_write(REG_DESC_PUSH, 32'h1);
    wait_cfg_cycles(16);
    reg_expect(REG_IRQ_STATUS, 32'h3F, 32'h1 << IRQ_REFUSED, "IRQ_STATUS after a refused push");
    check(cfg_irq === 1'b0, "cfg_irq high for a status bit whose enable is clear");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_REFUSED);
    wait_cfg_cycles(4);
    check(cfg_irq === 1'b1, "cfg_irq low with the refusal bit set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h3F ^ (32'h1 << IRQ_REFUSED));
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_IRQ_STATUS, 32'h3F, 32'h1 << IRQ_REFUSED, "IRQ_STATUS after writes that miss the bit");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED, 4'b0001);
    reg_expect(REG_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after its one was written");
    wait_cfg_cycles(4);
    check(cfg_irq === 1'b0, "cfg_irq high after the refusal bit was cleared");
    reg_expect(REG_STATUS, 32'h3F, 32'h0, "STATUS with nothing queued or running");
    reg_expect(REG_TB_STATUS, 32'hFFFF_0000, 32'h0, "TB_STATUS count before any transport block");
  endtask

  task automatic run_over_limit();
    int first;
    int count;
    int valid;
    int accepted [$];
    logic [31:0] status;
    first = load_case("over_limit");
    valid = load_case("qpsk_single");
    if (first < 0 || valid < 0) begin
      return;
    end
    count = subframes_in_case(first);
    register_map(first);
    configure();
    reg_write(REG_IRQ_STATUS, 32'h3F);

    // Refusals
    for (int i = 0; i < count; i++) begin
      if (info(first + i, INFO_REFUSE) == 0) begin
        accepted.push_back(first + i);
        continue;
      end
      push(first + i);
      reg_expect(REG_STATUS, 32'h7, 32'h0, "queue after a refused descriptor");
    end

    // Strobe with an empty queue
    reg_expect(REG_SKIP_COUNT, 32'hFFFF, 32'h0, "SKIP_COUNT before the strobe");
    u_frontend.send_subframe(valid, .symbols(1), .taken(0));
    wait_cfg_cycles(64);
    reg_expect(REG_SKIP_COUNT, 32'hFFFF, 32'h1, "SKIP_COUNT after a strobe with an empty queue");
    expect_irq(IRQ_SKIPPED, 1, "strobe with an empty queue");
    expect_irq(IRQ_TB_DONE, 0, "strobe with an empty queue");
    clear_irq();

    // Full queue
    reg_write(REG_CONTROL, 32'h0);
    for (int i = 0; i < 4; i++) begin
      push(accepted.size() > 0 ? accepted[i % accepted.size()] : valid);
    end
    reg_expect(REG_STATUS, 32'h7, 32'h4, "queue after four pushes");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED);
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_DESC0 + 12'(4 * w), desc_words[valid * 8 + w]);
    end
    reg_write(REG_DESC_PUSH, 32'h1);
    wait_cfg_cycles(16);
    expect_irq(IRQ_REFUSED, 1, "push to a full queue");
    reg_expect(REG_REFUSE_CAUSE, 32'hF, 32'h1, "REFUSE_CAUSE of a full queue");
    reg_expect(REG_STATUS, 32'h7, 32'h4, "queue after a refused fifth push");
    clear_irq();

    // Strobe with the block disabled
    u_frontend.send_subframe(valid, .symbols(1), .taken(0));
    wait_cfg_cycles(64);
    reg_expect(REG_SKIP_COUNT, 32'hFFFF, 32'h2, "SKIP_COUNT after a strobe with CONTROL.enable at 0");
    reg_expect(REG_STATUS, 32'h7, 32'h4, "queue after a skipped subframe");
    wait_ns(5000.0);
    check(u_harq.packets_seen == 0, "fab_so sent values although nothing was decoded");
    check(decoded_blocks == 0, "fab_db sent blocks although nothing was decoded");
  endtask

  // RESET RUN
  // The resets follow one another in a single run, so that each one's following subframe is the
  // next one's target and the run needs just two whole subframes.
  task automatic run_resets();
    int quick;
    int victim;
    int single;
    quick = load_case("small");
    victim = load_case("back_to_back");
    single = load_case("qpsk_single");
    if (quick >= 0 && victim >= 0 && single >= 0) begin
      check(code_blocks_of(single) == 1, "qpsk_single has more than one code block");
      check(code_blocks_of(victim) > 1, "back_to_back has a single code block");
      configure();
      core_reset_phase(quick);
      fe_reset_phase(quick, victim);
      early_packet_phase(single, 8'hB5);
      core_alone_phase(single);
      cfg_reset_phase(single);
    end
  endtask

  // Core reset of 64 cycles in mid-subframe, with a read taken before it and a write left
  // waiting across it.
  task automatic core_reset_phase(int quick);
    int a_cut;
    realtime released;
    realtime issued;
    logic [31:0] value;

    // Two core resets inside one fabric reset, so that the core side of each stream FIFO is
    // reset again after it has come out ready while the fabric side still waits
    assert_fab();
    repeat (2) begin
      assert_core();
      wait_core_cycles(64);
      release_core();
      wait_core_cycles(100);
    end
    release_fab();
    configure();

    push(quick, 8'hB1);
    push(quick, 8'hB2);
    a_cut = announced;
    fork
      u_frontend.send_subframe(quick, .must_abort(1), .tag(8'hB1));
      begin
        while (!(announced > a_cut && u_frontend.current_symbol == 1)) begin
          @(posedge fe_clk);
        end
        wait_fe_cycles(100);
        issued = $realtime;
        fork
          reg_read(REG_ID, value);
        join_none
        while (u_axi.last_read_address_time < issued) begin
          @(posedge cfg_clk_out);
        end
        u_frontend.stop_request = 1;
        assert_core();
        returns_cancelled[a_cut] = 1;
        fork
          reg_write(REG_IRQ_ENABLE, 32'h15);
        join_none

        // A fabric reset inside the core reset puts both sides of every stream FIFO in reset
        assert_fab();
        release_fab();
        while ($realtime < core_asserted + 63.0 * core_period) begin
          @(posedge core_clk);
        end
        check(u_axi.reads_answered == u_axi.reads_requested,
              "reset_core: read taken before the reset not answered");
        if (u_axi.reads_answered != u_axi.reads_requested) begin
          u_axi.abandon(0, 1);
        end else begin
          check(value === ID_VALUE, "reset_core: read answered across the reset returns a wrong ID");
        end
        release_core();
        released = $realtime;
      end
    join
    u_frontend.stop_request = 0;

    while (u_axi.writes_answered != u_axi.writes_requested) begin
      @(posedge fe_clk);
    end
    check(u_axi.last_address_time > released
          && u_axi.last_address_time <= released + 33 * 2 * core_period,
          $sformatf("reset_core: waiting write taken %0.2f ns after release, limit 32 cfg_clk cycles",
                    u_axi.last_address_time - released));
    reg_expect(REG_IRQ_ENABLE, 32'h3F, 32'h15, "reset_core: write left waiting across the reset");
    reg_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after the core reset");
    reg_expect(REG_STATUS, 32'h7, 32'h0, "queue after the core reset");
    configure();
  endtask

  // Front-end reset of four cycles in mid-subframe. The victim of the fabric reset takes the
  // subframe strobe in the first fe_clk cycle after release; if that strobe is dropped, the
  // victim is sent again after its first symbol.
  task automatic fe_reset_phase(int quick, int victim);
    int a_cut;
    int a_first;
    int count;
    int dropped;
    int next_symbol;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    push(quick, 8'hA1);
    push(victim, 8'hC1);
    tb_count(count);
    reg_read(REG_DROP_COUNT, drops_before);

    a_cut = announced;
    fork
      u_frontend.send_subframe(quick, .must_abort(1), .tag(8'hA1));
      begin
        while (!(announced > a_cut && u_frontend.current_symbol == 1)) begin
          @(posedge fe_clk);
        end
        wait_fe_cycles(300);
        u_frontend.stop_request = 1;
        @(posedge fe_clk);
        #(DRIVE_DELAY);
        fe_rst_n = 0;
      end
    join
    u_frontend.stop_request = 0;
    returns_cancelled[a_cut] = 1;
    wait_fe_cycles(3);

    // Release with the strobe in the first cycle
    @(posedge fe_clk);
    #(DRIVE_DELAY);
    fe_rst_n = 1;
    a_first = announced;
    si_valid_percent = 20;
    fork
      u_frontend.send_subframe(victim, .must_abort(1), .aligned(1), .symbols(1), .tag(8'hC1));
      begin
        wait_tb_count(count + 1, 20000.0, "reset_fe");
        expect_tb_status(quick, 1, 4, "reset_fe, subframe in reception", 8'hA1);
        expect_irq(IRQ_TB_ERROR, 1, "reset_fe");
        clear_irq();
      end
    join
    reg_read(REG_DROP_COUNT, drops_after);
    dropped = int'(drops_after[15:0]) - int'(drops_before[15:0]);
    if (dropped == 0) begin
      note("reset_fe: the strobe in the first cycle after release was taken");
      next_symbol = 1;
    end else begin
      note($sformatf("reset_fe: %0d REs dropped after release", dropped));
      check(dropped >= RES_PER_SYMBOL - 16 && dropped <= RES_PER_SYMBOL,
            $sformatf("reset_fe: %0d REs of the first symbol counted as dropped, expected all but at most 16 of %0d",
                      dropped, RES_PER_SYMBOL));
      expect_irq(IRQ_DROPPED, 1, "reset_fe, REs dropped");
      clear_irq();
      announced_dropped[a_first] = 1;
      a_first = announced;
      next_symbol = 0;
    end
    fab_reset_phase(victim, a_first, next_symbol, count + 1);
  endtask

  // Fabric reset of four cycles while code block 1 returns on fab_si and code block 0 decodes.
  // The victim's first symbol may already have been sent.
  task automatic fab_reset_phase(int victim, int a_cut, int first_symbol, int count);
    fork
      u_frontend.send_subframe(victim, .must_abort(1), .tag(8'hC1), .first_symbol(first_symbol));
      begin
        while (announced <= a_cut) begin
          @(posedge fab_clk);
        end
        while (!returning(a_cut, 1, 64) && !decoded_done[a_cut]
               && $realtime < announced_strobe_time[a_cut] + 200000.0) begin
          @(posedge fab_clk);
        end
        if (returning(a_cut, 1, 64)) begin
          check(!decoded_done[a_cut] && u_decoded.blocks_started(a_cut) == 0,
                "reset_fab: code block 0 left fab_db before code block 1 returned");
          note($sformatf("reset_fab: fabric reset at value %0d of code block 1", u_harq.current_position));
          assert_fab();
          returns_cancelled[a_cut] = 1;
          release_fab();
        end else begin
          fail("reset_fab: code block 1 never started on fab_si, so the reset could not hit it");
        end
      end
    join
    si_valid_percent = 100;
    wait_tb_count(count + 1, 20000.0, "reset_fab");
    expect_tb_status(victim, 1, 4, "reset_fab, transport block in decoding", 8'hC1);
    expect_irq(IRQ_TB_ERROR, 1, "reset_fab");
    clear_irq();
  endtask

  // Packet (0, 0) of the next combined reception, offered after the fabric reset of
  // fab_reset_phase has cut a return in mid-packet and before that reception's strobe. The open
  // port takes the first beat into the one beat that it holds and must then keep tready low, with
  // nothing ended or counted, until the strobe. The packet is then taken to its end.
  localparam realtime EARLY_HOLD_NS = 2000.0;
  localparam int BEAT_VALUES = 16;

  task automatic early_packet_phase(int single, int tag);
    int values;
    int count;
    int now;
    int left_at_strobe;
    int reopened_cycles;
    bit first_taken;
    bit first_refused;
    bit reopened;
    realtime offered;
    realtime first_time;
    realtime reopen_time;
    realtime strobe;
    values = info(single, INFO_VALUES);
    tb_count(count);
    first_taken = 0;
    first_refused = 0;
    reopened = 0;
    u_harq.send_stray(8'(tag), 0, 2'd0, values, single);
    offered = $realtime;
    fork
      // Port, judged at the falling edge
      begin
        while (!reopened && $realtime < offered + EARLY_HOLD_NS + 20000.0) begin
          @(negedge fab_clk);
          if (!first_taken) begin
            if (fab_si_tvalid === 1'b1 && fab_si_tready === 1'b1) begin
              first_taken = 1;
              first_time = $realtime;
            end else if (fab_si_tvalid === 1'b1) begin
              first_refused = 1;
            end
          end else if (fab_si_tready === 1'b1) begin
            reopened = 1;
            reopen_time = $realtime;
          end
        end
      end

      begin
        push_with_tag(single, tag, 1);
        if ($realtime < offered + EARLY_HOLD_NS) begin
          wait_ns(offered + EARLY_HOLD_NS - $realtime);
        end
        tb_count(now);
        check(now == count, $sformatf("early_packet: %0d transport blocks ended while the packet waited for its subframe",
                                      now - count));
        expect_irq(IRQ_TB_ERROR, 0, "early_packet: while the packet waits for its subframe");
        reg_expect(REG_STATUS, 32'h37, 32'h1, "early_packet: STATUS while the packet waits for its subframe");
        left_at_strobe = u_harq.stray_left;
        u_frontend.send_opening(single, OPENING_RES);
      end
    join
    strobe = u_frontend.last_strobe_time;

    check(first_taken && !first_refused,
          "early_packet: fab_si_tready low while the port was empty after the fabric reset");
    if (first_taken) begin
      reopened_cycles = int'((reopen_time - first_time) / FAB_PERIOD + 0.5);
      check(!reopened || reopen_time > strobe,
            $sformatf("early_packet: fab_si_tready high again %0d fab_clk cycles after the first beat (%0.3f ns), %0.1f ns before the strobe of the only subframe that expects the packet",
                      reopened_cycles, reopen_time, strobe - reopen_time));
    end
    check(left_at_strobe == values - BEAT_VALUES,
          $sformatf("early_packet: %0d of %0d values taken before any subframe expected a packet, expected the first beat of %0d",
                    values - left_at_strobe, values, BEAT_VALUES));
    check(reopened, "early_packet: fab_si_tready did not rise within 20 us of the strobe");
    if (reopened && reopen_time > strobe) begin
      note($sformatf("early_packet: first beat held %0.1f ns, tready high again %0d core_clk cycles after the strobe",
                     strobe - first_time, int'((reopen_time - strobe) / core_period + 0.5)));
    end
    wait_stray(20000.0, "early_packet: packet (0, 0) after its strobe");
  endtask

  // Core reset alone while A and B hold a combined reception's packet (0, 0) whose values contradict
  // every code bit of the subframe that follows at full scale. That subframe decodes only if A and
  // B are cleared after the release, because its code block 0 is added onto them. The reception and
  // its packet are those of early_packet_phase.
  task automatic core_alone_phase(int single);
    int values;
    values = info(single, INFO_VALUES);

    // Scatter into A and B
    wait_core_cycles(values);
    assert_core();
    wait_core_cycles(64);
    release_core();
    wait_cfg_cycles(40);
    reg_expect(REG_STATUS, 32'h37, 32'h0, "STATUS after a core reset alone");
    configure();
  endtask

  // Configuration reset of four cycles while a single code block is received under fab_db
  // back-pressure, with a read waiting from the first cycle; the subframe must still decode.
  task automatic cfg_reset_phase(int single);
    int a_kept;
    int done_before;
    realtime released;
    logic [31:0] control;
    db_ready_percent = 50;
    tb_count(done_before);
    push(single, 8'hB3);
    push(single, 8'hB4);
    a_kept = announced;
    fork
      u_frontend.send_subframe(single, .tag(8'hB3));
      begin
        while (!(announced > a_kept && u_frontend.current_symbol == 4)) begin
          @(posedge fe_clk);
        end
        @(posedge cfg_clk_out);
        #(DRIVE_DELAY);
        cfg_rst_n = 0;
        wait_cfg_cycles(3);
        fork
          reg_read(REG_CONTROL, control);
        join_none
        wait_cfg_cycles(1);
        #(DRIVE_DELAY);
        cfg_rst_n = 1;
        released = $realtime;
        while (u_axi.reads_answered != u_axi.reads_requested) begin
          @(posedge fe_clk);
        end
        check(u_axi.last_read_address_time > released
              && u_axi.last_read_address_time <= released + 9 * 2 * core_period,
              $sformatf("reset_cfg: read taken %0.2f ns after release, limit 8 cfg_clk cycles",
                        u_axi.last_read_address_time - released));
        check(control[0] === 1'b0, "reset_cfg: CONTROL.enable survived the configuration reset");
        reg_expect(REG_IRQ_ENABLE, 32'h3F, 32'h0, "IRQ_ENABLE after the configuration reset");
        reg_expect(REG_STATUS, 32'h7, 32'h0, "queue after the configuration reset");
        check(cfg_irq === 1'b0, "cfg_irq high after the configuration reset");
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        reg_write(REG_CONTROL, 32'h1);
      end
    join
    wait_decoded(a_kept, 100000.0);
    tb_status_after(single, done_before + 1, 8'hB3);
  endtask

  // Core and configuration resets released in both orders, with a read waiting from the
  // first cycle.
  task automatic run_reset_order();
    int single;
    realtime released;
    logic [31:0] value;
    single = load_case("qpsk_single");
    if (single < 0) begin
      return;
    end
    configure();

    // Core released first
    assert_cfg();
    assert_core();
    wait_core_cycles(100);
    release_core();
    cfg_closed = 1;
    wait_cfg_cycles(20);
    fork
      reg_read(REG_ID, value);
    join_none
    wait_ns(40 * 2 * core_period);
    check(u_axi.reads_answered < u_axi.reads_requested && !u_axi.read_taken,
          "reset_order: read taken while cfg_rst_n is still low");
    release_cfg();
    released = $realtime;
    while (u_axi.reads_answered != u_axi.reads_requested) begin
      @(posedge fe_clk);
    end
    check(u_axi.last_read_address_time <= released + 9 * 2 * core_period,
          $sformatf("reset_order: read taken %0.2f ns after the configuration release, limit 8 cfg_clk cycles",
                    u_axi.last_read_address_time - released));
    check(value === ID_VALUE, "reset_order: ID read after core-first release");
    configure();

    // Configuration released first
    assert_cfg();
    assert_core();
    wait_core_cycles(100);
    #(DRIVE_DELAY);
    cfg_rst_n = 1;
    wait_core_cycles(30);
    fork
      reg_read(REG_ID, value);
    join_none
    release_core();
    released = $realtime;
    while (u_axi.reads_answered != u_axi.reads_requested) begin
      @(posedge fe_clk);
    end
    check(u_axi.last_read_address_time <= released + 33 * 2 * core_period,
          $sformatf("reset_order: read taken %0.2f ns after the core release, limit 32 cfg_clk cycles",
                    u_axi.last_read_address_time - released));
    check(value === ID_VALUE, "reset_order: ID read after configuration-first release");
    configure();

    core_reset_in_flight();

    // The queue takes a descriptor again
    push(single);
    reg_expect(REG_STATUS, 32'h7, 32'h1, "queue after both release orders");
  endtask

  // Core reset of the minimum length, asserted in the cfg_clk cycle after a write and a read were
  // taken. Both must be answered on a running cfg_clk_out, which must then stop low before the
  // release, restart after it and hold the port closed while the cfg domain stays in reset.
  localparam int CORE_RESET_CYCLES = 64;
  localparam int ANSWER_CYCLES = 16;
  localparam int SYNC_EDGES = 2;            // 3 core_clk cycles of the reset synchronizer
  localparam int RESTART_RESET_CYCLES = 8;
  localparam int OPEN_CYCLES = 32;
  localparam int PERIODS_CHECKED = 8;
  localparam realtime EDGE_TOLERANCE = 0.01;

  function automatic int rises_between(realtime after, realtime limit);
    int count;
    count = 0;
    foreach (cfg_clock_rises[i]) begin
      if (cfg_clock_rises[i] > after && cfg_clock_rises[i] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit off_period(realtime interval);
    return interval - 2.0 * core_period > EDGE_TOLERANCE || 2.0 * core_period - interval > EDGE_TOLERANCE;
  endfunction

  task automatic core_reset_in_flight();
    realtime cfg_period;
    realtime issued;
    realtime released;
    realtime last_rise;
    realtime last_fall;
    realtime restart;
    realtime write_time;
    realtime read_time;
    int writes_target;
    int reads_target;
    int running;
    int first_after;
    int restart_edges;
    int irregular;
    int open_early;
    int write_edge;
    int read_edge;
    bit write_answered;
    bit read_answered;
    logic [31:0] value;
    logic [31:0] reopened;
    cfg_period = 2.0 * core_period;

    // Write and read taken together
    writes_target = u_axi.writes_requested + 1;
    reads_target = u_axi.reads_requested + 1;
    issued = $realtime;
    fork
      reg_write(REG_IRQ_ENABLE, 32'h2A);
      reg_read(REG_ID, value);
    join_none
    while (u_axi.last_address_time < issued || u_axi.last_read_address_time < issued) begin
      @(negedge core_clk);
      #(DRIVE_DELAY);
    end

    // Reset of 64 core_clk cycles, asserted on the next core_clk edge
    cfg_clock_rises.delete();
    cfg_clock_falls.delete();
    cfg_ready_at_fall.delete();
    cfg_clock_watch = 1;
    assert_core();
    while ($realtime < core_asserted + (CORE_RESET_CYCLES - 1) * core_period) begin
      @(posedge core_clk);
    end
    write_answered = u_axi.writes_answered >= writes_target;
    read_answered = u_axi.reads_answered >= reads_target;
    write_time = u_axi.last_response_time;
    read_time = u_axi.last_read_data_time;
    release_core();
    released = $realtime;
    if (!write_answered) begin
      u_axi.abandon(1, 0);
    end
    if (!read_answered) begin
      u_axi.abandon(0, 1);
    end

    // Read waiting from the release
    reads_target = u_axi.reads_requested + 1;
    fork
      reg_read(REG_ID, reopened);
    join_none
    while (u_axi.reads_answered < reads_target && $realtime < released + 4 * OPEN_CYCLES * cfg_period) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
    cfg_clock_watch = 0;

    // Answers on a running clock
    write_edge = rises_between(core_asserted, write_time);
    read_edge = rises_between(core_asserted, read_time);
    check(write_answered && write_time > issued
          && write_edge <= ANSWER_CYCLES + SYNC_EDGES,
          $sformatf("reset_order: write taken before the core reset %s, limit %0d cfg_clk cycles after the synchronizer",
                    write_answered ? $sformatf("answered on cfg_clk_out edge %0d after assertion", write_edge)
                                   : "not answered before the release",
                    ANSWER_CYCLES));
    check(read_answered && read_time > issued
          && read_edge <= ANSWER_CYCLES + SYNC_EDGES,
          $sformatf("reset_order: read taken before the core reset %s, limit %0d cfg_clk cycles after the synchronizer",
                    read_answered ? $sformatf("answered on cfg_clk_out edge %0d after assertion", read_edge)
                                  : "not answered before the release",
                    ANSWER_CYCLES));
    if (read_answered) begin
      check(value === ID_VALUE, "reset_order: read answered in the core reset returns a wrong ID");
    end

    // Clock kept running through the answers and the cfg domain reset
    running = rises_between(core_asserted, released);
    check(running >= ANSWER_CYCLES + 1,
          $sformatf("reset_order: cfg_clk_out stopped after %0d rising edges of the core reset, expected at least %0d (%0d cfg_clk cycles of answers, then the cfg domain reset on a running clock)",
                    running, ANSWER_CYCLES + 1, ANSWER_CYCLES));
    irregular = 0;
    last_rise = 0;
    last_fall = 0;
    first_after = cfg_clock_rises.size();
    foreach (cfg_clock_rises[i]) begin
      if (cfg_clock_rises[i] <= released) begin
        last_rise = cfg_clock_rises[i];
        if (i > 0 && off_period(cfg_clock_rises[i] - cfg_clock_rises[i - 1])) begin
          irregular++;
        end
      end else if (first_after == cfg_clock_rises.size()) begin
        first_after = i;
      end
    end
    foreach (cfg_clock_falls[i]) begin
      if (cfg_clock_falls[i] <= released) begin
        last_fall = cfg_clock_falls[i];
      end
    end
    check(irregular == 0,
          $sformatf("reset_order: %0d cfg_clk_out periods of the core reset differ from 2 core_clk cycles", irregular));

    // Stopped low before the release
    check(last_fall > last_rise && last_fall - last_rise > core_period - EDGE_TOLERANCE
          && released - last_fall >= 2 * cfg_period,
          $sformatf("reset_order: cfg_clk_out not stopped low before the release of a %0d-cycle core reset (last rise %0.3f ns, last fall %0.3f ns before the release)",
                    CORE_RESET_CYCLES, released - last_rise, released - last_fall));

    // Restart after the release
    restart_edges = cfg_clock_rises.size() - first_after;
    if (restart_edges == 0) begin
      fail("reset_order: cfg_clk_out did not restart after the core release");
    end else begin
      restart = cfg_clock_rises[first_after];
      check(restart - released <= (OPEN_CYCLES - RESTART_RESET_CYCLES) * cfg_period,
            $sformatf("reset_order: cfg_clk_out restarted %0.2f ns after the core release, limit %0d cfg_clk cycles",
                      restart - released, OPEN_CYCLES - RESTART_RESET_CYCLES));
      irregular = 0;
      for (int i = first_after + 1; i < cfg_clock_rises.size() && i <= first_after + PERIODS_CHECKED; i++) begin
        if (off_period(cfg_clock_rises[i] - cfg_clock_rises[i - 1])) begin
          irregular++;
        end
      end
      check(restart_edges > PERIODS_CHECKED && irregular == 0,
            $sformatf("reset_order: %0d of the first %0d cfg_clk_out periods after the restart differ from 2 core_clk cycles (%0d edges seen)",
                      irregular, PERIODS_CHECKED, restart_edges));

      // Closed while the cfg domain stays in reset: no access taken on the first 8 edges
      open_early = 0;
      foreach (cfg_clock_falls[i]) begin
        if (cfg_clock_falls[i] > released
            && rises_between(released, cfg_clock_falls[i]) < RESTART_RESET_CYCLES
            && cfg_ready_at_fall[i]) begin
          open_early++;
        end
      end
      check(open_early == 0,
            $sformatf("reset_order: AXI4-Lite ready high in %0d of the cfg_clk cycles before restart edge %0d, while the cfg domain must still be in reset",
                      open_early, RESTART_RESET_CYCLES));
      note($sformatf("reset_order: cfg_clk_out ran %0d edges into the core reset, stopped low %0d core_clk cycles after assertion and restarted %0d after release; write answered on edge %s, read on edge %s; read waiting from the release taken on edge %0d after the restart",
                     running, int'((last_fall - core_asserted) / core_period + 0.5),
                     int'((restart - released) / core_period + 0.5),
                     write_answered ? $sformatf("%0d", write_edge) : "none",
                     read_answered ? $sformatf("%0d", read_edge) : "none",
                     rises_between(released, u_axi.last_read_address_time)));
    end

    // Port open again
    check(u_axi.reads_answered == u_axi.reads_requested
          && u_axi.last_read_address_time > released
          && u_axi.last_read_address_time <= released + (OPEN_CYCLES + 1) * cfg_period,
          $sformatf("reset_order: read waiting from the core release taken %0.2f ns after it, limit %0d cfg_clk cycles",
                    u_axi.last_read_address_time - released, OPEN_CYCLES));
    if (u_axi.reads_answered != u_axi.reads_requested) begin
      u_axi.abandon(0, 1);
    end else begin
      check(reopened === ID_VALUE, "reset_order: ID read after the core reset with accesses in flight");
    end
    configure();
  endtask

  // QPP SIZE SWEEP
  localparam int QPP_SIZES = 188;
  localparam int OPENING_RES = 300;

  // K of 40 to 512 in steps of 8, then to 1024 in 16, to 2048 in 32 and to 6144 in 64.
  function automatic int qpp_size(int index);
    if (index < 60) begin
      return 40 + 8 * index;
    end else if (index < 92) begin
      return 528 + 16 * (index - 60);
    end else if (index < 124) begin
      return 1056 + 32 * (index - 92);
    end
    return 2112 + 64 * (index - 124);
  endfunction

  // Writes the descriptor words that change with K: the tag, K and A = K - 24 of one code block.
  task automatic write_size(int base, int k, int tag);
    logic [31:0] word;
    word = desc_words[base * 8];
    word[7:0] = 8'(tag);
    reg_write(REG_DESC0, word);
    word = desc_words[base * 8 + 2];
    word[12:0] = 13'(k);
    reg_write(REG_DESC0 + 12'h8, word);
    word = desc_words[base * 8 + 3];
    word[14:0] = 15'(k - 24);
    reg_write(REG_DESC0 + 12'hC, word);
  endtask

  // Each QPP size in a descriptor of the small case, whose single code block takes any K with
  // A = K - 24, is queued and starts a reception that a front-end reset ends with cause 4 in
  // its first symbol. The reception is cut after 300 REs, because its rate matching setup waits
  // for the A and B clear that the previous cut reception left. Every eighth size is also sent
  // one step off the QPP grid and must be refused with cause 3.
  task automatic run_qpp_sizes();
    int quick;
    int count;
    int k;
    int off_grid;
    logic [31:0] drops;
    logic [31:0] skips;
    quick = load_case("small");
    if (quick < 0) begin
      return;
    end
    check(code_blocks_of(quick) == 1, "small has more than one code block");
    configure();
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_DESC0 + 12'(4 * w), desc_words[quick * 8 + w]);
    end
    tb_count(count);
    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_SKIP_COUNT, skips);

    for (int i = 0; i < QPP_SIZES; i++) begin
      k = qpp_size(i);
      if (i % 8 == 0) begin
        off_grid = (k < 512) ? k + 4 : k + 8;
        write_size(quick, off_grid, i);
        reg_write(REG_DESC_PUSH, 32'h1);
        wait_cfg_cycles(16);
        expect_irq(IRQ_REFUSED, 1, $sformatf("K of %0d", off_grid));
        reg_expect(REG_REFUSE_CAUSE, 32'hF, 32'h3, $sformatf("REFUSE_CAUSE of K %0d", off_grid));
        clear_irq();
      end
      write_size(quick, k, i);
      reg_write(REG_DESC_PUSH, 32'h1);
      wait_cfg_cycles(16);
      reg_expect(REG_STATUS, 32'h7, 32'h1, $sformatf("queue after a push with K of %0d", k));
      u_frontend.send_opening(quick, OPENING_RES);
      pulse_fe(4);
      wait_fe_cycles(20);
      wait_tb_count(count + i + 1, 5000.0, $sformatf("K of %0d", k));
      expect_tb_status(quick, 1, 4, $sformatf("reception with K of %0d cut by a front-end reset", k), i);
      reg_expect(REG_STATUS, 32'h7, 32'h0, $sformatf("queue after the reception with K of %0d", k));
      expect_irq(IRQ_TB_ERROR, 1, $sformatf("K of %0d", k));
      clear_irq();
    end

    reg_expect(REG_DROP_COUNT, 32'hFFFF, drops, "DROP_COUNT after the sweep");
    reg_expect(REG_SKIP_COUNT, 32'hFFFF, skips, "SKIP_COUNT after the sweep");
    check(u_harq.packets_seen == 0, "fab_so sent values for receptions cut in their first symbol");
    check(decoded_blocks == 0, "fab_db sent blocks for receptions cut in their first symbol");
  endtask

  // INPUT ERRORS
  // Waits for the stray fab_si packet to be taken to its end.
  task automatic wait_stray(realtime limit, string what);
    realtime deadline;
    deadline = $realtime + limit;
    while ((u_harq.stray_left > 0 || u_harq.stray_active) && $realtime < deadline) begin
      @(posedge fab_clk);
    end
    check(u_harq.stray_left == 0 && !u_harq.stray_active,
          $sformatf("%s: fab_si packet not taken to its end within %0.1f us, %0d values left",
                    what, limit / 1000.0, u_harq.stray_left));
  endtask

  // Queues a subframe's descriptor with a tag of its own, combined or not.
  task automatic push_with_tag(int subframe, int tag, bit combine);
    logic [31:0] word;
    word = desc_words[subframe * 8];
    word[7:0] = 8'(tag);
    word[25] = combine;
    word[24:23] = word[22:21];
    reg_write(REG_DESC0, word);
    for (int w = 1; w < 8; w++) begin
      reg_write(REG_DESC0 + 12'(4 * w), desc_words[subframe * 8 + w]);
    end
    reg_write(REG_DESC_PUSH, 32'h1);
    wait_cfg_cycles(16);
    reg_expect(REG_STATUS, 32'h7, 32'h1, $sformatf("queue after the push of tag %0d", tag));
  endtask

  // Ends the reception in its first symbol with a front-end reset and checks its TB_STATUS.
  task automatic cut_and_expect(int quick, int tag, int cause, int count, string what);
    pulse_fe(4);
    wait_fe_cycles(20);
    wait_tb_count(count, 5000.0, what);
    expect_tb_status(quick, 1, cause, what, tag);
    expect_irq(IRQ_TB_ERROR, 1, what);
    clear_irq();
    reg_expect(REG_STATUS, 32'h37, 32'h0, {what, ": STATUS afterwards"});
  endtask

  // A correct packet (0, 0) begun before a front-end reset drops its combined reception must be
  // taken to its end. Then a fabric reset ends a reception with cause 4, and a symbol 0 of 599
  // REs ends a subframe with cause 1.
  task automatic run_input_errors();
    int quick;
    int single;
    int scale;
    int a_held;
    int blocks;
    int count;
    int tag;
    int values;
    quick = load_case("small");
    if (quick < 0) begin
      return;
    end
    values = info(quick, INFO_VALUES);
    configure();
    tb_count(count);

    // Packet begun before the reception is dropped
    tag = 8'h68;
    push_with_tag(quick, tag, 1);
    si_valid_percent = 4;
    u_harq.send_stray(8'(tag), 0, 2'd0, values);
    u_frontend.send_opening(quick, OPENING_RES);
    while (u_harq.stray_left == values && $realtime < u_frontend.last_strobe_time + 5000.0) begin
      @(posedge fab_clk);
    end
    check(u_harq.stray_left < values, "packet (0, 0) of a combined reception not taken within 5 us");
    count++;
    cut_and_expect(quick, tag, 4, count, "combined reception dropped while its packet (0, 0) is taken");
    wait_stray(20000.0, "packet (0, 0) of a dropped reception");
    si_valid_percent = 100;

    // Fabric reset during reception
    tag = 8'h69;
    push_with_tag(quick, tag, 0);
    u_frontend.send_opening(quick, OPENING_RES);
    assert_fab();
    release_fab();
    wait_fab_cycles(40);
    count++;
    cut_and_expect(quick, tag, 4, count, "reception ended by a fabric reset");
    wait_ns(3000.0);
    tb_count(tag);
    check(tag == count, $sformatf("the front-end reset after a fabric reset counted %0d more transport blocks",
                                  tag - count));

    // Short symbol
    tag = 8'h6A;
    push_with_tag(quick, tag, 0);
    u_frontend.send_subframe(quick, .must_abort(1), .symbols(2), .tag(tag), .short_symbol(0));
    count++;
    wait_tb_count(count, 20000.0, "short symbol");
    expect_tb_status(quick, 1, 1, "subframe with 599 REs in symbol 0", tag);
    expect_irq(IRQ_TB_ERROR, 1, "short symbol");
    clear_irq();

    check(u_harq.packets_seen == 0, "fab_so sent values for receptions cut in their first symbols");
    check(decoded_blocks == 0, "fab_db sent blocks although nothing was decoded");

    // The only case of K 120, whose f1 is above 3 K / 4, sent in RV 1
    single = load_case("k120");
    if (single < 0) begin
      return;
    end
    run_case(single, 1, 150000.0);

    // Fabric reset while its decoded block waits on fab_db, which must end the transport block
    // with cause 4 and lose the block
    tb_count(count);
    blocks = decoded_blocks;
    db_ready_percent = 0;
    push(single, 8'h6B);
    a_held = announced;
    fork
      u_frontend.send_subframe(single, .abortable(1), .tag(8'h6B));
      begin
        while (!(announced > a_held && fab_db_tvalid === 1'b1)
               && $realtime < u_frontend.last_strobe_time + 200000.0) begin
          @(posedge fab_clk);
        end
        check(fab_db_tvalid === 1'b1, "k120 with fab_db stalled: no beat offered");
        wait_fab_cycles(20);
        assert_fab();
        returns_cancelled[a_held] = 1;
        release_fab();
      end
    join
    db_ready_percent = 100;
    wait_tb_count(count + 1, 20000.0, "k120 with its block lost in a fabric reset");
    expect_tb_status(single, 1, 4, "k120 with its block lost in a fabric reset", 8'h6B);
    expect_irq(IRQ_TB_ERROR, 1, "k120 with its block lost in a fabric reset");
    clear_irq();
    wait_ns(3000.0);
    check(u_decoded.blocks_started(a_held) == 0 && decoded_blocks == blocks,
          "fab_db delivered a block that a fabric reset should have lost");

    // Inputs near full scale, which the reference receiver decodes
    scale = load_case("full_scale");
    if (scale < 0) begin
      return;
    end
    run_case(scale, 1, 150000.0);
  endtask

  // Combined receptions of the small case get fab_si packets in place of (0, 0) that must end
  // the transport block with cause 2 and still be taken to their end: another tag, code block 1,
  // transmission 1, and 48 values short or 52 values long. A front-end reset then cuts each
  // subframe in symbol 0, and the next subframe must be taken.
  task automatic run_stray_packet();
    int tag_offsets [5];
    bit transmissions [5];
    int code_blocks [5];
    int lengths [5];
    string whats [5];
    int quick;
    int count;
    int tag;
    int values;
    quick = load_case("small");
    if (quick < 0) begin
      return;
    end
    values = info(quick, INFO_VALUES);
    tag_offsets = '{1, 0, 0, 0, 0};
    transmissions = '{0, 0, 1, 0, 0};
    code_blocks = '{0, 1, 0, 0, 0};
    lengths = '{values, values, values, values - 48, values + 52};
    whats = '{"packet (0, 0) under another tag", "packet of code block 1 in place of (0, 0)",
              "packet of transmission 1 in place of (0, 0)", "packet (0, 0) 48 values short",
              "packet (0, 0) 52 values long"};
    configure();
    tb_count(count);

    for (int i = 0; i < 5; i++) begin
      tag = 8'h60 + i;
      push_with_tag(quick, tag, 1);
      u_harq.send_stray(8'(tag + tag_offsets[i]), transmissions[i], 2'(code_blocks[i]), lengths[i]);
      u_frontend.send_opening(quick, OPENING_RES);
      wait_stray(5000.0, whats[i]);
      count++;
      cut_and_expect(quick, tag, 2, count, {whats[i], ", then a front-end reset"});
    end

    // The next reception
    tag = 8'h65;
    push_with_tag(quick, tag, 0);
    u_frontend.send_opening(quick, OPENING_RES);
    count++;
    cut_and_expect(quick, tag, 4, count, "reception after those with stray packets");
    check(u_harq.packets_seen == 0, "fab_so sent values for receptions cut in their first symbols");
  endtask

  // A AND B CLEARS
  // A transport block of three code blocks is ended by a fabric reset of four cycles while code
  // block 1 decodes, so A and B hold its values. The next subframe's code block 0 is added onto A
  // and B, and decodes only if they were cleared after the abort. Its code block of 2048 at a code
  // rate of 0.79 also needs the metrics of every SISO unit to be exact.
  localparam int CUT_AFTER_CYCLES = 6000;

  task automatic run_clears();
    int three;
    int next;
    int a_cut;
    int count;
    int returned;
    three = load_case("three_cb");
    next = load_case("k2048");
    if (three < 0 || next < 0) begin
      return;
    end
    check(code_blocks_of(three) == 3, "three_cb does not have three code blocks");
    configure();
    tb_count(count);
    returned = u_harq.returns_sent;
    push(three);
    a_cut = announced;
    fork
      u_frontend.send_subframe(three, .abortable(1));
      begin
        while (announced <= a_cut) begin
          @(posedge fab_clk);
        end
        while (decoded_packet_cycle[a_cut][0] == 0 && $realtime < announced_strobe_time[a_cut] + 200000.0) begin
          @(posedge fab_clk);
        end
        check(decoded_packet_cycle[a_cut][0] != 0, "clears: code block 0 of three_cb never left fab_db");

        // Code block 1 starts decoding at most one staging copy after code block 0's last reads
        // and takes about 18,500 cycles, so this is well inside it.
        wait_core_cycles(CUT_AFTER_CYCLES);
        check(u_harq.returns_sent > returned && u_decoded.blocks_started(a_cut) == 1,
              "clears: code block 1 was not decoding at the fabric reset");
        note($sformatf("clears: fabric reset %0d core_clk cycles after code block 0 left", CUT_AFTER_CYCLES));
        assert_fab();
        returns_cancelled[a_cut] = 1;
        release_fab();
      end
    join
    wait_tb_count(count + 1, 40000.0, "clears");
    expect_tb_status(three, 1, 4, "clears, transport block ended in code block 1");
    expect_irq(IRQ_TB_ERROR, 1, "clears");
    clear_irq();
    wait_ns(2000.0);
    check(u_decoded.blocks_started(a_cut) == 1, "clears: fab_db sent a code block after the fabric reset");

    run_case(next, 1, 150000.0);
  endtask

  // END OF RUN
  // Every announced subframe that no reset touched must have sent all its soft values, and
  // the HARQ memory must have returned everything that was asked for.
  task automatic final_checks();
    for (int a = 0; a < announced; a++) begin
      int sub;
      int tag;
      sub = announced_subframe[a];
      tag = announced_tag[a];
      if (announced_abortable[a] || announced_dropped[a]) begin
        continue;
      end
      for (int c = 0; c < code_blocks_of(sub); c++) begin
        check(softbits_done[a][c], $sformatf("tag %0d code block %0d: not every fab_so packet arrived", tag, c));
      end
      if (subframe_has_res[sub]) begin
        check(soft_judged[a], $sformatf("tag %0d: soft values not judged", tag));
      end
      if (info(sub, INFO_DECODE) != 0) begin
        check(decoded_done[a], $sformatf("tag %0d: transport block not decoded", tag));
      end
    end
    check(u_harq.returns.size() == 0 && !u_harq.return_active, "HARQ returns left untaken at the end");
  endtask

  function automatic void finish_run();
    note($sformatf("%0d checks, %0d errors", checks, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
    initial_reset();
    case (test_name)
      "workload": run_workload(1);
      "workload_fast": run_workload(0);
      "two_cb": run_two_cb();
      "back_to_back": run_back_to_back();
      "over_limit": run_over_limit();
      "resets": run_resets();
      "reset_order": run_reset_order();
      "qpp_sizes": run_qpp_sizes();
      "input_errors": run_input_errors();
      "stray_packet": run_stray_packet();
      "clears": run_clears();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(1500000.0);
    fail("watchdog: the run did not end within 1.5 ms of simulated time");
    finish_run();
  end

endmodule
