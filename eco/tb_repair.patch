--- a/design.json
+++ b/design.json
@@ -124,15 +124,15 @@
     "plusargs": [
       "+test=workload",
       "+test=workload_fast",
-      "+test=two_cb",
+      "+test=two_cb.report_pair",
       "+test=back_to_back",
       "+test=resets",
       "+test=over_limit",
-      "+test=reset_order",
+      "+test=descriptor_reset.reset_order.drop_count_reset",
       "+test=qpp_sizes",
-      "+test=input_errors",
-      "+test=stray_packet",
-      "+test=clears",
+      "+test=input_errors.cut_subframe.undecoded_errors",
+      "+test=stray_packet.stranded_packet",
+      "+test=clears.reset_in_flight",
       "+test=two_entries"
     ],
     "timescale": "1ns/1ps"
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,7 +38,13 @@
 
 Each run is selected with ``+test=NAME``. The core clock period comes from
 ``+period_ns``; fe_clk (8.138 ns), fab_clk (1.876 ns) and scan_clk (10 ns) are
-fixed.
+fixed. ``+test=A.B`` runs A and then B, with every reset asserted again
+between them, since the sign-off command takes twelve runs at most. The
+design description lists twelve runs, and the tests of the repair run
+behind earlier ones: descriptor_reset before reset_order and drop_count_reset
+after it, cut_subframe and undecoded_errors after input_errors,
+stranded_packet after stray_packet, report_pair after two_cb and
+reset_in_flight after clears.
 
 .. list-table::
    :header-rows: 1
@@ -147,6 +153,60 @@
        and B and so decodes only if they were cleared after the abort. It is
        one code block of 2048 on 12 PRBs at a code rate of 0.79, which also
        needs the metrics of every SISO unit to be exact.
+   * - cut_subframe
+     - back_to_back, qpsk_single, k6144
+     - A subframe of back_to_back cut after symbol 0, 5 and 11, with the
+       next strobe 1,100, 4,400 and 20,000 fe_clk cycles after its last one,
+       must end with cause 1 and no overrun, and the qpsk_single subframe
+       that follows must decode. Then k6144, one code block of 6144 on 50
+       PRBs in 16QAM, whose last data symbol is still being demapped at the
+       next strobe 1,100 fe_clk cycles after its symbol 13 on the 900 MHz
+       part, and the qpsk_single subframe after it must decode too.
+   * - reset_in_flight
+     - k6144
+     - A front-end reset of 100 core_clk cycles, 1,900 cycles after the
+       values of data symbol 6 have left fab_so, with nothing more of the
+       subframe sent, and a fabric reset once data symbol 7 has left, with
+       the front end going on. Each must end its subframe with cause 4, and
+       the next k6144 subframe must decode, with its first fab_db beat after
+       its own last data symbol.
+   * - stranded_packet
+     - k6144, qpsk_single, back_to_back, three_cb
+     - A combined qpsk_single reception whose packet (0, 0) is offered at its
+       strobe while k6144 decodes, so that two beats wait in the port, is
+       dropped by a symbol 0 of 601 REs (cause 1). The packet must be taken
+       to its end, and the back_to_back subframe that follows must decode.
+       Then a core reset alone of 100 cycles at beat 40 of three_cb's packet
+       (0, 1). The HARQ memory finishes that packet and returns nothing more
+       of its transport block, and the next back_to_back subframe must
+       decode.
+   * - report_pair
+     - back_to_back, qpsk_single
+     - A qpsk_single subframe whose symbol 0 has 601 REs, received while
+       back_to_back's first subframe decodes, so that the two reports come a
+       few core_clk cycles apart. TB_STATUS is read every second cfg_clk
+       cycle until both are counted. A read at the first count must show the
+       decoded block, one at the second the malformed one (cause 1), and the
+       count must rise by two. The pair is sent four times, with the reads
+       one cfg_clk cycle later in every other trial, since the first count
+       may show for a single cycle.
+   * - descriptor_reset
+     - none
+     - After the first reset every register must read its reset value (ID,
+       and 0 for the others, DESC0 to DESC7 included). DESC0 to DESC6 written
+       with 0x5A5A5A5A must read 0 after a configuration reset of 20 core_clk
+       cycles.
+   * - drop_count_reset
+     - small
+     - 13 REs without a strobe give a DROP_COUNT of 13. A front-end reset of
+       6 fe_clk cycles with no RE, and 600 cycles of waiting, must leave it
+       at 13. The same at 27.
+   * - undecoded_errors
+     - two_cb
+     - The RV 0 subframe of two_cb, which has decode = 0, with 601 REs in
+       symbol 3 must be reported with its tag and cause 1 (IRQ_STATUS bit 3).
+       Sent again with fab_so held low through the whole subframe, it must be
+       dropped with overrun and reported with cause 3 (IRQ_STATUS bit 2).
 
 The resets run goes through these steps, each one's subframe being the next
 one's target:
@@ -572,6 +632,10 @@
   after the one before.
 - The HARQ memory drops a packet in flight when fab_rst_n is asserted, and
   returns nothing more for a transport block that a reset has ended.
+- In stranded_packet the HARQ memory finishes a packet that it has begun
+  for a transport block that a core reset ends, because an AXI4-Stream
+  master cannot take back a beat, and returns nothing more of that block.
+  The other runs keep the reading above.
 - fab_si tuser bits [15:11] carry random values, because the block ignores
   them.
 - The fabric ports' opening latency is not measured, because nothing is
@@ -700,6 +764,32 @@
   back to back. At worst one RE of a symbol would take the next symbol's
   interpolation weights and noise.
 
+Mutants of the repaired RTL
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The sign-off mutant check on the repaired copy of each part, with the
+twelve runs of the design description, catches 27 of 30 mutants over all
+modules and 16 of 20 in control logic; both parts draw the same mutants
+(run psrx_release_ef5bf8b). The draw follows the RTL, so it is not the one
+above. Its survivors are 4, 11 and 23 over all modules and 94, 105, 108 and
+109 in control. 4, 23 and 108 are the dematcher survivors that the back-end
+unit bench catches (108 is the one numbered 107 above), in files that the
+repair leaves as they are; 94, 105 and 109 (108 above) are the survivors
+that no port shows. One survivor is new:
+
+- 11, psrx_scheduler.sv:378, crc_a cleared in every idle cycle of the
+  decoding sequence, not only at a handover. crc_a is read only into a
+  decode's report, which is issued in D_WAIT_DONE. The sequence leaves
+  D_IDLE only at a handover, which clears crc_a in both designs, and from
+  there only a code block's result writes it, so its value in D_IDLE is
+  never read and no port shows the mutant. ``make mutant_proofs`` proves
+  it on each part's copy by induction: a shadow register with the mutant's
+  logic, appended to a copy of the scheduler, equals crc_a in every state
+  but D_IDLE, and so wherever the report reads it; the script first checks
+  that the scheduler writes and reads crc_a only where the proof assumes.
+  Given a shadow that keeps its value at a handover, the proof ends in a
+  counterexample (``make mutant_proofs_selftest``).
+
 Not covered
 -----------
 
--- a/tb/psrx_tb.sv
+++ b/tb/psrx_tb.sv
@@ -2247,6 +2247,546 @@
     cut_and_expect(quick, tag_next, 4, count + 2, "two_entries: reception of the packet held after the fabric reset");
   endtask
 
