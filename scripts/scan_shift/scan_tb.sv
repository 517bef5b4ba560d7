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

  logic running = 1;

  always begin
    #(SCAN_PS / 2) scan_clk = running;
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

  // PATTERN
  // Each chain takes its own phase of a maximal-length sequence of period
  // 4095, with every second bit inverted against the flops' inversion. At
  // STOPS successive cycles the clock stops and every flop is read, so each
  // place of a chain up to 4095 long gets its own STOPS-bit code, and a flop
  // listed at any other place fails. scan_out is read at the falling edge,
  // before the next bit is set, so the sample after m rising edges must equal
  // the bit set m - length edges before, inverted where the length is odd.
  localparam int STOPS = 12;
  localparam int STOP_CYCLES = 2;

  logic [CHAINS-1:0] sent[$];
  logic [11:0] sequence_state[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknown[CHAINS];

  // FLOP PLACES
  // Tables from the chain list and the scan description, written for the
  // netlist under test by scripts/scan_shift/scan_places.py.
  `include "scan_places.svh"

  int first_stop;
  int listed_misplaced;
  int described_misplaced;

  initial begin
    #1;
    first_stop = longest;
    for (int k = 0; k < FLOPS; k++) begin
      first_stop = listed_place[k] >= first_stop ? listed_place[k] + 1 : first_stop;
      first_stop = described_place[k] >= first_stop ? described_place[k] + 1 : first_stop;
    end
  end

  // The flop at place p holds the bit that scan_in took p + 1 rising edges
  // before, inverted p + 1 times. The first stop is the leftmost bit.
  function automatic logic [STOPS-1:0] expected_code(int chain, int place);
    logic [STOPS-1:0] code;
    for (int stop = 0; stop < STOPS; stop++) begin
      code[STOPS-1-stop] = sent[first_stop + stop - 1 - place][chain] ^ !place[0];
    end
    return code;
  endfunction

  function automatic int misplaced(string source, const ref int chain[FLOPS], const ref int place[FLOPS]);
    int count = 0;
    for (int k = 0; k < FLOPS; k++) begin
      logic [STOPS-1:0] expected;
      if (place[k] < 0) continue;
      expected = expected_code(chain[k], place[k]);
      if (held[k] !== expected) begin
        if (count < 20) begin
          $display("FAIL scan: chain %0d place %0d flop %0s holds %b, expected %b (%0s)", chain[k], place[k],
                   flop_names[k], held[k], expected, source);
        end
        count++;
      end
    end
    return count;
  endfunction

  // SHIFT
  initial begin
    int cycles;
    foreach (sequence_state[i]) begin
      sequence_state[i] = 12'(i * 257 + 1);
    end
    @(negedge scan_clk);
    if (first_stop > 4095) begin
      $fatal(1, "FAIL scan: a chain of %0d flops is longer than the sequence can tell apart", first_stop);
    end
    cycles = 2 * longest + MARGIN_CYCLES;
    cycles = cycles > first_stop + STOPS ? cycles : first_stop + STOPS;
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
      if (m >= first_stop && m < first_stop + STOPS) begin
        running = 0;
        #(STOP_CYCLES * SCAN_PS);
        sample_flops(m - first_stop);
        running = 1;
      end
      if (m == first_stop + STOPS - 1) begin
        listed_misplaced = misplaced("chain list", listed_chain, listed_place);
        described_misplaced = misplaced("scan description", described_chain, described_place);
        $display("places: %0d flops checked at %0d stops, %0d out of place by the chain list, %0d by the scan description",
                 FLOPS, STOPS, listed_misplaced, described_misplaced);
      end
      for (int i = 0; i < CHAINS; i++) begin
        logic feedback;
        feedback = sequence_state[i][11] ^ sequence_state[i][10] ^ sequence_state[i][9] ^ sequence_state[i][3];
        sequence_state[i] = {sequence_state[i][10:0], feedback};
        scan_in[i] = feedback ^ m[0];
      end
      sent.push_back(scan_in);
      @(negedge scan_clk);
    end

    foreach (lengths[i]) begin
      $display("chain %0d: length %0d, %0s, %0d bits compared, %0d wrong, %0d unknown", i, lengths[i],
               lengths[i][0] ? "inverting" : "not inverting", compared[i], mismatches[i], unknown[i]);
    end
    if (mismatches.sum() != 0 || unknown.sum() != 0) begin
      $error("FAIL scan: %0d bits wrong and %0d unknown at the scan outputs", mismatches.sum(), unknown.sum());
    end
    if (listed_misplaced != 0 || described_misplaced != 0) begin
      $error("FAIL scan: %0d flops out of place by the chain list and %0d by the scan description",
             listed_misplaced, described_misplaced);
    end
    if (mismatches.sum() == 0 && unknown.sum() == 0 && listed_misplaced == 0 && described_misplaced == 0) begin
      $display("PASS scan: every chain returns its pattern after its length and every flop holds its place");
    end
    $finish;
  end

endmodule
