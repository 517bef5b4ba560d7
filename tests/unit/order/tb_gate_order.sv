`timescale 1ps/1ps
module tb_gate_order;

  // Registers behind the block's clock gate and on its divided cfg clock
  // sample registers on the plain core clock at a shared edge. The gated ones
  // must see the value from before the edge, as the hardware does.

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic core_clock;
  logic cfg_clock;
  logic core_rst;

  always #555 core_clk = ~core_clk;

  psrx_clock_reset u_clocks (
    .core_clk(core_clk),
    .fe_clk(1'b0),
    .fab_clk(1'b0),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(1'b1),
    .fe_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .core_clock(core_clock),
    .cfg_clock(cfg_clock),
    .fe_clock(),
    .fab_clock(),
    .cfg_clk_out(),
    .core_rst(core_rst),
    .cfg_rst(),
    .cfg_close(),
    .cfg_core_rst(),
    .fe_rst(),
    .fab_rst()
  );

  // PLAIN CLOCK
  logic [15:0] count = 0;
  logic [15:0] plain_copy = 0;
  logic enable = 0;
  logic [15:0] enabled_copy = 0;
  logic [15:0] from_gated = 0;

  always_ff @(posedge core_clock) begin
    count <= count + 16'd1;
    plain_copy <= count;
    enable <= ~enable;
    if (enable) begin
      enabled_copy <= count;
    end
  end

  // GATED CLOCKS
  logic open_clock;
  logic toggled_clock;
  logic [15:0] open_copy = 0;
  logic [15:0] toggled_copy = 0;
  logic [15:0] gated_count = 0;

  psrx_clock_gate u_open (
    .clk(core_clock),
    .enable(1'b1),
    .scan_en(1'b0),
    .gated_clk(open_clock)
  );

  psrx_clock_gate u_toggled (
    .clk(core_clock),
    .enable(enable),
    .scan_en(1'b0),
    .gated_clk(toggled_clock)
  );

  always_ff @(posedge open_clock) begin
    open_copy <= count;
    gated_count <= gated_count + 16'd1;
  end

  always_ff @(posedge toggled_clock) begin
    toggled_copy <= count;
  end

  always_ff @(posedge core_clock) begin
    from_gated <= gated_count;
  end

  // DIVIDED CLOCK
  logic [15:0] cfg_copy = 0;
  logic [15:0] cfg_count_at_edge = 0;

  always_ff @(posedge cfg_clock) begin
    cfg_copy <= count;
  end

  // CHECKS
  int failures = 0;
  int edges = 0;
  int cfg_old = 0;
  int cfg_new = 0;
  logic cfg_edge_seen = 0;

  always @(posedge cfg_clock) cfg_edge_seen = 1;

  always @(negedge core_clock) begin
    if (!core_rst) begin
      edges++;
      if (open_copy !== plain_copy) begin
        $display("FAIL gate_order open gate: copy %0d, plain copy %0d", open_copy, plain_copy);
        failures++;
      end
      if (toggled_copy !== enabled_copy) begin
        $display("FAIL gate_order enabled gate: copy %0d, plain copy %0d", toggled_copy, enabled_copy);
        failures++;
      end
      if (from_gated !== 16'(gated_count - 16'd1)) begin
        $display("FAIL gate_order plain after gated: %0d, gated count %0d", from_gated, gated_count);
        failures++;
      end
      if (cfg_edge_seen) begin
        if (cfg_copy == 16'(count - 16'd1)) cfg_old++;
        else if (cfg_copy == count) cfg_new++;
        cfg_edge_seen = 0;
      end
    end
  end

  initial begin
    repeat (80) @(posedge core_clk);
    #10 core_rst_n = 1;
    repeat (400) @(posedge core_clk);
    $display("FIGURE gate_order cfg_clock edges: %0d saw the core register before the edge, %0d after", cfg_old, cfg_new);
    if (failures == 0 && edges > 300) begin
      $display("PASS tb_gate_order %0d core edges", edges);
    end else begin
      $display("FAIL tb_gate_order: %0d failures in %0d core edges", failures, edges);
    end
    $finish;
  end

endmodule
