`timescale 1ps/1ps
module scan_tb;

  localparam int CHAINS = 16;
  localparam int SCAN_PS = 10_000;
  localparam int MARGIN_CYCLES = 64;

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  psrx dut (
    .core_clk(1'b0),
    .fe_clk(1'b0),
    .fab_clk(1'b0),
    .scan_clk(scan_clk),
    .cfg_clk_out(),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .fe_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_re_valid(1'b0),
    .fe_re_data(48'h0),
    .fe_re_symbol(1'b0),
    .fe_re_subframe(1'b0),
    .fab_so_tvalid(),
    .fab_so_tready(1'b0),
    .fab_so_tdata(),
    .fab_so_tkeep(),
    .fab_so_tlast(),
    .fab_so_tuser(),
    .fab_si_tvalid(1'b0),
    .fab_si_tready(),
    .fab_si_tdata(128'h0),
    .fab_si_tkeep(16'h0),
    .fab_si_tlast(1'b0),
    .fab_si_tuser(16'h0),
    .fab_db_tvalid(),
    .fab_db_tready(1'b0),
    .fab_db_tdata(),
    .fab_db_tkeep(),
    .fab_db_tlast(),
    .fab_db_tuser(),
    .cfg_axi_awvalid(1'b0),
    .cfg_axi_awready(),
    .cfg_axi_awaddr(12'h0),
    .cfg_axi_wvalid(1'b0),
    .cfg_axi_wready(),
    .cfg_axi_wdata(32'h0),
    .cfg_axi_wstrb(4'h0),
    .cfg_axi_bvalid(),
    .cfg_axi_bready(1'b0),
    .cfg_axi_bresp(),
    .cfg_axi_arvalid(1'b0),
    .cfg_axi_arready(),
    .cfg_axi_araddr(12'h0),
    .cfg_axi_rvalid(),
    .cfg_axi_rready(1'b0),
    .cfg_axi_rdata(),
    .cfg_axi_rresp(),
    .cfg_irq()
  );

  always begin
    #(SCAN_PS / 2) scan_clk = 1;
    #(SCAN_PS / 2) scan_clk = 0;
  end

  // CHAIN LENGTHS
  // One length a line, in hex, from the stitch's chain list. Every flop
  // passes on its QN, so a chain inverts once per flop.
  int lengths[CHAINS];
  int longest;
  string length_file;

  initial begin
    foreach (lengths[i]) begin
      lengths[i] = 0;
    end
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "FAIL scan: no +lengths=FILE");
    end
    $readmemh(length_file, lengths);
    longest = 0;
    foreach (lengths[i]) begin
      if (lengths[i] <= 0) begin
        $fatal(1, "FAIL scan: no length for chain %0d in %s", i, length_file);
      end
      longest = lengths[i] > longest ? lengths[i] : longest;
    end
  end

  // SHIFT
  // A pseudo-random bit a cycle goes into every chain, a different sequence
  // each. scan_out is read at the falling edge, before the next bit is set,
  // so the sample after m rising edges must equal the bit set m - length
  // edges before, inverted where the length is odd.
  logic [CHAINS-1:0] sent[$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknown[CHAINS];
  logic [31:0] lfsr = 32'hace1_2b5d;

  initial begin
    int cycles;
    @(negedge scan_clk);
    cycles = 2 * longest + MARGIN_CYCLES;
    for (int m = 0; m < cycles; m++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (m >= lengths[i]) begin
          logic expected;
          expected = sent[m - lengths[i]][i] ^ lengths[i][0];
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
          end else if (scan_out[i] !== expected) begin
            if (mismatches[i] < 3) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", i, m, scan_out[i], expected);
            end
            mismatches[i]++;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[i] = lfsr[0];
      end
      sent.push_back(scan_in);
      @(negedge scan_clk);
    end

    foreach (lengths[i]) begin
      $display("chain %0d: length %0d, %0s, %0d bits compared, %0d wrong, %0d unknown", i, lengths[i],
               lengths[i][0] ? "inverting" : "not inverting", compared[i], mismatches[i], unknown[i]);
    end
    if (mismatches.sum() == 0 && unknown.sum() == 0) begin
      $display("PASS scan: every chain returns its pattern after its length");
    end else begin
      $error("FAIL scan: %0d bits wrong and %0d unknown at the scan outputs", mismatches.sum(), unknown.sum());
    end
    $finish;
  end

endmodule
