`timescale 1ps/1ps
module tb_config;

  // Register accesses over AXI4-Lite, descriptor checks and refusals, the
  // queue seen from the core, and an access in the first cycle after each
  // reset. In a four-state run no control output may stay unknown after reset.
  // The ingress takes descriptors at subframe strobes, so that a strobe can be
  // placed on the cycle in which a push reaches the queue.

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
  logic ingress_pop;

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
    .desc_pop(desc_pop | ingress_pop),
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

  // INGRESS
  logic re_valid = 0;
  logic re_symbol = 0;
  logic re_subframe = 0;
  logic rx_start;
  psrx_pkg::descriptor_t rx_desc;
  logic strobe_skipped;

  psrx_ingress u_ingress (
    .clk(core_clock),
    .rst(core_rst),
    .scan_en(1'b0),
    .re_valid(re_valid),
    .re_data(48'd0),
    .re_symbol(re_symbol),
    .re_subframe(re_subframe),
    .re_abort(1'b0),
    .cfg_enable(cfg_enable),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(ingress_pop),
    .rx_start(rx_start),
    .rx_desc(rx_desc),
    .rx_abort(),
    .rx_abort_cause(),
    .ev_overrun(),
    .ev_skipped(strobe_skipped),
    .receiving(),
    .staging_own(1'b0),
    .subframe_start(),
    .subframe_flush(),
    .points(),
    .dmrs_start(),
    .dmrs_index(),
    .dmrs_rows(),
    .dmrs_complete(),
    .dmrs_write(),
    .dmrs_address(),
    .row_data(),
    .estimator_busy(1'b0),
    .slot_full(),
    .slot_release(1'b0),
    .slot_release_index(2'd0),
    .read_request(1'b0),
    .read_slot(2'd0),
    .read_row(7'd0),
    .read_grant(),
    .read_data(),
    .equalizer_busy(1'b0),
    .equalizer_count(4'd0)
  );

  int failures = 0;
  int irq_bits[5] = '{0, 2, 3, 4, 5};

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

  // SUBFRAME STROBES
  // A strobe RE is driven for one core cycle, so the ingress decides on it
  // two core_clk edges after it is raised.
  task automatic strobe();
    #10;
    re_valid = 1;
    re_symbol = 1;
    re_subframe = 1;
    @(posedge core_clock);
    #10;
    re_valid = 0;
    re_symbol = 0;
    re_subframe = 0;
  endtask

  task automatic drain_queue();
    logic [31:0] data;
    int guard = 0;
    read(12'h008, data);
    while (data[2:0] != 3'd0 && guard < 8) begin
      @(posedge core_clock);
      strobe();
      repeat (16) @(posedge core_clock);
      read(12'h008, data);
      guard++;
    end
    if (data[2:0] != 3'd0) fail("queue not drained by strobes");
  endtask

  // MEETING: DESCRIPTOR PUSH AND SUBFRAME STROBE
  // The DESC_PUSH write is raised on an idle slave just after cfg_clk edge P0:
  // its address is taken at P1, its data at P2, and the queue takes the
  // descriptor at P3, six core_clk edges after P0. The strobe is decided on
  // core edge 6 + offset. Offsets -1 and 0 share the push's cfg_clk cycle and
  // must see the queue as it was before the push.
  task automatic push_strobe(input int offset, input bit queued);
    logic [7:0] head_tag;
    logic [7:0] push_tag;
    bit landed = 0;
    bit took = 0;
    bit skipped = 0;
    logic [7:0] taken_tag = 'x;
    string queue;
    string expected;
    string seen;

    head_tag = 8'(8'hA0 + offset);
    push_tag = 8'(8'hB0 + offset);
    if (queued) begin
      write_descriptor(head_tag, 6'd10, 13'd1056);
      push_expect(1, 0);
    end
    write_descriptor(push_tag, 6'd10, 13'd1056);

    @(posedge cfg_clk_out);
    fork
      begin
        #10;
        awvalid = 1;
        awaddr = 12'h060;
        wvalid = 1;
        wdata = 32'd1;
        @(posedge cfg_clk_out);
        #10 awvalid = 0;
        @(posedge cfg_clk_out);
        #10 wvalid = 0;
        @(negedge cfg_clk_out);
        landed = dut.push_now;
        while (!bvalid) @(posedge cfg_clk_out);
      end
      begin
        repeat (4 + offset) @(posedge core_clock);
        strobe();
      end
      begin
        repeat (24) begin
          @(negedge core_clock);
          if (rx_start && !took) begin
            took = 1;
            taken_tag = rx_desc.tag;
          end
          if (strobe_skipped) skipped = 1;
        end
      end
    join
    @(posedge cfg_clk_out);

    if (queued) begin
      expected = $sformatf("take %h", head_tag);
    end else if (offset <= 0) begin
      expected = "skip";
    end else begin
      expected = $sformatf("take %h", push_tag);
    end
    if (took && !skipped) begin
      seen = $sformatf("take %h", taken_tag);
    end else if (skipped && !took) begin
      seen = "skip";
    end else begin
      seen = $sformatf("took %0d skipped %0d", took, skipped);
    end
    queue = queued ? "one-entry" : "empty";
    $display("meeting push_strobe offset %0d, %s queue: %s", offset, queue, seen);
    if (!landed) fail($sformatf("meeting push_strobe offset %0d: the push did not reach the queue at P3", offset));
    if (seen != expected) begin
      fail($sformatf("meeting push_strobe offset %0d, %s queue: strobe gave %s, expected %s", offset, queue, seen,
                     expected));
    end
    drain_queue();
  endtask

  // MEETING: IRQ_STATUS WRITE AND EVENT
  // The event is pulsed `delay` core cycles after the write of 1 to the bit
  // starts, or the write starts -delay cycles after the event. A cycle where
  // both act is seen inside the block, and there the bit must stay set. An RE
  // drop is counted on the next fe_clk edge, so its sweep starts on one.
  task automatic pulse_event(input int bit_index);
    if (bit_index == 4) begin
      #10 ev_dropped = 1;
      @(posedge fe_clock);
      #10 ev_dropped = 0;
    end else begin
      @(posedge core_clock);
      #10;
      ev_tb_done = (bit_index == 0 || bit_index == 3);
      ev_tb_status = (bit_index == 3) ? 16'h1000 : 16'h0000;
      ev_overrun = (bit_index == 2);
      ev_skipped = (bit_index == 5);
      @(posedge core_clock);
      #10;
      ev_tb_done = 0;
      ev_overrun = 0;
      ev_skipped = 0;
    end
  endtask

  task automatic irq_meeting(input int bit_index);
    int meetings = 0;
    logic [31:0] data;
    for (int delay = -12; delay <= 12; delay++) begin
      bit met = 0;
      pulse_event(bit_index);
      repeat (16) @(posedge cfg_clk_out);
      if (bit_index == 4) @(posedge fe_clock);
      fork
        begin
          repeat (delay < 0 ? -delay : 0) @(posedge core_clock);
          write(12'h00c, 32'(1) << bit_index);
        end
        begin
          repeat (delay > 0 ? delay : 0) @(posedge core_clock);
          pulse_event(bit_index);
        end
        begin
          repeat (32) begin
            @(negedge cfg_clk_out);
            if (dut.write_irq_status && dut.irq_events[bit_index]) met = 1;
          end
        end
      join
      repeat (16) @(posedge cfg_clk_out);
      read(12'h00c, data);
      if (met) begin
        meetings++;
        if (!data[bit_index]) begin
          fail($sformatf("meeting irq_status bit %0d delay %0d: a write of 1 in the event's cycle cleared the bit",
                         bit_index, delay));
        end
      end
      write(12'h00c, 32'h3f);
    end
    $display("meeting irq_status bit %0d: %0d of 25 delays put the event on the write's cycle", bit_index, meetings);
    if (meetings == 0) fail($sformatf("meeting irq_status bit %0d: no delay reached the write's cycle", bit_index));
  endtask

  // MEETING: READ AND WRITE OF ONE REGISTER
  // With read_first the read address comes with the write address, else
  // with the write data, which is the cycle that the write takes effect.
  task automatic read_write_meeting(input logic [11:0] address, input logic [31:0] new_value,
                                    input logic [31:0] old_read, input logic [31:0] new_read, input bit read_first);
    bit met;
    logic [31:0] data;
    @(posedge cfg_clk_out);
    #10;
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = new_value;
    if (read_first) begin
      arvalid = 1;
      araddr = address;
      @(negedge cfg_clk_out);
      met = awready && arready;
    end
    @(posedge cfg_clk_out);
    #10 awvalid = 0;
    if (read_first) begin
      arvalid = 0;
      data = rdata;
      if (!rvalid) fail($sformatf("meeting read_write %h: read not answered", address));
    end else begin
      arvalid = 1;
      araddr = address;
    end
    @(negedge cfg_clk_out);
    if (!read_first) met = dut.write_enable && dut.write_address == address[11:2] && arready;
    @(posedge cfg_clk_out);
    #10;
    wvalid = 0;
    if (!read_first) begin
      arvalid = 0;
      data = rdata;
      if (!rvalid) fail($sformatf("meeting read_write %h: read not answered", address));
    end
    while (!bvalid) @(posedge cfg_clk_out);
    @(posedge cfg_clk_out);
    if (!met) fail($sformatf("meeting read_write %h: read and write not taken in one cycle", address));
    if (data !== old_read) begin
      fail($sformatf("meeting read_write %h, read %s: read gave %h, expected the old value %h", address,
                     read_first ? "with the address" : "with the data", data, old_read));
    end
    expect_read(address, new_read);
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

    // MEETING POINTS
    write(12'h004, 32'd1);
    for (int offset = -3; offset <= 3; offset++) begin
      push_strobe(offset, 0);
      push_strobe(offset, 1);
    end

    foreach (irq_bits[i]) irq_meeting(irq_bits[i]);

    write(12'h010, 32'h15);
    read_write_meeting(12'h010, 32'h2a, 32'h15, 32'h2a, 0);
    read_write_meeting(12'h010, 32'h15, 32'h2a, 32'h15, 1);
    read_write_meeting(12'h004, 32'd0, 32'd1, 32'd0, 0);
    read_write_meeting(12'h004, 32'd1, 32'd0, 32'd1, 1);
    write(12'h040, 32'h0123_4567);
    read_write_meeting(12'h040, 32'h0765_4321, 32'h0123_4567, 32'h0765_4321, 0);
    read_write_meeting(12'h040, 32'h0123_4567, 32'h0765_4321, 32'h0123_4567, 1);
    pulse_event(2);
    pulse_event(5);
    repeat (8) @(posedge cfg_clk_out);
    read_write_meeting(12'h00c, 32'h24, 32'h24, 32'h00, 0);

    if (failures == 0) begin
      $display("PASS tb_config");
    end else begin
      $display("FAIL tb_config: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL tb_config: watchdog");
    $finish;
  end

endmodule
