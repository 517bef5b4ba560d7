// Configuration block: AXI4-Lite registers, descriptor queue and checks, event counters and the interrupt.
module psrx_config (
  // CFG_CLK
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic cfg_close,
  input  logic cfg_core_rst,

  // AXI4-LITE
  input  logic cfg_axi_awvalid,
  output logic cfg_axi_awready,
  input  logic [11:0] cfg_axi_awaddr,
  input  logic cfg_axi_wvalid,
  output logic cfg_axi_wready,
  input  logic [31:0] cfg_axi_wdata,
  input  logic [3:0] cfg_axi_wstrb,
  output logic cfg_axi_bvalid,
  input  logic cfg_axi_bready,
  output logic [1:0] cfg_axi_bresp,
  input  logic cfg_axi_arvalid,
  output logic cfg_axi_arready,
  input  logic [11:0] cfg_axi_araddr,
  output logic cfg_axi_rvalid,
  input  logic cfg_axi_rready,
  output logic [31:0] cfg_axi_rdata,
  output logic [1:0] cfg_axi_rresp,
  output logic cfg_irq,

  // CORE_CLK
  input  logic clk,
  input  logic rst,
  output logic cfg_enable,
  output logic desc_valid,
  output logic [255:0] desc_data,
  input  logic desc_pop,
  input  logic ev_tb_done,
  input  logic [15:0] ev_tb_status,
  input  logic ev_overrun,
  input  logic ev_skipped,
  input  logic rx_busy,
  input  logic dec_busy_any,

  // FE_CLK
  input  logic fe_clk,
  input  logic fe_rst,
  input  logic ev_dropped
);

  // Fields of each descriptor word that hold a value; the rest reads as 0.
  localparam logic [255:0] DESC_MASK = {
    32'h0000_0000, 32'h0000_03ff, 32'h3fff_ffff, 32'h0000_7fff,
    32'h0001_ffff, 32'h3fff_ffff, 32'h7fff_ffff, 32'h07ff_ffff
  };
  localparam int DESC_BITS = $countones(DESC_MASK);

  // Place of a descriptor bit among the stored ones.
  function automatic int stored_index(input int bit_index);
    int count;
    count = 0;
    for (int i = 0; i < bit_index; i++) begin
      count += int'(DESC_MASK[i]);
    end
    return count;
  endfunction

  // CORE EVENTS
  // cfg_clk is core_clk divided by two, so a core signal held for two core
  // cycles is seen by exactly one cfg_clk edge. These crossings are timed
  // as synchronous paths.
  logic tb_done_hold [2];
  logic overrun_hold [2];
  logic skipped_hold [2];
  logic [15:0] tb_status_hold;
  logic [2:0] pop_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      tb_done_hold <= '{1'b0, 1'b0};
      overrun_hold <= '{1'b0, 1'b0};
      skipped_hold <= '{1'b0, 1'b0};
      pop_hold <= '0;
    end else begin
      tb_done_hold <= '{ev_tb_done, tb_done_hold[0]};
      overrun_hold <= '{ev_overrun, overrun_hold[0]};
      skipped_hold <= '{ev_skipped, skipped_hold[0]};
      pop_hold <= {pop_hold[1:0], desc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ev_tb_done) begin
      tb_status_hold <= ev_tb_status;
    end
  end

  logic tb_done_event;
  logic overrun_event;
  logic skipped_event;
  logic pop_event;

  always_ff @(posedge cfg_clk) begin
    tb_done_event <= tb_done_hold[0] | tb_done_hold[1];
    overrun_event <= overrun_hold[0] | overrun_hold[1];
    skipped_event <= skipped_hold[0] | skipped_hold[1];
    pop_event <= pop_hold[0] | pop_hold[1];
  end

  // DROPPED RES
  // A Gray count in fe_clk, synchronized into cfg_clk, which runs more than
  // three times faster and so sees every step.
  logic [3:0] drop_binary;
  logic [3:0] drop_gray;
  logic [3:0] drop_gray_seen;
  logic [3:0] drop_seen;
  logic [3:0] drop_last;
  logic [3:0] drop_delta;

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      drop_binary <= '0;
      drop_gray <= '0;
    end else if (ev_dropped) begin
      drop_binary <= drop_binary + 4'd1;
      drop_gray <= (drop_binary + 4'd1) ^ ((drop_binary + 4'd1) >> 1);
    end
  end

  psrx_sync #(
    .WIDTH(4)
  ) u_drop_sync (
    .clk(cfg_clk),
    .d(drop_gray),
    .q(drop_gray_seen)
  );

  assign drop_seen[3] = drop_gray_seen[3];
  assign drop_seen[2] = drop_seen[3] ^ drop_gray_seen[2];
  assign drop_seen[1] = drop_seen[2] ^ drop_gray_seen[1];
  assign drop_seen[0] = drop_seen[1] ^ drop_gray_seen[0];

  assign drop_delta = drop_seen - drop_last;

  // AXI4-LITE SLAVE
  logic write_enable;
  logic [11:2] write_address;
  logic [11:2] read_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_busy;
  logic [31:0] read_data;

  psrx_axil_slave u_slave (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .close(cfg_close),
    .awvalid(cfg_axi_awvalid),
    .awready(cfg_axi_awready),
    .awaddr(cfg_axi_awaddr),
    .wvalid(cfg_axi_wvalid),
    .wready(cfg_axi_wready),
    .wdata(cfg_axi_wdata),
    .wstrb(cfg_axi_wstrb),
    .bvalid(cfg_axi_bvalid),
    .bready(cfg_axi_bready),
    .bresp(cfg_axi_bresp),
    .arvalid(cfg_axi_arvalid),
    .arready(cfg_axi_arready),
    .araddr(cfg_axi_araddr),
    .rvalid(cfg_axi_rvalid),
    .rready(cfg_axi_rready),
    .rdata(cfg_axi_rdata),
    .rresp(cfg_axi_rresp),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_busy(write_busy),
    .read_address(read_address),
    .read_data(read_data)
  );

  logic [31:0] strobe_mask;
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value);
    return (old_value & ~strobe_mask) | (write_data & strobe_mask);
  endfunction

  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_push;

  assign write_control = write_enable & (write_address[11:2] == 10'h001);
  assign write_irq_status = write_enable & (write_address[11:2] == 10'h003);
  assign write_irq_enable = write_enable & (write_address[11:2] == 10'h004);
  assign write_push = write_enable & (write_address[11:2] == 10'h018);

  // DESCRIPTOR WORDS
  // Only the bits under the mask are registers, here and in the queue.
  logic [DESC_BITS-1:0] desc_stored;
  logic [255:0] desc_words;
  logic [DESC_BITS-1:0] head;

  for (genvar bit_index = 0; bit_index < 256; bit_index++) begin : g_desc_bit
    if (DESC_MASK[bit_index]) begin : g_stored
      localparam int INDEX = stored_index(bit_index);

      always_ff @(posedge cfg_clk) begin
        if (write_enable && write_address[11:5] == 7'h02 && write_address[4:2] == 3'(bit_index / 32)
            && write_strobe[(bit_index % 32) / 8]) begin
          desc_stored[INDEX] <= write_data[bit_index % 32];
        end
      end

      assign desc_words[bit_index] = desc_stored[INDEX];
      assign desc_data[bit_index] = head[INDEX];
    end else begin : g_empty
      assign desc_words[bit_index] = 1'b0;
      assign desc_data[bit_index] = 1'b0;
    end
  end

  // PUSH
  // A push acts one cfg_clk cycle after its write, when the registered
  // checks have seen the words, and its write answer waits for it.
  logic [3:0] cause;
  logic push_delay;
  logic push_now;
  logic refused;
  logic [2:0] queue_count;
  logic head_valid;

  psrx_desc_check u_check (
    .clk(cfg_clk),
    .words(desc_words),
    .cause(cause)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      push_delay <= 1'b0;
    end else begin
      push_delay <= write_push;
    end
  end

  assign write_busy = push_delay;
  assign push_now = push_delay & (queue_count != 3'd4) & (cause == 4'd0);
  assign refused = push_delay & ~push_now;

  psrx_desc_queue #(
    .WIDTH(DESC_BITS)
  ) u_queue (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .push(push_now),
    .push_data(desc_stored),
    .pop(pop_event),
    .head(head),
    .head_valid(head_valid),
    .count(queue_count)
  );

  // The head stays hidden for three core cycles after a pop, until the pop
  // has reached the queue and its new head is back.
  assign desc_valid = head_valid & ~(|pop_hold);

  // CONTROL AND INTERRUPT
  // An event on an IRQ_STATUS bit wins over a write of 1 in the same cycle.
  logic control_enable;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_events;

  assign irq_events = {skipped_event, drop_delta != 4'd0, tb_done_event & tb_status_hold[12],
                       overrun_event, refused, tb_done_event};

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      control_enable <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      cfg_irq <= 1'b0;
    end else begin
      if (write_control && write_strobe[0]) begin
        control_enable <= write_data[0];
      end
      if (write_irq_enable) begin
        irq_enable <= merge({26'd0, irq_enable})[5:0];
      end
      irq_status <= (irq_status & ~(write_irq_status ? merge(32'd0)[5:0] : 6'd0)) | irq_events;
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  assign cfg_enable = control_enable;

  // COUNTERS
  // Kept through cfg_rst_n alone and cleared by the core reset.
  logic [15:0] drop_count;
  logic [15:0] skip_count;
  logic [31:0] tb_status;
  logic [3:0] refuse_cause;

  always_ff @(posedge cfg_clk) begin
    if (cfg_core_rst) begin
      drop_count <= '0;
      skip_count <= '0;
      tb_status <= '0;
      refuse_cause <= '0;
      drop_last <= drop_seen;
    end else begin
      drop_last <= drop_seen;
      if (17'(drop_count) + 17'(drop_delta) > 17'hffff) begin
        drop_count <= 16'hffff;
      end else begin
        drop_count <= drop_count + 16'(drop_delta);
      end
      if (skipped_event && skip_count != 16'hffff) begin
        skip_count <= skip_count + 16'd1;
      end
      if (tb_done_event) begin
        tb_status <= {tb_status[31:16] + 16'd1, tb_status_hold};
      end
      if (refused) begin
        refuse_cause <= (queue_count == 3'd4) ? 4'd1 : cause;
      end
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (read_address[11:2])
      10'h000: read_data = 32'h5053_5258;
      10'h001: read_data = {31'd0, control_enable};
      10'h002: read_data = {26'd0, dec_busy_any, rx_busy, 1'b0, queue_count};
      10'h003: read_data = {26'd0, irq_status};
      10'h004: read_data = {26'd0, irq_enable};
      10'h005: read_data = {16'd0, drop_count};
      10'h006: read_data = {16'd0, skip_count};
      10'h007: read_data = tb_status;
      10'h008: read_data = {28'd0, refuse_cause};
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
        read_data = desc_words[32 * read_address[4:2] +: 32];
      end
      default: read_data = '0;
    endcase
  end

endmodule
