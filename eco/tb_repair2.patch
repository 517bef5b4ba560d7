--- a/design.json
+++ b/design.json
@@ -127,8 +127,8 @@
       "+test=two_cb.report_pair",
       "+test=back_to_back",
       "+test=resets",
-      "+test=over_limit",
-      "+test=descriptor_reset.reset_order.drop_count_reset",
+      "+test=over_limit.held_symbols",
+      "+test=descriptor_reset.reset_order.drop_count_reset.stale_drops",
       "+test=qpp_sizes",
       "+test=input_errors.cut_subframe.undecoded_errors",
       "+test=stray_packet.stranded_packet",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,9 @@ models around it:
 
 - ``psrx_tb_frontend`` sends the REs of a case, 600 a symbol with the symbol
   and subframe strobes, and a symbol strobe every 1,100 fe_clk cycles. Idle
-  cycles between REs can be added at random.
+  cycles between REs can be added at random. A run can announce a subframe
+  with a combine bit other than its case's, when it pushes the descriptor
+  that way.
 - ``psrx_tb_axi`` is the AXI4-Lite master on cfg_clk_out. Writes can raise
   the address and data channels in either order, and reads and writes have
   queues of their own.
@@ -43,8 +45,12 @@ between them, since the sign-off command takes twelve runs at most. The
 design description lists twelve runs, and the tests of the repair run
 behind earlier ones: descriptor_reset before reset_order and drop_count_reset
 after it, cut_subframe and undecoded_errors after input_errors,
-stranded_packet after stray_packet, report_pair after two_cb and
-reset_in_flight after clears.
+stranded_packet after stray_packet, report_pair after two_cb,
+reset_in_flight after clears, held_symbols after over_limit and stale_drops
+after drop_count_reset. The last two went behind the two shortest runs, so
+that neither run becomes longer than
+input_errors.cut_subframe.undecoded_errors, the longest (see Held symbols
+and stale drops).
 
 .. list-table::
    :header-rows: 1
@@ -207,6 +213,22 @@ reset_in_flight after clears.
        symbol 3 must be reported with its tag and cause 1 (IRQ_STATUS bit 3).
        Sent again with fab_so held low through the whole subframe, it must be
        dropped with overrun and reported with cause 3 (IRQ_STATUS bit 2).
+   * - held_symbols
+     - back_to_back, qpsk_single
+     - fab_so_tready goes low once the first packet of data symbol 6 of X
+       has ended, so that X's last data symbols wait in the demapper and the
+       IDFT, and X is ended by the next strobe through a symbol 13 of 599
+       REs. Y1 to Y3, whose symbol 0 has 601 REs, and Z follow, and fab_so
+       opens at Z's strobe. X and Y1 to Y3 must be reported with cause 1 and
+       Z without an error, in that order, and Z must decode from its own
+       values after its own last data symbol. The same with fab_so held from
+       data symbol 7. See below.
+   * - stale_drops
+     - three_cb, qpsk_single, back_to_back
+     - Two combined receptions, B1 and B2, are dropped by a symbol 1 of 601
+       REs while A decodes, and the HARQ memory begins packet (0, 0) of each
+       before either drop is reported. Both packets must be taken to their
+       end, and C, which follows, must decode. See below.
 
 The resets run goes through these steps, each one's subframe being the next
 one's target:
@@ -279,6 +301,146 @@ has answered or been reset. Under it step 3 fails. cfg_clk_out stops after
 response comes out after the restart. Before step 3 was added, reset_order
 passed under this fault.
 
