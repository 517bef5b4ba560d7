`timescale 1ps/1ps
module tb_config;

  // Register accesses over AXI4-Lite, descriptor checks and refusals, the
  // queue seen from the core, and an access in the first cycle after each
  // reset. In a four-state run no control output may stay unknown after reset.

  logic core_clk = 0;
  logic fe_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic fe_rst_n = 0;
  logic core_clock;
  logic cfg_clock;
  logic fe_clock;
  logic cfg_clk_out;
  logic core_rst;
  logic cfg_rst;
  logic cfg_close;
  logic cfg_core_rst;
  logic fe_rst;

  always #555 core_clk = ~core_clk;
  always #4069 fe_clk = ~fe_clk;

  psrx_clock_reset u_clocks (
    .core_clk(core_clk),
    .fe_clk(fe_clk),
    .fab_clk(1'b0),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fe_rst_n(fe_rst_n),
    .fab_rst_n(1'b1),
    .core_clock(core_clock),
    .cfg_clock(cfg_clock),
    .fe_clock(fe_clock),
    .fab_clock(),
    .cfg_clk_out(cfg_clk_out),
    .core_rst(core_rst),
    .cfg_rst(cfg_rst),
    .cfg_close(cfg_close),
    .cfg_core_rst(cfg_core_rst),
    .fe_rst(fe_rst),
    .fab_rst()
  );

  logic awvalid = 0;
  logic awready;
  logic [11:0] awaddr = 0;
  logic wvalid = 0;
  logic wready;
  logic [31:0] wdata = 0;
  logic [3:0] wstrb = 4'hf;
  logic bvalid;
  logic bready = 1;
  logic [1:0] bresp;
  logic arvalid = 0;
  logic arready;
  logic [11:0] araddr = 0;
  logic rvalid;
  logic rready = 1;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic cfg_irq;
  logic cfg_enable;
  logic desc_valid;
  logic [255:0] desc_data;
  logic desc_pop = 0;
  logic ev_tb_done = 0;
  logic [15:0] ev_tb_status = 0;
  logic ev_overrun = 0;
  logic ev_skipped = 0;
  logic ev_dropped = 0;

  psrx_config dut (
    .cfg_clk(cfg_clock),
    .cfg_rst(cfg_rst),
    .cfg_close(cfg_close),
    .cfg_core_rst(cfg_core_rst),
    .cfg_axi_awvalid(awvalid),
    .cfg_axi_awready(awready),
    .cfg_axi_awaddr(awaddr),
    .cfg_axi_wvalid(wvalid),
    .cfg_axi_wready(wready),
    .cfg_axi_wdata(wdata),
    .cfg_axi_wstrb(wstrb),
    .cfg_axi_bvalid(bvalid),
    .cfg_axi_bready(bready),
    .cfg_axi_bresp(bresp),
    .cfg_axi_arvalid(arvalid),
    .cfg_axi_arready(arready),
    .cfg_axi_araddr(araddr),
    .cfg_axi_rvalid(rvalid),
    .cfg_axi_rready(rready),
    .cfg_axi_rdata(rdata),
    .cfg_axi_rresp(rresp),
    .cfg_irq(cfg_irq),
    .clk(core_clock),
    .rst(core_rst),
    .cfg_enable(cfg_enable),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .ev_tb_done(ev_tb_done),
    .ev_tb_status(ev_tb_status),
    .ev_overrun(ev_overrun),
    .ev_skipped(ev_skipped),
    .rx_busy(1'b0),
    .dec_busy_any(1'b1),
    .fe_clk(fe_clock),
    .fe_rst(fe_rst),
    .ev_dropped(ev_dropped)
  );

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // AXI4-LITE MASTER
  // Signals change just after the cfg_clk_out edge, as from a master on it.
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    bit address_done = 0;
    bit data_done = 0;
    #10;
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    while (!(address_done && data_done) && guard < 200) begin
      @(posedge cfg_clk_out);
      if (awready) address_done = 1;
      if (wready) data_done = 1;
      #10;
      if (address_done) awvalid = 0;
      if (data_done) wvalid = 0;
      guard++;
    end
    while (!bvalid && guard < 200) begin
      @(posedge cfg_clk_out);
      guard++;
    end
    @(posedge cfg_clk_out);
    if (guard >= 200) fail($sformatf("write to %h not answered", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int guard = 0;
    #10;
    arvalid = 1;
    araddr = address;
    do begin
      @(posedge cfg_clk_out);
      guard++;
    end while (!arready && guard < 200);
    #10 arvalid = 0;
    while (!rvalid && guard < 200) begin
      @(posedge cfg_clk_out);
      guard++;
    end
    data = rdata;
    @(posedge cfg_clk_out);
    if (guard >= 200) fail($sformatf("read of %h not answered", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) fail($sformatf("read %h gave %h, expected %h", address, data, expected));
  endtask

  // DESCRIPTORS
  // N_PRB 10 from PRB 0, QPSK, C 1, K 1056, A 1032, E 2160 = 108 * 10 * 2.
  task automatic write_descriptor(input logic [7:0] tag, input logic [5:0] prb_count, input logic [12:0] k);
    write(12'h040, {5'd0, 1'b1, 1'b0, 2'd0, 2'd0, 1'b0, prb_count, 6'd0, tag});
    write(12'h044, 32'h0000_1234);
    write(12'h048, {2'd0, 15'd2160, 2'd1, k});
    write(12'h04c, {15'd0, 2'd0, 15'd1032});
  endtask

  task automatic push_expect(input int count, input int cause);
    write(12'h060, 32'd1);
    expect_read(12'h008, {26'd0, 1'b1, 1'b0, 1'b0, 3'(count)});
    expect_read(12'h020, 32'(cause));
  endtask

  function automatic bit controls_known();
    return !$isunknown({awready, wready, bvalid, arready, rvalid, cfg_irq, cfg_enable, desc_valid});
  endfunction

  initial begin
    logic [31:0] data;

    // POWER-UP, THEN AN ACCESS IN THE FIRST CYCLE AFTER RESET
    repeat (80) @(posedge core_clk);
    #10;
    core_rst_n = 1;
    cfg_rst_n = 1;
    fe_rst_n = 1;
    wait (cfg_close === 1'b0);
    if (!controls_known()) fail("control output unknown after power-up reset");
    @(posedge cfg_clk_out);
    expect_read(12'h000, 32'h5053_5258);

    // REGISTER SEQUENCE
    write(12'h004, 32'd1);
    expect_read(12'h004, 32'd1);
    if (cfg_enable !== 1'b1) fail("cfg_enable not set");
    write(12'h010, 32'h3f);
    expect_read(12'h010, 32'h3f);
    write(12'h058, 32'hffff_ffff);
    expect_read(12'h058, 32'h0000_03ff);
    expect_read(12'h05c, 32'h0);
    expect_read(12'h100, 32'h0);

    // DESCRIPTORS AND REFUSALS
    write_descriptor(8'h11, 6'd10, 13'd1056);
    push_expect(1, 0);
    if (!desc_valid || desc_data[7:0] !== 8'h11) fail("queue head not seen by the core");
    write_descriptor(8'h22, 6'd7, 13'd1056);
    push_expect(1, 2);
    write_descriptor(8'h33, 6'd10, 13'd1060);
    push_expect(1, 3);
    expect_read(12'h00c, 32'h02);
    if (cfg_irq !== 1'b1) fail("cfg_irq low with a refusal pending");
    write(12'h00c, 32'h02);
    expect_read(12'h00c, 32'h00);
    repeat (2) @(posedge cfg_clk_out);
    if (cfg_irq !== 1'b0) fail("cfg_irq high after clearing");
    write_descriptor(8'h44, 6'd10, 13'd1056);
    push_expect(2, 3);
    push_expect(3, 3);
    push_expect(4, 3);
    push_expect(4, 1);

    // POP FROM THE CORE
    @(posedge core_clock);
    #10 desc_pop = 1;
    @(posedge core_clock);
    #10 desc_pop = 0;
    if (desc_valid !== 1'b0) fail("desc_valid not hidden after a pop");
    repeat (3) @(posedge core_clock);
    #10;
    if (desc_valid !== 1'b1 || desc_data[7:0] !== 8'h44) fail("head after pop wrong");
    expect_read(12'h008, {26'd0, 1'b1, 1'b0, 1'b0, 3'd3});

    // EVENTS
    @(posedge core_clock);
    #10 ev_tb_done = 1;
    ev_tb_status = 16'h1155;
    ev_skipped = 1;
    @(posedge core_clock);
    #10 ev_tb_done = 0;
    ev_skipped = 0;
    repeat (4) @(posedge fe_clk);
    #10 ev_dropped = 1;
    repeat (3) @(posedge fe_clk);
    #10 ev_dropped = 0;
    repeat (6) @(posedge fe_clk);
    expect_read(12'h01c, 32'h0001_1155);
    expect_read(12'h018, 32'd1);
    expect_read(12'h014, 32'd3);
    expect_read(12'h00c, 32'h3b);

    // CFG RESET ALONE, THEN AN ACCESS IN THE FIRST CYCLE
    #10 cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk_out);
    #10 cfg_rst_n = 1;
    wait (awready === 1'b1 && arready === 1'b1);
    expect_read(12'h008, {26'd0, 1'b1, 1'b0, 1'b0, 3'd0});
    expect_read(12'h014, 32'd3);

    // CORE RESET IN MID-ACCESS
    fork
      write(12'h004, 32'd1);
      begin
        @(posedge core_clk);
        #10 core_rst_n = 0;
      end
    join
    repeat (80) @(posedge core_clk);
    #10 core_rst_n = 1;
    wait (cfg_close === 1'b0);
    if (!controls_known()) fail("control output unknown after core reset");
    expect_read(12'h004, 32'd0);
    expect_read(12'h014, 32'd0);

    if (failures == 0) begin
      $display("PASS tb_config");
    end else begin
      $display("FAIL tb_config: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $display("FAIL tb_config: watchdog");
    $finish;
  end

endmodule