+  // STREAM MARKS
+  // End of the last fab_so packet, and the first fab_db beat of each tag, judged at the falling
+  // edge like the models' handshakes.
+  int so_last_tag = -1;
+  int so_last_symbol = -1;
+  realtime so_end_time [int];
+  realtime db_first_time [int];
+
+  always @(negedge fab_clk) begin
+    if (judging && fab_so_tvalid === 1'b1 && fab_so_tready === 1'b1 && fab_so_tlast === 1'b1) begin
+      so_last_tag = int'(fab_so_tuser[7:0]);
+      so_last_symbol = int'(fab_so_tuser[14:11]);
+      so_end_time[int'(fab_so_tuser[7:0])] = $realtime;
+    end
+    if (judging && fab_db_tvalid === 1'b1 && fab_db_tready === 1'b1 && !db_first_time.exists(int'(fab_db_tuser[7:0]))) begin
+      db_first_time[int'(fab_db_tuser[7:0])] = $realtime;
+    end
+  end
+
+  localparam int SYMBOL_GAP = 1100;
+
+  // Returns once the next subframe strobe, sent without alignment, falls the given number of fe_clk
+  // cycles after the last symbol strobe.
+  task automatic wait_strobe_gap(int cycles);
+    while ($realtime < u_frontend.last_strobe_time + (cycles - 1.5) * FE_PERIOD) begin
+      @(posedge fe_clk);
+    end
+  endtask
+
+  // CUT SUBFRAME
+  // A subframe cut after symbol s ends with cause 1, and the subframe whose strobe follows must be
+  // received and decoded, whatever the gap. Then a full subframe of one code block of 6144 on 50
+  // PRBs in 16QAM, whose last data symbol is still demapped at the next strobe 1,100 fe_clk cycles
+  // after its symbol 13, must not cost the next subframe either.
+  task automatic run_cut_subframe();
+    int cut;
+    int next;
+    int big;
+    cut = load_case("back_to_back");
+    next = load_case("qpsk_single");
+    big = load_case("k6144");
+    if (cut < 0 || next < 0 || big < 0) begin
+      return;
+    end
+    configure();
+    cut_then_next(cut, next, 0, SYMBOL_GAP, 8'h70, 8'h71);
+    cut_then_next(cut, next, 5, 4 * SYMBOL_GAP, 8'h72, 8'h73);
+    cut_then_next(cut, next, 11, 20000, 8'h74, 8'h75);
+    busy_demapper(big, next, 8'h76, 8'h77);
+  endtask
+
+  task automatic cut_then_next(int cut, int next, int last_symbol, int gap, int tag_cut, int tag_next);
+    int count;
+    int a_next;
+    string what;
+    what = $sformatf("cut_subframe: subframe cut after symbol %0d, next strobe %0d fe_clk cycles later", last_symbol, gap);
+    tb_count(count);
+    push(cut, tag_cut);
+    push(next, tag_next);
+    u_frontend.send_subframe(cut, .must_abort(1), .symbols(last_symbol + 1), .tag(tag_cut));
+    returns_cancelled[announced - 1] = 1;
+    if (gap > SYMBOL_GAP) begin
+      wait_strobe_gap(gap);
+    end
+    a_next = announced;
+    fork
+      u_frontend.send_subframe(next, .tag(tag_next));
+      begin
+        while (announced <= a_next) begin
+          @(posedge fe_clk);
+        end
+        wait_tb_count(count + 1, 20000.0, what);
+        expect_tb_status(cut, 1, 1, what, tag_cut);
+        expect_irq(IRQ_TB_ERROR, 1, what);
+        expect_irq(IRQ_OVERRUN, 0, what);
+        clear_irq();
+      end
+    join
+    wait_decoded(a_next, 100000.0);
+
+    // A subframe found not decoded is written off, so that the next steps stand alone.
+    if (!decoded_done[a_next]) begin
+      announced_abortable[a_next] = 1;
+    end
+    tb_status_after(next, count + 2, tag_next);
+  endtask
+
+  task automatic busy_demapper(int big, int next, int tag_big, int tag_next);
+    int count;
+    int a_big;
+    int a_next;
+    tb_count(count);
+    push(big, tag_big);
+    push(next, tag_next);
+    a_big = announced;
+    u_frontend.send_subframe(big, .tag(tag_big));
+    a_next = announced;
+    u_frontend.send_subframe(next, .tag(tag_next));
+    if (so_end_time.exists(tag_big)) begin
+      note($sformatf("cut_subframe: last fab_so packet of tag %0d ended %0.2f us after the next strobe",
+                     tag_big, (so_end_time[tag_big] - announced_strobe_time[a_next]) / 1000.0));
+    end
+    wait_decoded(a_big, 100000.0);
+    wait_decoded(a_next, 100000.0);
+    tb_status_after(next, count + 2, tag_next);
+  endtask
+
+  // SYMBOLS IN FLIGHT AT A RESET
+  // A reset ends a reception of one code block of 6144 while its last data symbols are still in
+  // the equalizer, IDFT and demapper. The next subframe must be decoded from its own values, after
+  // its own last data symbol.
+  localparam int FE_RESET_CORE_CYCLES = 100;
+  localparam int FE_RESET_DELAY_CYCLES = 1900;
+
+  task automatic run_reset_in_flight();
+    int big;
+    big = load_case("k6144");
+    if (big < 0) begin
+      return;
+    end
+    configure();
+    reset_in_flight(big, 0, 8'h80, 8'h81);
+    reset_in_flight(big, 1, 8'h82, 8'h83);
+  endtask
+
+  // The front-end reset comes 1,900 core_clk cycles after the values of data symbol 6 (the
+  // seventh) have left on fab_so, and nothing more of the subframe is sent. The fabric reset comes
+  // once those of data symbol 7 have left, and the front end sends the rest of the subframe.
+  task automatic reset_in_flight(int big, bit fabric, int tag_cut, int tag_next);
+    int count;
+    int a_cut;
+    int a_next;
+    int symbol;
+    realtime deadline;
+    string what;
+    what = fabric ? "reset_in_flight: fabric reset" : "reset_in_flight: front-end reset";
+    symbol = fabric ? 7 : 6;
+    tb_count(count);
+    push(big, tag_cut);
+    push(big, tag_next);
+    a_cut = announced;
+    deadline = $realtime + 200000.0;
+    fork
+      u_frontend.send_subframe(big, .must_abort(1), .tag(tag_cut));
+      begin
+        while (!(announced > a_cut && so_last_tag == tag_cut && so_last_symbol >= symbol) && $realtime < deadline) begin
+          @(posedge fab_clk);
+        end
+        check(so_last_tag == tag_cut && so_last_symbol >= symbol,
+              $sformatf("%s: values of data symbol %0d never left on fab_so", what, symbol));
+        if (fabric) begin
+          note($sformatf("%s after data symbol %0d left fab_so, in symbol %0d at the front end", what, symbol,
+                         u_frontend.current_symbol));
+          assert_fab();
+          returns_cancelled[a_cut] = 1;
+          release_fab();
+        end else begin
+          wait_core_cycles(FE_RESET_DELAY_CYCLES);
+          note($sformatf("%s %0d core_clk cycles after data symbol %0d left fab_so, in symbol %0d at the front end",
+                         what, FE_RESET_DELAY_CYCLES, symbol, u_frontend.current_symbol));
+          u_frontend.stop_request = 1;
+          @(posedge core_clk);
+          #(DRIVE_DELAY);
+          fe_rst_n = 0;
+          returns_cancelled[a_cut] = 1;
+          wait_core_cycles(FE_RESET_CORE_CYCLES);
+          #(DRIVE_DELAY);
+          fe_rst_n = 1;
+        end
+      end
+    join
+    u_frontend.stop_request = 0;
+    a_next = announced;
+    fork
+      u_frontend.send_subframe(big, .tag(tag_next));
+      begin
+        wait_tb_count(count + 1, 30000.0, what);
+        expect_tb_status(big, 1, 4, {what, ", subframe in reception"}, tag_cut);
+        expect_irq(IRQ_TB_ERROR, 1, what);
+        clear_irq();
+      end
+    join
+    wait_decoded(a_next, 100000.0);
+    if (db_first_time.exists(tag_next)) begin
+      check(db_first_time[tag_next] > announced_last_data_time[a_next],
+            $sformatf("%s: next subframe's code block left fab_db %0.2f us after its strobe, %0.2f us before its last data symbol",
+                      what, (db_first_time[tag_next] - announced_strobe_time[a_next]) / 1000.0,
+                      (announced_last_data_time[a_next] - db_first_time[tag_next]) / 1000.0));
+    end
+    tb_status_after(big, count + 2, tag_next);
+  endtask
+
+  // STRANDED PACKETS
+  // No packet of a transport block that a drop or a core reset ended may be left in the soft-bit
+  // input port for a later transport block to take.
+  localparam int HELD_SAMPLE_RES = 590;   // before symbol 0's 601st RE drops the subframe
+
+  task automatic run_stranded_packet();
+    int big;
+    int pair;
+    int single;
+    int three;
+    pair = load_case("back_to_back");
+    single = load_case("qpsk_single");
+    three = load_case("three_cb");
+    big = load_case("k6144");
+    if (pair < 0 || single < 0 || three < 0 || big < 0) begin
+      return;
+    end
+    configure();
+    dropped_before_packet_end(big, single, pair, 8'h90, 8'h91, 8'h92);
+    core_reset_in_packet(three, pair, 8'h93, 8'h94);
+  endtask
+
+  // The packet (0, 0) of a combined subframe is offered at its strobe while the block of one code
+  // block of 6144 before it decodes, so its first beats wait in the port. A symbol 0 of 601 REs
+  // drops the subframe, and the begun packet must be taken to its end. The next subframe must
+  // decode.
+  task automatic dropped_before_packet_end(int big, int single, int pair, int tag_first, int tag_dropped,
+                                           int tag_next);
+    int count;
+    int now;
+    int values;
+    int taken;
+    int a_first;
+    int a_dropped;
+    int a_next;
+    int driven;
+    string what;
+    what = "stranded_packet: combined subframe dropped with its packet (0, 0) begun";
+    values = info(single, INFO_VALUES);
+    tb_count(count);
+    push(big, tag_first);
+    a_first = announced;
+    fork
+      u_frontend.send_subframe(big, .tag(tag_first));
+      begin
+        while (announced <= a_first) begin
+          @(posedge fe_clk);
+        end
+        push_with_tag(single, tag_dropped, 1);
+      end
+    join
+    wait_strobe_gap(2 * SYMBOL_GAP);
+    a_dropped = announced;
+    fork
+      u_frontend.send_subframe(single, .must_abort(1), .symbols(2), .tag(tag_dropped), .long_symbol(0),
+                               .stray_first(1));
+      begin
+        while (announced <= a_dropped) begin
+          @(posedge fab_clk);
+        end
+        u_harq.send_stray(8'(tag_dropped), 0, 2'd0, values);
+        while (u_frontend.current_symbol != 0) begin
+          @(posedge fe_clk);
+        end
+        driven = u_frontend.res_driven;
+        while (u_frontend.current_symbol == 0 && u_frontend.res_driven < driven + HELD_SAMPLE_RES) begin
+          @(posedge fe_clk);
+        end
+        taken = values - u_harq.stray_left;
+      end
+    join
+    check(taken == SI_ENTRIES * BEAT_VALUES,
+          $sformatf("%s: %0d values of the packet taken 590 REs into symbol 0, before the drop, expected the two beats that the port holds while the block before decodes",
+                    what, taken));
+    wait_decoded(a_first, 100000.0);
+    wait_tb_count(count + 1, 20000.0, what);
+    wait_ns(2000.0);
+    tb_count(now);
+    expect_tb_status(single, 1, 1, what, tag_dropped);
+    clear_irq();
+    wait_stray(20000.0, what);
+
+    push(pair, tag_next);
+    a_next = announced;
+    u_frontend.send_subframe(pair, .tag(tag_next));
+    wait_decoded(a_next, 100000.0);
+    tb_status_after(pair, now + 1, tag_next);
+  endtask
+
+  // A core reset alone while the HARQ memory is between beats 20 and 320 of packet (0, 1). The
+  // HARQ memory holds its beat, finishes the packet once the port opens, and sends nothing more
+  // of that transport block. The next transport block must decode.
+  localparam int CUT_BEAT = 40;
+  localparam int CORE_RESET_ALONE_CYCLES = 100;
+
+  task automatic core_reset_in_packet(int three, int pair, int tag_cut, int tag_next);
+    int count;
+    int a_cut;
+    int a_next;
+    realtime released;
+    a_cut = announced;
+    push(three, tag_cut);
+    harq_finish_cut = 1;
+    fork
+      u_frontend.send_subframe(three, .abortable(1), .tag(tag_cut));
+      begin
+        while (announced <= a_cut) begin
+          @(posedge fab_clk);
+        end
+        while (!returning(a_cut, 1, CUT_BEAT * BEAT_VALUES) && $realtime < announced_strobe_time[a_cut] + 200000.0) begin
+          @(posedge fab_clk);
+        end
+        check(returning(a_cut, 1, CUT_BEAT * BEAT_VALUES),
+              "stranded_packet: packet (0, 1) never reached the beat of the core reset");
+        note($sformatf("stranded_packet: core reset at value %0d of packet (0, 1)", u_harq.current_position));
+        assert_core();
+        returns_cancelled[a_cut] = 1;
+        while ($realtime < core_asserted + (CORE_RESET_ALONE_CYCLES - 1) * core_period) begin
+          @(posedge core_clk);
+        end
+        release_core();
+        released = $realtime;
+      end
+    join
+    while (u_harq.return_active && $realtime < released + 20000.0) begin
+      @(posedge fab_clk);
+    end
+    note($sformatf("stranded_packet: the cut packet %s", u_harq.return_active ? "was not taken to its end within 20 us of the release"
+                                                                               : "was taken to its end after the release"));
+    wait_core_cycles(SI_DRAIN_CYCLES);
+    wait_cfg_cycles(40);
+    configure();
+    tb_count(count);
+    push(pair, tag_next);
+    a_next = announced;
+    u_frontend.send_subframe(pair, .tag(tag_next));
+    wait_decoded(a_next, 100000.0);
+    tb_status_after(pair, count + 1, tag_next);
+    harq_finish_cut = 0;
+  endtask
+
+  // REPORT PAIR
+  // A subframe whose symbol 0 has 601 REs is received while the transport block before it
+  // decodes, so its report follows that block's report within a few core_clk cycles. TB_STATUS is
+  // read back to back: every count must show its own transport block, and none may be lost. The
+  // reads come every second cfg_clk cycle, and the first count may show for a single cycle, so the
+  // pair is sent four times, with the reads starting one cfg_clk cycle later in every other one.
+  localparam int REPORT_TRIALS = 4;
+
+  logic [31:0] status_reads [$];
+  int status_target = 0;
+
+  task automatic read_tb_status(realtime deadline);
+    logic [31:0] value;
+    value = '0;
+    while (int'(value[31:16]) < status_target && $realtime < deadline) begin
+      reg_read(REG_TB_STATUS, value);
+      status_reads.push_back(value);
+    end
+  endtask
+
+  task automatic run_report_pair();
+    int pair;
+    int single;
+    int seen;
+    pair = load_case("back_to_back");
+    single = load_case("qpsk_single");
+    if (pair < 0 || single < 0) begin
+      return;
+    end
+    configure();
+    seen = 0;
+    for (int trial = 0; trial < REPORT_TRIALS; trial++) begin
+      report_pair(pair, single, 8'h40 + 2 * trial, 8'h41 + 2 * trial, trial % 2, seen);
+    end
+    note($sformatf("report_pair: the first of the two counts was read in %0d of %0d trials", seen, REPORT_TRIALS));
+  endtask
+
+  task automatic report_pair(int pair, int single, int tag_first, int tag_second, int shift, inout int seen);
+    int count;
+    int a_first;
+    int seen_first;
+    int seen_second;
+    int top;
+    realtime deadline;
+    tb_count(count);
+    push(pair, tag_first);
+    push(single, tag_second);
+    a_first = announced;
+    u_frontend.send_subframe(pair, .tag(tag_first));
+    u_frontend.send_subframe(single, .must_abort(1), .symbols(2), .tag(tag_second), .long_symbol(0));
+
+    // Two readers keep a read queued behind the one in flight.
+    wait_cfg_cycles(shift);
+    status_reads.delete();
+    status_target = count + 2;
+    deadline = $realtime + 100000.0;
+    fork
+      read_tb_status(deadline);
+      read_tb_status(deadline);
+    join
+
+    seen_first = 0;
+    seen_second = 0;
+    top = count;
+    foreach (status_reads[i]) begin
+      int now;
+      now = int'(status_reads[i][31:16]);
+      check(now >= top, $sformatf("report_pair: TB_STATUS count went back from %0d to %0d", top, now));
+      top = now > top ? now : top;
+      if (now == count + 1) begin
+        seen_first++;
+        check(int'(status_reads[i][7:0]) == tag_first && !status_reads[i][12],
+              $sformatf("report_pair: TB_STATUS 0x%08h at count %0d, expected the decoded transport block of tag %0d",
+                        status_reads[i], now, tag_first));
+      end else if (now == count + 2) begin
+        seen_second++;
+        check(int'(status_reads[i][7:0]) == tag_second && status_reads[i][12] && int'(status_reads[i][15:13]) == 1,
+              $sformatf("report_pair: TB_STATUS 0x%08h at count %0d, expected tag %0d with error cause 1",
+                        status_reads[i], now, tag_second));
+      end
+    end
+    seen += (seen_first > 0);
+    note($sformatf("report_pair: %0d reads, count %0d read %0d times and count %0d %0d times", status_reads.size(),
+                   count + 1, seen_first, count + 2, seen_second));
+    check(top == count + 2, $sformatf("report_pair: TB_STATUS counts %0d finished transport blocks, expected %0d",
+                                      top, count + 2));
+    wait_decoded(a_first, 20000.0);
+    expect_irq(IRQ_TB_DONE, 1, "report_pair");
+    expect_irq(IRQ_TB_ERROR, 1, "report_pair");
+    clear_irq();
+  endtask
+
+  // DESCRIPTOR WORDS AFTER RESETS
+  // Every register reads its reset value after the first reset, and the descriptor words are
+  // cleared by a configuration reset.
+  localparam int CFG_RESET_CORE_CYCLES = 20;
+
+  task automatic run_descriptor_reset();
+    logic [31:0] masks [7];
+    logic [11:0] registers [8];
+    masks = '{32'h07FF_FFFF, 32'h7FFF_FFFF, 32'h3FFF_FFFF, 32'h0001_FFFF, 32'h0000_7FFF,
+              32'h3FFF_FFFF, 32'h0000_03FF};
+    registers = '{REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_DROP_COUNT, REG_SKIP_COUNT,
+                  REG_TB_STATUS, REG_REFUSE_CAUSE};
+
+    // After the first reset
+    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "descriptor_reset: ID after power-up");
+    foreach (registers[i]) begin
+      reg_expect(registers[i], 32'hFFFF_FFFF, 32'h0, "descriptor_reset: after power-up");
+    end
+    for (int w = 0; w < 8; w++) begin
+      reg_expect(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF, 32'h0, $sformatf("descriptor_reset: DESC%0d after power-up", w));
+    end
+
+    // Configuration reset of 20 core_clk cycles
+    for (int w = 0; w < 7; w++) begin
+      reg_write(REG_DESC0 + 12'(4 * w), 32'h5A5A_5A5A);
+    end
+    for (int w = 0; w < 7; w++) begin
+      reg_expect(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF, masks[w] & 32'h5A5A_5A5A,
+                 $sformatf("descriptor_reset: DESC%0d before the configuration reset", w));
+    end
+    @(posedge cfg_clk_out);
+    #(DRIVE_DELAY);
+    cfg_rst_n = 0;
+    wait_core_cycles(CFG_RESET_CORE_CYCLES);
+    #(DRIVE_DELAY);
+    cfg_rst_n = 1;
+    wait_cfg_cycles(16);
+    for (int w = 0; w < 7; w++) begin
+      reg_expect(REG_DESC0 + 12'(4 * w), 32'hFFFF_FFFF, 32'h0,
+                 $sformatf("descriptor_reset: DESC%0d after a configuration reset", w));
+    end
+  endtask
+
+  // DROP_COUNT ACROSS A FRONT-END RESET
+  // REs without a strobe are dropped and counted. A front-end reset with no RE must leave the count
+  // as it is, with the count at 13 and at 27, off a multiple of 16.
+  localparam int FE_PULSE_CYCLES = 6;
+  localparam int FE_SETTLE_CYCLES = 600;
+
+  task automatic run_drop_count_reset();
+    int quick;
+    logic [31:0] drops;
+    quick = load_case("small");
+    if (quick < 0) begin
+      return;
+    end
+    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'h0, "drop_count_reset: DROP_COUNT before any RE");
+    u_frontend.send_unframed(quick, 13);
+    wait_cfg_cycles(64);
+    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'd13, "drop_count_reset: DROP_COUNT after 13 REs without a strobe");
+    expect_irq(IRQ_DROPPED, 1, "drop_count_reset: REs without a strobe");
+    pulse_fe(FE_PULSE_CYCLES);
+    wait_fe_cycles(FE_SETTLE_CYCLES);
+    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'd13, "drop_count_reset: DROP_COUNT of 13 after a front-end reset with no RE");
+    // The second count is judged against what the register shows before the pulse, so that it
+    // stands alone.
+    reg_read(REG_DROP_COUNT, drops);
+    u_frontend.send_unframed(quick, 27 - int'(drops[15:0]));
+    wait_cfg_cycles(64);
+    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'd27, "drop_count_reset: DROP_COUNT after 27 REs in all");
+    pulse_fe(FE_PULSE_CYCLES);
+    wait_fe_cycles(FE_SETTLE_CYCLES);
+    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'd27, "drop_count_reset: DROP_COUNT of 27 after a front-end reset with no RE");
+  endtask
+
+  // UNDECODED SUBFRAMES THAT END WITH AN ERROR
+  // A decode = 0 subframe (the RV 0 of two_cb) that ends with an error must be reported like any
+  // other: once with a symbol 3 of 601 REs, and once dropped with overrun because fab_so is held
+  // low through the whole subframe.
+  task automatic run_undecoded_errors();
+    int first;
+    int count;
+    string what;
+    first = load_case("two_cb");
+    if (first < 0) begin
+      return;
+    end
+    check(info(first, INFO_DECODE) == 0, "two_cb: its first subframe is decoded");
+    configure();
+
+    // Malformed
+    what = "undecoded_errors: decode = 0 subframe with 601 REs in symbol 3";
+    tb_count(count);
+    push(first, 8'hA8);
+    u_frontend.send_subframe(first, .must_abort(1), .symbols(5), .tag(8'hA8), .long_symbol(3));
+    wait_tb_count(count + 1, 20000.0, what);
+    expect_tb_status(first, 1, 1, what, 8'hA8);
+    expect_irq(IRQ_TB_ERROR, 1, what);
+    expect_irq(IRQ_OVERRUN, 0, what);
+    clear_irq();
+
+    // Overrun
+    what = "undecoded_errors: decode = 0 subframe with fab_so held low";
+    push(first, 8'hA9);
+    so_ready_percent = 0;
+    u_frontend.send_subframe(first, .must_abort(1), .tag(8'hA9));
+    so_ready_percent = 100;
+    wait_tb_count(count + 2, 20000.0, what);
+    expect_tb_status(first, 1, 3, what, 8'hA9);
+    expect_irq(IRQ_OVERRUN, 1, what);
+    clear_irq();
+    wait_ns(20000.0);
+    reg_expect(REG_STATUS, 32'h37, 32'h0, {what, ": STATUS afterwards"});
+  endtask
+
   // END OF RUN
   // Every announced subframe that no reset touched must have sent all its soft values, and
   // the HARQ memory must have returned everything that was asked for.
@@ -2282,11 +2822,23 @@
     $finish;
   endfunction
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
-    initial_reset();
-    case (test_name)
+  // A run may name several tests, separated by dots, which follow one another
+  // with every reset asserted again between them.
+  string test_list [$];
+
+  function automatic void split_tests(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ".") begin
+        test_list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload(1);
       "workload_fast": run_workload(0);
       "two_cb": run_two_cb();
@@ -2299,16 +2851,38 @@
       "stray_packet": run_stray_packet();
       "clears": run_clears();
       "two_entries": run_two_entries();
-      default: fail($sformatf("unknown test %s", test_name));
+      "cut_subframe": run_cut_subframe();
+      "reset_in_flight": run_reset_in_flight();
+      "stranded_packet": run_stranded_packet();
+      "report_pair": run_report_pair();
+      "descriptor_reset": run_descriptor_reset();
+      "drop_count_reset": run_drop_count_reset();
+      "undecoded_errors": run_undecoded_errors();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    split_tests(test_name);
+    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
+    initial_reset();
+    foreach (test_list[i]) begin
+      if (i > 0) begin
+        judging = 0;
+        initial_reset();
+      end
+      run_test(test_list[i]);
+    end
     final_checks();
     finish_run();
   end
 
   // WATCHDOG
   initial begin
-    #(1500000.0);
-    fail("watchdog: the run did not end within 1.5 ms of simulated time");
+    wait (test_list.size() > 0);
+    #(1500000.0 * test_list.size());
+    fail($sformatf("watchdog: the run did not end within %0.1f ms of simulated time", 1.5 * test_list.size()));
     finish_run();
   end
 
--- a/tb/psrx_tb_frontend.sv
+++ b/tb/psrx_tb_frontend.sv
@@ -184,4 +184,23 @@
     current_symbol = -1;
   endtask
 
+  // Sends REs of a subframe with neither strobe, which the block drops and counts until the next
+  // subframe strobe.
+  task automatic send_unframed(input int subframe, input int count);
+    int base;
+    base = subframe * RES_PER_SUBFRAME;
+    next_cycle();
+    sending = 1;
+    for (int n = 0; n < count; n++) begin
+      fe_re_valid = 1;
+      fe_re_data = re_words[base + n];
+      fe_re_symbol = 0;
+      fe_re_subframe = 0;
+      res_driven++;
+      next_cycle();
+    end
+    drive_idle();
+    sending = 0;
+  endtask
+
 endmodule
--- a/tb/psrx_tb_harq.sv
+++ b/tb/psrx_tb_harq.sv
@@ -664,7 +664,8 @@
         stray_active = 0;
         si_tlast = 0;
       end
-    end else if (fab_in_reset || (return_active && returns_cancelled[current.announcement])) begin
+    end else if (fab_in_reset || (return_active && returns_cancelled[current.announcement]
+                                  && !(harq_finish_cut && (si_tvalid || current_beat > 0)))) begin
       drop_return();
     end else if (si_fire) begin
       current_position += keep_count(si_tkeep);
--- a/tb/psrx_tb_pkg.sv
+++ b/tb/psrx_tb_pkg.sv
@@ -291,6 +291,7 @@
   bit harq_late_first = 0;          // hold packet (0, 0) until the last data symbol has been sent
   realtime harq_ready_delay_ns = 0.0;  // values of a code block's first packet this long after the block is ready
   int fe_idle_percent = 0;
+  bit harq_finish_cut = 0;          // a packet begun for a transport block that a reset ended goes on to its end
 
   // Rising core_clk edges since time 0. Intervals are counted in edges, because the half period is
   // rounded to the time precision and a period of 1.111 ns runs as 1.112 ns.