+Held symbols and stale drops
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The held_symbols and stale_drops tests send two sequences that the repair
+fixes. Where no case has the descriptor of the sequence, the nearest case
+stands in. Every case keeps its own SNR (10 to 17 dB) in place of the 30 dB
+of the sequences.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Test and subframe
+     - Descriptor of the sequence
+     - Stand-in
+   * - held_symbols, X
+     - K 2048, C 2, 25 PRBs, 16QAM, decode 1
+     - RV 3 subframe of back_to_back (K 3136), pushed as a first
+       transmission (combine 0), so that its values are not those of Z
+   * - held_symbols, Y1 to Y3
+     - K 1024, C 1, 10 PRBs, QPSK
+     - qpsk_single (K 1408)
+   * - held_symbols, Z
+     - K 2048, C 2, 25 PRBs, 16QAM
+     - RV 0 subframe of back_to_back (K 3136)
+   * - stale_drops, A
+     - K 6144, C 3, 50 PRBs, 16QAM
+     - three_cb (K 4160, 48 PRBs)
+   * - stale_drops, B1 and B2
+     - K 3072, C 1, 25 PRBs, 16QAM, combine 1, RV 2, rv_first 0
+     - qpsk_single, pushed with combine 1, RV 2 and rv_first 0
+   * - stale_drops, C
+     - K 2048, C 2, 25 PRBs, 16QAM
+     - RV 0 subframe of back_to_back (K 3136)
+
+held_symbols runs the following steps twice, with fab_so held from data
+symbol 6 (tags 0x66 to 0x6A) and then from data symbol 7 (tags 0x61 to
+0x65):
+
+1. X, Y1, Y2 and Y3 are queued, and Z once X has taken its descriptor.
+2. X is sent with symbols 0 to 12 in full. fab_so_tready goes low once the
+   first fab_so packet of the data symbol has ended.
+3. X's symbol 13 has 599 REs. X's decoding has not begun, because its last
+   data symbol waits behind fab_so, so Y1's strobe ends X with cause 1.
+4. Y1 to Y3 follow, each strobe 1,100 fe_clk cycles after the one before,
+   and each ends at the 601st RE of its symbol 0.
+5. Z's strobe comes 1,100 fe_clk cycles after Y3's, and Z is sent in full.
+   fab_so_tready goes high again at Z's strobe.
+
+TB_STATUS is read every 100 ns, and each count read must show its own
+report: X and Y1 to Y3 with cause 1, then Z without an error. The count
+must rise by five. Z must decode with every byte and its CRC flags, its
+first fab_db beat must come after the last RE of its last data symbol, and
+in every packet that the HARQ memory stored for Z at least 90% of the values
+must have the sign of Z's code bits. The worst of Z's packets has 98.8%,
+and X's values, of another redundancy version, would give about half.
+
+Once fab_so opens, the block may send the rest of X's held packets under
+X's tag or drop them. The soft-bit monitor takes whole packets of X, or
+none, as X's and never as Z's. X's values are judged only if every packet
+of X arrives.
+
+stale_drops has these steps:
+
+1. A, B1 and B2 are queued, and A is sent in full.
+2. B1's strobe comes 2,200 fe_clk cycles after A's symbol 13 strobe, and
+   B2's 1,100 fe_clk cycles after B1's symbol 1 strobe. Symbol 1 of each
+   has 601 REs, so both end with cause 1, and their reports wait behind that
+   of A, which is decoding.
+3. The HARQ memory returns A's packets (0, 1) and (0, 2) as the block takes
+   them. 2,000 core_clk cycles after B2's 601st RE, and after (0, 2) has
+   ended, it begins B1's packet (0, 0) of 2,160 random values, and B2's
+   once B1's has ended. TB_STATUS must count no finished transport block
+   when either begins, and each packet must be taken to its end within
+   20 us.
+4. After the three reports, the last of which must be B2's with cause 1, C
+   is queued and sent, and must decode with its CRC flags and TB_STATUS.
+
+The run checks step 3 itself, because three_cb decodes faster than the
+sequence's A. qpsk_single stands in for B1 and B2 because it has one code
+block, as they do, and a short packet (0, 0). B1's packet begins 14.7 us before A's last code block
+leaves fab_db on the 900 MHz part and 6.4 us before on the 1 GHz grade, and a
+packet (0, 0) that the block discards passed the port in 0.5 us in a scratch
+run with one drop.
+
+Before the repair both runs fail on both parts:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - First failing lines
+   * - over_limit.held_symbols
+     - With fab_so held from data symbol 7, X's three held packets leave
+       under X's tag, and then ``tag 101 code block 0 byte 0 is 0x00,
+       expected 0x34`` and ``code block 0 of tag 101 left fab_db 17.87 us
+       after its strobe, before its own last data symbol had been sent``
+       (16.07 us on the grade). Z then sends no soft values and is never
+       reported.
+   * - descriptor_reset.reset_order.drop_count_reset.stale_drops
+     - ``packet (0, 0) of the dropped tag 114, begun before the drop was
+       reported, not taken to its end within 20.0 us, 2128 of 2160 values
+       left``. C takes the rest of B1's packet in place of its (0, 1) and
+       ends with cause 2 (TB_STATUS 0x00045074).
+
+The pass held from data symbol 6 passes before the repair. It runs first,
+because on that RTL the pass held from data symbol 7 leaves the block
+without fab_so output.
+
+The two runs were timed one at a time before the repair, while other jobs
+loaded the machine:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Simulated, 900 MHz part and grade
+     - Wall time, part and grade
+   * - over_limit alone
+     - 26 us
+     - 0.6 s, 0.6 s
+   * - over_limit.held_symbols
+     - 826 us, 822 us
+     - 3.5 s, 3.6 s
+   * - descriptor_reset.reset_order.drop_count_reset alone
+     - 13 us
+     - 0.4 s, 0.5 s
+   * - descriptor_reset.reset_order.drop_count_reset.stale_drops
+     - 427 us, 427 us
+     - 2.3 s, 2.1 s
+   * - input_errors.cut_subframe.undecoded_errors, the longest
+     - 1,589 us, 1,587 us
+     - 5.7 s, 5.8 s
+
+Both failing runs wait out their time limits. With the repair both runs
+pass on both parts, over_limit.held_symbols in 628 us simulated on the
+900 MHz part and 621 us on the grade, and
+descriptor_reset.reset_order.drop_count_reset.stale_drops in 347 us and
+334 us. The interface specification (Front-end port) says which of X's
+held values leave fab_so; the bench holds them only to the rules above.
+
 Soft values
 -----------
 
