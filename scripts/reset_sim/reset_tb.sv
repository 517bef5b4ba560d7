`timescale 1ps/1ps
module reset_tb;

  localparam int RELEASE_PS = 400_000;
  localparam int FAB_CHECK_PS = 200_000;         // about 100 fab_clk cycles into reset
  localparam int CFG_CHECK_PS = RELEASE_PS + 100_000;
  localparam int CLOCK_OUT_CHECK_PS = RELEASE_PS + 30_000;
  localparam int END_PS = 3_000_000;
  localparam int CFG_EDGES_MIN = 1000;          // of about 1,150 after the restart

  logic core_clk = 0;
  logic fe_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic fe_rst_n = 0;
  logic fab_rst_n = 0;

  logic cfg_clk_out;
  logic [15:0] scan_out;
  logic fab_so_tvalid;
  logic [127:0] fab_so_tdata;
  logic [15:0] fab_so_tkeep;
  logic fab_so_tlast;
  logic [15:0] fab_so_tuser;
  logic fab_si_tready;
  logic fab_db_tvalid;
  logic [63:0] fab_db_tdata;
  logic [7:0] fab_db_tkeep;
  logic fab_db_tlast;
  logic [15:0] fab_db_tuser;
  logic cfg_axi_awready;
  logic cfg_axi_wready;
  logic cfg_axi_bvalid;
  logic [1:0] cfg_axi_bresp;
  logic cfg_axi_arready;
  logic cfg_axi_rvalid;
  logic [31:0] cfg_axi_rdata;
  logic [1:0] cfg_axi_rresp;
  logic cfg_irq;

  psrx dut (
    .core_clk(core_clk),
    .fe_clk(fe_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .cfg_clk_out(cfg_clk_out),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fe_rst_n(fe_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .fe_re_valid(1'b0),
    .fe_re_data(48'h0),
    .fe_re_symbol(1'b0),
    .fe_re_subframe(1'b0),
    .fab_so_tvalid(fab_so_tvalid),
    .fab_so_tready(1'b1),
    .fab_so_tdata(fab_so_tdata),
    .fab_so_tkeep(fab_so_tkeep),
    .fab_so_tlast(fab_so_tlast),
    .fab_so_tuser(fab_so_tuser),
    .fab_si_tvalid(1'b0),
    .fab_si_tready(fab_si_tready),
    .fab_si_tdata(128'h0),
    .fab_si_tkeep(16'h0),
    .fab_si_tlast(1'b0),
    .fab_si_tuser(16'h0),
    .fab_db_tvalid(fab_db_tvalid),
    .fab_db_tready(1'b1),
    .fab_db_tdata(fab_db_tdata),
    .fab_db_tkeep(fab_db_tkeep),
    .fab_db_tlast(fab_db_tlast),
    .fab_db_tuser(fab_db_tuser),
    .cfg_axi_awvalid(1'b0),
    .cfg_axi_awready(cfg_axi_awready),
    .cfg_axi_awaddr(12'h0),
    .cfg_axi_wvalid(1'b0),
    .cfg_axi_wready(cfg_axi_wready),
    .cfg_axi_wdata(32'h0),
    .cfg_axi_wstrb(4'h0),
    .cfg_axi_bvalid(cfg_axi_bvalid),
    .cfg_axi_bready(1'b1),
    .cfg_axi_bresp(cfg_axi_bresp),
    .cfg_axi_arvalid(1'b0),
    .cfg_axi_arready(cfg_axi_arready),
    .cfg_axi_araddr(12'h0),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .cfg_axi_rready(1'b1),
    .cfg_axi_rdata(cfg_axi_rdata),
    .cfg_axi_rresp(cfg_axi_rresp),
    .cfg_irq(cfg_irq)
  );

  // CLOCKS
  always begin
    #556 core_clk = 1;
    #555 core_clk = 0;
  end

  always begin
    #4069 fe_clk = 1;
    #4069 fe_clk = 0;
  end

  always begin
    #938 fab_clk = 1;
    #938 fab_clk = 0;
  end

  // RESETS
  initial begin
    #RELEASE_PS;
    core_rst_n = 1;
    cfg_rst_n = 1;
    fe_rst_n = 1;
    fab_rst_n = 1;
  end

  // CHECKS
  // Outputs are sampled half a cycle away from the edges that change them.
  int unknown[string];
  int cfg_edges = 0;

  function automatic void sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("%0t ps: %s unknown", $time, name);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge fab_clk) begin
    if ($time >= FAB_CHECK_PS) begin
      sample("fab_so_tvalid", fab_so_tvalid);
      sample("fab_so_tlast", fab_so_tlast);
      sample("fab_si_tready", fab_si_tready);
      sample("fab_db_tvalid", fab_db_tvalid);
      sample("fab_db_tlast", fab_db_tlast);
    end
  end

  always @(negedge core_clk) begin
    if ($time >= CFG_CHECK_PS) begin
      sample("cfg_axi_awready", cfg_axi_awready);
      sample("cfg_axi_wready", cfg_axi_wready);
      sample("cfg_axi_arready", cfg_axi_arready);
      sample("cfg_axi_bvalid", cfg_axi_bvalid);
      sample("cfg_axi_rvalid", cfg_axi_rvalid);
      sample("cfg_irq", cfg_irq);
    end
    if ($time >= CLOCK_OUT_CHECK_PS) begin
      sample("cfg_clk_out", cfg_clk_out);
    end
  end

  always @(posedge cfg_clk_out) begin
    if ($time >= CLOCK_OUT_CHECK_PS) begin
      cfg_edges++;
    end
  end

  initial begin
    #END_PS;
    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples", name, unknown[name]);
    end
    $display("cfg_clk_out rising edges after the restart: %0d", cfg_edges);
    if (unknown.num() == 0 && cfg_edges >= CFG_EDGES_MIN) begin
      $display("PASS reset: no control output unknown once the resets have acted");
    end else begin
      $error("FAIL reset: %0d control outputs unknown once the resets have acted, %0d cfg_clk_out edges", unknown.num(), cfg_edges);
    end
    $finish;
  end

endmodule