@@ -790,6 +952,19 @@ that no port shows. One survivor is new:
   Given a shadow that keeps its value at a handover, the proof ends in a
   counterexample (``make mutant_proofs_selftest``).
 
+Mutants of the second repair
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+With the second repair the draw changes again, and on both parts it is the
+draw of the first table above (Mutant check), mutant for mutant. The
+sign-off mutant check on each part's copy, with the twelve runs of the
+design description, catches 28 of 30 mutants over all modules (one more is
+proved equivalent) and 16 of 20 in control logic, in development runs of
+each part's copy before its release run. The survivors are 4, 23 and 107,
+which the back-end unit bench catches, and 94, 105 and 108, which no port
+shows, as given above. Survivor 11 of the draw before is not drawn, so its
+proof serves release 1.7 alone.
+
 Not covered
 -----------
 
@@ -844,6 +1019,12 @@ Not covered
 - The stray packets of input_errors and stray_packet go out as soon as they
   are queued, which can be before the subframe strobe, earlier than the
   interface allows for packet (0, 0).
+- Values of an ended subframe that reach the next subframe's code block 0
+  through the LLR memories, and not through fab_so, show in held_symbols
+  only through the decoded bytes, so a few that the decoder corrects go
+  unseen.
+- Two reports closer than a TB_STATUS read show in held_symbols as one step
+  of the count, so their order is then not checked.
 
 Unit benches
 ------------
--- a/tb/psrx_tb.sv
+++ b/tb/psrx_tb.sv
@@ -2672,6 +2672,345 @@ module psrx_tb;
     clear_irq();
   endtask
 
+  // HELD SYMBOLS
+  // fab_so is held low from the end of the first packet of a data symbol of subframe X, so X's
+  // last data symbols stay in the demapper and the IDFT. X's symbol 13 has 599 REs, so the strobe
+  // of Y1 ends X before its decoding has begun. Y1 to Y3 each end at the 601st RE of symbol 0. Z
+  // follows in full, fab_so opens at its strobe, and Z must be decoded from its own values after
+  // its own last data symbol. The block may send the rest of X's held packets under X's tag, or
+  // drop them.
+  localparam int HELD_SUBFRAMES = 5;           // X, Y1 to Y3, Z
+  localparam realtime REPORT_POLL_NS = 100.0;
+  localparam real STORED_RIGHT_LIMIT = 90.0;   // percent of a packet's values
+
+  logic [31:0] report_reads [$];
+
+  task automatic run_held_symbols();
+    int pair;
+    int single;
+    pair = load_case("back_to_back");
+    single = load_case("qpsk_single");
+    if (pair < 0 || single < 0) begin
+      return;
+    end
+    check(code_blocks_of(pair) == 2 && code_blocks_of(pair + 1) == 2, "back_to_back does not have two code blocks");
+    configure();
+    held_symbols(pair, single, 6, 8'h66);
+    held_symbols(pair, single, 7, 8'h61);
+  endtask
+
+  // X is the RV 3 subframe of back_to_back pushed as a first transmission, so that its values
+  // differ from those of Z, the RV 0 subframe, on the same allocation.
+  task automatic held_symbols(int pair, int single, int held_symbol, int tag);
+    int count;
+    int a_held;
+    int a_next;
+    realtime deadline;
+    string what;
+    what = $sformatf("held_symbols: fab_so held after the first packet of data symbol %0d of tag %0d", held_symbol, tag);
+    tb_count(count);
+    report_reads.delete();
+
+    // X, Y1 to Y3 queued, Z once X has taken its descriptor
+    push_with_tag(pair + 1, tag, 0);
+    for (int i = 1; i < 4; i++) begin
+      push(single, tag + i);
+    end
+    a_held = announced;
+    a_next = announced + 4;
+    deadline = $realtime + 31.0 * SYMBOL_GAP * FE_PERIOD + 100000.0;
+    fork
+      begin
+        u_frontend.send_subframe(pair + 1, .must_abort(1), .tag(tag), .short_symbol(13), .combine(0));
+        for (int i = 1; i < 4; i++) begin
+          u_frontend.send_subframe(single, .must_abort(1), .symbols(1), .tag(tag + i), .long_symbol(0));
+        end
+        u_frontend.send_subframe(pair, .tag(tag + 4));
+      end
+      begin
+        wait (announced > a_held);
+        returns_cancelled[a_held] = 1;
+        push(pair, tag + 4);
+      end
+      begin
+        hold_fab_so(tag, held_symbol, 14.0 * SYMBOL_GAP * FE_PERIOD, what);
+        while (announced <= a_next) begin
+          @(posedge fe_clk);
+        end
+        so_ready_percent = 100;
+      end
+      watch_reports(count, count + HELD_SUBFRAMES, deadline);
+
+      // Z's first decoded beat
+      begin
+        while (!db_first_time.exists(tag + 4) && $realtime < deadline) begin
+          @(posedge fab_clk);
+        end
+        if (db_first_time.exists(tag + 4)) begin
+          check(announced > a_next && announced_last_data_sent[a_next]
+                && db_first_time[tag + 4] > announced_last_data_time[a_next],
+                $sformatf("%s: code block 0 of tag %0d left fab_db %0.2f us after its strobe, before its own last data symbol had been sent; it must be decoded from its own values after that symbol",
+                          what, tag + 4, (db_first_time[tag + 4] - announced_strobe_time[a_next]) / 1000.0));
+        end
+      end
+    join
+    judge_reports(count, tag, what);
+
+    // Z from its own values
+    wait_decoded(a_next, 100000.0);
+    check_stored_values(a_next, what);
+    tb_status_after(pair, count + HELD_SUBFRAMES, tag + 4);
+  endtask
+
+  // fab_so_tready goes low from the end of the first packet of the given data symbol of a tag.
+  task automatic hold_fab_so(int tag, int symbol, realtime limit, string what);
+    realtime deadline;
+    deadline = $realtime + limit;
+    while (!(so_last_tag == tag && so_last_symbol == symbol) && $realtime < deadline) begin
+      @(negedge fab_clk);
+      #(DRIVE_DELAY / 10.0);
+    end
+    check(so_last_tag == tag && so_last_symbol == symbol,
+          $sformatf("%s: no fab_so packet of data symbol %0d left, so fab_so was never held", what, symbol));
+    so_ready_percent = 0;
+    note($sformatf("%s: fab_so_tready held low, in symbol %0d at the front end", what, u_frontend.current_symbol));
+  endtask
+
+  // Reads TB_STATUS until the count reaches last and keeps each new count. IRQ_STATUS is cleared
+  // once every report before the last has been counted.
+  task automatic watch_reports(int first, int last, realtime deadline);
+    logic [31:0] value;
+    int seen;
+    seen = first;
+    while (seen < last && $realtime < deadline) begin
+      reg_read(REG_TB_STATUS, value);
+      if (int'(value[31:16]) != seen) begin
+        seen = int'(value[31:16]);
+        report_reads.push_back(value);
+        if (seen == last - 1) begin
+          clear_irq();
+        end
+      end
+      wait_ns(REPORT_POLL_NS);
+    end
+  endtask
+
+  // Counts first + 1 to first + 4 must report X and Y1 to Y3 with cause 1, and first + 5 Z without
+  // an error. Two reports closer than a read can show as one step of two.
+  task automatic judge_reports(int first, int tag, string what);
+    int index;
+    bit error;
+    int top;
+    top = first;
+    foreach (report_reads[i]) begin
+      index = int'(report_reads[i][31:16]) - first - 1;
+      top = int'(report_reads[i][31:16]);
+      if (index < 0 || index >= HELD_SUBFRAMES) begin
+        fail($sformatf("%s: TB_STATUS 0x%08h counts %0d finished transport blocks, expected %0d to %0d", what,
+                       report_reads[i], top, first + 1, first + HELD_SUBFRAMES));
+        continue;
+      end
+      error = index < HELD_SUBFRAMES - 1;
+      check(int'(report_reads[i][7:0]) == tag + index && report_reads[i][12] == error
+            && (!error || int'(report_reads[i][15:13]) == 1),
+            $sformatf("%s: TB_STATUS 0x%08h at count %0d, expected tag %0d %s", what, report_reads[i], top,
+                      tag + index, error ? "with error cause 1" : "without an error"));
+    end
+    note($sformatf("%s: %0d of %0d reports read one by one", what, report_reads.size(), HELD_SUBFRAMES));
+    check(top == first + HELD_SUBFRAMES,
+          $sformatf("%s: TB_STATUS counts %0d finished transport blocks, expected %0d (X, Y1 to Y3 and Z)", what,
+                    top - first, HELD_SUBFRAMES));
+  endtask
+
+  // Every fab_so packet that the HARQ memory stored for a subframe must hold that subframe's
+  // values: most of them must have the sign of its code bits.
+  task automatic check_stored_values(int a, string what);
+    int sub;
+    int key;
+    int stored;
+    int position;
+    int values;
+    int right;
+    real share;
+    real worst;
+    logic signed [7:0] value;
+    bit code_bit;
+    sub = announced_subframe[a];
+    worst = 100.0;
+    for (int c = 0; c < code_blocks_of(sub); c++) begin
+      key = harq_key(announced_tag[a], int'(announced_combine[a]), c);
+      stored = harq_length.exists(key) ? harq_length[key] : 0;
+      check(stored == info(sub, INFO_VALUES + c),
+            $sformatf("%s: the HARQ memory stored %0d values of tag %0d code block %0d, expected %0d", what, stored,
+                      announced_tag[a], c, info(sub, INFO_VALUES + c)));
+      if (stored != info(sub, INFO_VALUES + c)) begin
+        continue;
+      end
+      stored = 0;
+      position = 0;
+      for (int i = 0; i < 27; i++) begin
+        if (i % 3 >= code_blocks_of(sub)) begin
+          continue;
+        end
+        values = packet_values(sub, i / 3, i % 3);
+        if (i % 3 == c && values > 0) begin
+          right = 0;
+          for (int j = 0; j < values; j++) begin
+            value = u_harq.stored_value(key, stored + j);
+            code_bit = soft_words[sub * MAX_SOFT_VALUES + position + j][8];
+            right += int'(code_bit ? value < 0 : value > 0);
+          end
+          share = 100.0 * right / values;
+          worst = share < worst ? share : worst;
+          check(share >= STORED_RIGHT_LIMIT,
+                $sformatf("%s: %0.1f%% of the values stored for tag %0d data symbol %0d code block %0d have the sign of its code bit, expected at least %0.0f%%; they are not its own",
+                          what, share, announced_tag[a], i / 3, c, STORED_RIGHT_LIMIT));
+          stored += values;
+        end
+        position += values;
+      end
+    end
+    note($sformatf("%s: worst stored packet of tag %0d has %0.2f%% of its values with the sign of the code bit", what,
+                   announced_tag[a], worst));
+  endtask
+
+  // STALE DROPS
+  // Two combined subframes are dropped while the transport block before them decodes, so their
+  // reports wait behind its report. Once its last packet has been returned, the HARQ memory begins
+  // packet (0, 0) of each dropped subframe, which the interface allows until the drop is reported.
+  // Both must be taken to their end and discarded, and the next subframe, which is not combined,
+  // must decode.
+  localparam int DROP_STROBE_GAP = 2200;
+  localparam int STALE_DELAY_CYCLES = 2000;
+  localparam realtime STALE_PACKET_NS = 20000.0;
+
+  task automatic run_stale_drops();
+    int three;
+    int single;
+    int pair;
+    three = load_case("three_cb");
+    single = load_case("qpsk_single");
+    pair = load_case("back_to_back");
+    if (three < 0 || single < 0 || pair < 0) begin
+      return;
+    end
+    check(code_blocks_of(three) == 3 && code_blocks_of(single) == 1, "three_cb or qpsk_single has another code block count");
+    configure();
+    stale_drops(three, single, pair, 8'h71);
+  endtask
+
+  // Queues a descriptor as a combined reception with the given redundancy versions.
+  task automatic push_combined(int subframe, int tag, int rv, int rv_first);
+    logic [31:0] word;
+    word = desc_words[subframe * 8];
+    word[7:0] = 8'(tag);
+    word[22:21] = 2'(rv);
+    word[24:23] = 2'(rv_first);
+    word[25] = 1'b1;
+    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REFUSED);
+    reg_write(REG_DESC0, word);
+    for (int w = 1; w < 8; w++) begin
+      reg_write(REG_DESC0 + 12'(4 * w), desc_words[subframe * 8 + w]);
+    end
+    reg_write(REG_DESC_PUSH, 32'h1);
+    wait_cfg_cycles(16);
+    expect_irq(IRQ_REFUSED, 0, $sformatf("combined descriptor of tag %0d", tag));
+  endtask
+
+  // A is three_cb. B1 and B2 are qpsk_single pushed as combined receptions in RV 2 of a first
+  // transmission in RV 0, and their symbol 1 has 601 REs. C is the RV 0 subframe of back_to_back.
+  task automatic stale_drops(int three, int single, int pair, int tag);
+    int count;
+    int now;
+    int returned;
+    int values;
+    int driven;
+    int begun;
+    int a_decoding;
+    int a_second_drop;
+    int a_next;
+    realtime deadline;
+    realtime ended [2];
+    string what;
+    what = "stale_drops";
+    values = info(single, INFO_VALUES);
+    begun = 0;
+    tb_count(count);
+    push(three, tag);
+    push_combined(single, tag + 1, 2, 0);
+    push_combined(single, tag + 2, 2, 0);
+    a_decoding = announced;
+    a_second_drop = announced + 2;
+    returned = u_harq.returns_sent;
+
+    // A, then B1 and B2 dropped in symbol 1
+    u_frontend.send_subframe(three, .tag(tag));
+    wait_strobe_gap(DROP_STROBE_GAP);
+    fork
+      for (int i = 0; i < 2; i++) begin
+        u_frontend.send_subframe(single, .must_abort(1), .symbols(2), .tag(tag + 1 + i), .long_symbol(1),
+                                 .stray_first(1));
+      end
+
+      // Packets (0, 0) of B1 and B2
+      begin
+        // B2 sends 1,201 REs, and the last of them ends it.
+        wait (announced > a_second_drop);
+        driven = u_frontend.res_driven;
+        while (u_frontend.res_driven < driven + 2 * RES_PER_SYMBOL) begin
+          @(posedge fe_clk);
+        end
+        wait_core_cycles(STALE_DELAY_CYCLES);
+        while ((u_harq.returns_sent < returned + 2 || u_harq.return_active)
+               && $realtime < announced_strobe_time[a_decoding] + 200000.0) begin
+          @(posedge fab_clk);
+        end
+        check(u_harq.returns_sent >= returned + 2,
+              $sformatf("%s: packets (0, 1) and (0, 2) of tag %0d were not returned", what, tag));
+        for (int i = 0; i < 2; i++) begin
+          tb_count(now);
+          check(now == count,
+                $sformatf("%s: %0d transport blocks reported before packet (0, 0) of the dropped tag %0d began, expected none while tag %0d decodes",
+                          what, now - count, tag + 1 + i, tag));
+          note($sformatf("%s: packet (0, 0) of the dropped tag %0d begins", what, tag + 1 + i));
+          u_harq.send_stray(8'(tag + 1 + i), 0, 2'd0, values);
+          deadline = $realtime + STALE_PACKET_NS;
+          while ((u_harq.stray_left > 0 || u_harq.stray_active) && $realtime < deadline) begin
+            @(posedge fab_clk);
+          end
+          if (u_harq.stray_left > 0 || u_harq.stray_active) begin
+            fail($sformatf("%s: packet (0, 0) of the dropped tag %0d, begun before the drop was reported, not taken to its end within %0.1f us, %0d of %0d values left",
+                           what, tag + 1 + i, STALE_PACKET_NS / 1000.0, u_harq.stray_left, values));
+            break;
+          end
+          ended[i] = $realtime;
+          begun++;
+        end
+        wait_core_cycles(SI_DRAIN_CYCLES);
+      end
+    join
+    check(begun == 2, $sformatf("%s: packet (0, 0) of the dropped tag %0d never began, because the one before it was not taken",
+                                what, tag + 2));
+
+    // Reports of A, B1 and B2
+    wait_decoded(a_decoding, 100000.0);
+    if (begun == 2 && decoded_done[a_decoding]) begin
+      note($sformatf("%s: both packets (0, 0) taken, the last %0.2f us before the last code block of tag %0d left fab_db",
+                     what, (decoded_last_time[a_decoding] - ended[1]) / 1000.0, tag));
+    end
+    wait_tb_count(count + 3, 20000.0, what);
+    expect_tb_status(single, 1, 1, {what, ": last of the three reports"}, tag + 2);
+    expect_irq(IRQ_TB_ERROR, 1, what);
+    clear_irq();
+
+    // C
+    push(pair, tag + 3);
+    a_next = announced;
+    u_frontend.send_subframe(pair, .tag(tag + 3));
+    wait_decoded(a_next, 100000.0);
+    tb_status_after(pair, count + 4, tag + 3);
+  endtask
+
   // DESCRIPTOR WORDS AFTER RESETS
   // Every register reads its reset value after the first reset, and the descriptor words are
   // cleared by a configuration reset.
@@ -2858,6 +3197,8 @@ module psrx_tb;
       "descriptor_reset": run_descriptor_reset();
       "drop_count_reset": run_drop_count_reset();
       "undecoded_errors": run_undecoded_errors();
+      "held_symbols": run_held_symbols();
+      "stale_drops": run_stale_drops();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/psrx_tb_frontend.sv
+++ b/tb/psrx_tb_frontend.sv
@@ -52,7 +52,8 @@ module psrx_tb_frontend
     fe_re_subframe = 0;
   endfunction
 
-  function automatic int announce(int subframe, bit abortable, bit must_abort, int tag, bit stray_first);
+  function automatic int announce(int subframe, bit abortable, bit must_abort, int tag, bit stray_first,
+                                  int combine);
     int a;
     a = announced;
     if (a >= MAX_ANNOUNCED) begin
@@ -64,7 +65,7 @@ module psrx_tb_frontend
     announced_abortable[a] = abortable || must_abort;
     announced_must_abort[a] = must_abort;
     announced_dropped[a] = 0;
-    announced_combine[a] = stray_first || info(subframe, INFO_COMBINE) != 0;
+    announced_combine[a] = stray_first || ((combine >= 0) ? combine != 0 : info(subframe, INFO_COMBINE) != 0);
     announced_stray_first[a] = stray_first;
     announced_strobe_time[a] = $realtime;
     announced_last_data_sent[a] = 0;
@@ -81,12 +82,13 @@ module psrx_tb_frontend
 
   // Sends symbols first_symbol to symbols - 1 of a subframe; only symbol 0 carries the subframe
   // strobe, so a later first_symbol goes on with the last announced subframe. With aligned set the
-  // caller stands just after a rising edge, and the strobe is sampled by the next one.
+  // caller stands just after a rising edge, and the strobe is sampled by the next one. A combine of 0
+  // or 1 stands for a descriptor pushed with that combine bit in place of the case's.
   task automatic send_subframe(input int subframe, input bit abortable = 0, input bit must_abort = 0,
                                input bit aligned = 0, input int symbols = 14,
                                input bit taken = 1, input int tag = -1, input int first_symbol = 0,
                                input int long_symbol = -1, input int short_symbol = -1,
-                               input bit stray_first = 0);
+                               input bit stray_first = 0, input int combine = -1);
     int base;
     int a;
     int used;
@@ -131,7 +133,7 @@ module psrx_tb_frontend
         end
         fe_re_subframe = (n == 0 && s == 0);
         if (n == 0 && s == 0 && taken) begin
-          a = announce(subframe, abortable, must_abort, tag, stray_first);
+          a = announce(subframe, abortable, must_abort, tag, stray_first, combine);
         end
         res_driven++;
         @(posedge fe_clk);
--- a/tb/psrx_tb_harq.sv
+++ b/tb/psrx_tb_harq.sv
@@ -423,6 +423,10 @@ module psrx_tb_harq
     end
   endfunction
 
+  function automatic logic [7:0] stored_value(int key, int index);
+    return harq_values[key * POSITION_STRIDE + index];
+  endfunction
+
   function automatic bit return_available(return_t item);
     int a;
     int sub;
