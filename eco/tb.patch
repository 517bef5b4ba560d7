--- a/tb/psrx_tb.sv
+++ b/tb/psrx_tb.sv
@@ -605,8 +605,31 @@
   endtask
 
   // RUNS
+  // Full beats of the packets that go to staging pass the soft-bit input port at one per 16
+  // core_clk cycles, and the bound leaves half a cycle a beat. Code block 0 is scattered into A
+  // and B at one read-modify-write every two cycles, so its packets may take 32 cycles a beat.
+  localparam real SI_BEAT_LIMIT = 16.5;
+  localparam real SI_FIRST_BEAT_LIMIT = 32.0;
+
+  task automatic check_beat_rate(bit staging, string what);
+    real limit;
+    string figure;
+    limit = staging ? SI_BEAT_LIMIT : SI_FIRST_BEAT_LIMIT;
+    figure = "si_cycles_per_beat_code_block_0";
+    if (staging) begin
+      figure = "si_cycles_per_beat";
+    end
+    $display("FIGURE %s %0.2f", figure, u_harq.rate_worst[staging]);
+    check(u_harq.rate_packets[staging] > 0,
+          $sformatf("%s: no fab_si packet of %s measured", what, staging ? "a later code block" : "code block 0"));
+    check(u_harq.rate_worst[staging] <= limit,
+          $sformatf("%s: fab_si packet of %s at %0.2f core_clk cycles a beat, limit %0.1f", what,
+                    staging ? "a later code block" : "code block 0", u_harq.rate_worst[staging], limit));
+  endtask
+
   // The slow form has the HARQ memory start the values of each code block's first packet 9,600
-  // core_clk cycles after the block is ready for it, the latest that the interface allows.
+  // core_clk cycles after the block is ready for it, the latest that the interface allows, and
+  // measures the beat rate of every return.
   task automatic run_workload(bit slow);
     int first;
     int a;
@@ -614,6 +637,7 @@
     string figure;
     if (slow) begin
       harq_ready_delay_ns = 9600 * core_period;
+      u_harq.rate_auto = 1;
     end
     first = load_case("workload");
     if (first < 0) begin
@@ -633,6 +657,9 @@
                                         cycles));
       if (!slow) begin
         check_code_block_times(a);
+      end else begin
+        check_beat_rate(1, "workload");
+        check_beat_rate(0, "workload");
       end
     end else begin
       fail("decode_cycles not measured: the last transport block was not decoded");
@@ -1058,10 +1085,11 @@
 
   // Packet (0, 0) of the next combined reception, offered after the fabric reset of
   // fab_reset_phase has cut a return in mid-packet and before that reception's strobe. The open
-  // port takes the first beat into the one beat that it holds and must then keep tready low, with
+  // port takes the first two beats into the two that it holds and must then keep tready low, with
   // nothing ended or counted, until the strobe. The packet is then taken to its end.
   localparam realtime EARLY_HOLD_NS = 2000.0;
   localparam int BEAT_VALUES = 16;
+  localparam int SI_ENTRIES = 2;
 
   task automatic early_packet_phase(int single, int tag);
     int values;
@@ -1069,6 +1097,7 @@
     int now;
     int left_at_strobe;
     int reopened_cycles;
+    int held;
     bit first_taken;
     bit first_refused;
     bit reopened;
@@ -1078,6 +1107,7 @@
     realtime strobe;
     values = info(single, INFO_VALUES);
     tb_count(count);
+    held = 0;
     first_taken = 0;
     first_refused = 0;
     reopened = 0;
@@ -1090,7 +1120,8 @@
           @(negedge fab_clk);
           if (!first_taken) begin
             if (fab_si_tvalid === 1'b1 && fab_si_tready === 1'b1) begin
-              first_taken = 1;
+              held++;
+              first_taken = held == SI_ENTRIES;
               first_time = $realtime;
             end else if (fab_si_tvalid === 1'b1) begin
               first_refused = 1;
@@ -1119,19 +1150,20 @@
     strobe = u_frontend.last_strobe_time;
 
     check(first_taken && !first_refused,
-          "early_packet: fab_si_tready low while the port was empty after the fabric reset");
+          $sformatf("early_packet: fab_si_tready low while the port had an empty entry after the fabric reset (%0d beats taken)",
+                    held));
     if (first_taken) begin
       reopened_cycles = int'((reopen_time - first_time) / FAB_PERIOD + 0.5);
       check(!reopened || reopen_time > strobe,
-            $sformatf("early_packet: fab_si_tready high again %0d fab_clk cycles after the first beat (%0.3f ns), %0.1f ns before the strobe of the only subframe that expects the packet",
+            $sformatf("early_packet: fab_si_tready high again %0d fab_clk cycles after the second beat (%0.3f ns), %0.1f ns before the strobe of the only subframe that expects the packet",
                       reopened_cycles, reopen_time, strobe - reopen_time));
     end
-    check(left_at_strobe == values - BEAT_VALUES,
-          $sformatf("early_packet: %0d of %0d values taken before any subframe expected a packet, expected the first beat of %0d",
+    check(left_at_strobe == values - SI_ENTRIES * BEAT_VALUES,
+          $sformatf("early_packet: %0d of %0d values taken before any subframe expected a packet, expected the first two beats of %0d",
                     values - left_at_strobe, values, BEAT_VALUES));
     check(reopened, "early_packet: fab_si_tready did not rise within 20 us of the strobe");
     if (reopened && reopen_time > strobe) begin
-      note($sformatf("early_packet: first beat held %0.1f ns, tready high again %0d core_clk cycles after the strobe",
+      note($sformatf("early_packet: two beats held %0.1f ns, tready high again %0d core_clk cycles after the strobe",
                      strobe - first_time, int'((reopen_time - strobe) / core_period + 0.5)));
     end
     wait_stray(20000.0, "early_packet: packet (0, 0) after its strobe");
@@ -1555,6 +1587,11 @@
   endtask
 
   // INPUT ERRORS
+  // The port may still hold two beats when the last is taken, and the block unpacks them one
+  // value a cycle, so the wait ends only SI_DRAIN_CYCLES later. A reset that follows at once would
+  // otherwise meet the packet's end in the block and race its check.
+  localparam int SI_DRAIN_CYCLES = 48;
+
   // Waits for the stray fab_si packet to be taken to its end.
   task automatic wait_stray(realtime limit, string what);
     realtime deadline;
@@ -1565,6 +1602,7 @@
     check(u_harq.stray_left == 0 && !u_harq.stray_active,
           $sformatf("%s: fab_si packet not taken to its end within %0.1f us, %0d values left",
                     what, limit / 1000.0, u_harq.stray_left));
+    wait_core_cycles(SI_DRAIN_CYCLES);
   endtask
 
   // Queues a subframe's descriptor with a tag of its own, combined or not.
@@ -1805,6 +1843,410 @@
     run_case(next, 1, 150000.0);
   endtask
 
+  // TWO SOFT-BIT INPUT ENTRIES
+  // The port holds two beats. Each step below fills both entries, then applies a reset or a
+  // cancel, or holds a packet that no subframe expects, and the next reception shows what the
+  // port kept: a beat left over from another packet ends it with cause 2.
+  localparam realtime SI_HOLD_NS = 1000.0;
+  localparam int SI_OPEN_CYCLES = 32;
+  localparam int SHORT_OPENING_RES = 100;
+  localparam int ODD_BEAT_VALUES = 4;
+  localparam int DRAINED_BEATS = 24;
+
+  // fab_si beats taken, judged at the falling edge like the models' handshakes
+  int si_taken = 0;
+  realtime si_taken_time = 0.0;
+
+  always @(negedge fab_clk) begin
+    if (judging && fab_si_tvalid === 1'b1 && fab_si_tready === 1'b1) begin
+      si_taken++;
+      si_taken_time = $realtime;
+    end
+  end
+
+  // Rising fab_clk edges from a release, made just after a rising edge, to the edge that takes a
+  // beat judged at the falling edge before it.
+  function automatic int edges_after(realtime released, realtime judged);
+    return $rtoi((judged + FAB_PERIOD / 2.0 - released) / FAB_PERIOD + 0.5);
+  endfunction
+
+  // Release with the HARQ memory already driving at the rising edge of the release, so that a
+  // queued beat is on the port from the first fab_clk edge after it.
+  task automatic release_fab_offering(output realtime released);
+    @(negedge fab_clk);
+    #(DRIVE_DELAY);
+    fab_in_reset = 0;
+    @(posedge fab_clk);
+    #(DRIVE_DELAY);
+    fab_closed = 0;
+    fab_rst_n = 1;
+    released = $realtime;
+  endtask
+
+  // Two beats of a packet that no subframe expects must be taken, at once when the port is open,
+  // and tready must then stay low until hold_until.
+  task automatic expect_held(int taken_before, realtime hold_until, bit at_once, string what,
+                             output realtime first_time);
+    realtime start;
+    realtime full_time;
+    bit reopened;
+    start = $realtime;
+    first_time = 0.0;
+    full_time = 0.0;
+    reopened = 0;
+    while ($realtime < hold_until) begin
+      @(negedge fab_clk);
+      #(DRIVE_DELAY / 10.0);
+      if (first_time == 0.0 && si_taken > taken_before) begin
+        first_time = si_taken_time;
+      end
+      if (si_taken - taken_before >= SI_ENTRIES) begin
+        if (full_time == 0.0) begin
+          full_time = si_taken_time;
+        end else if (fab_si_tready === 1'b1) begin
+          reopened = 1;
+        end
+      end
+    end
+    check(si_taken - taken_before == SI_ENTRIES,
+          $sformatf("%s: %0d fab_si beats taken while no subframe expects a packet, expected %0d", what,
+                    si_taken - taken_before, SI_ENTRIES));
+    check(!reopened, $sformatf("%s: fab_si_tready high again with both entries held", what));
+    if (at_once) begin
+      check(full_time > 0.0 && full_time - start <= 4 * FAB_PERIOD,
+            $sformatf("%s: both entries not filled within 4 fab_clk cycles of the offer on an idle port", what));
+    end
+  endtask
+
+  // Waits until DRAINED_BEATS beats of the stray packet have been taken and both entries are full.
+  task automatic wait_both_full(int values, string what);
+    realtime deadline;
+    deadline = $realtime + 5000.0;
+    while (!(u_harq.stray_left <= values - DRAINED_BEATS * BEAT_VALUES && fab_si_tvalid === 1'b1
+             && fab_si_tready === 1'b0) && $realtime < deadline) begin
+      @(negedge fab_clk);
+    end
+    check(fab_si_tvalid === 1'b1 && fab_si_tready === 1'b0 && u_harq.stray_left > 0,
+          $sformatf("%s: both entries not full in mid-packet (%0d values left)", what, u_harq.stray_left));
+  endtask
+
+  task automatic run_two_entries();
+    int quick;
+    int single;
+    quick = load_case("small");
+    single = load_case("qpsk_single");
+    if (quick >= 0 && single >= 0) begin
+      check(code_blocks_of(quick) == 1 && code_blocks_of(single) == 1, "small or qpsk_single has several code blocks");
+      configure();
+      held_through_fab_reset(single, 8'hD1, 8'hD2);
+      beat_sizes_phase(quick, 8'hD3);
+      cancel_phase(single, quick, 8'hD4, 8'hD5);
+      cancel_before_packet(quick, 8'hDB, 8'hDC);
+      held_through_core_reset(quick, 8'hD6, 8'hD7);
+      cfg_reset_draining(single, 8'hD8, 8'hD7);
+      fab_reset_draining(single, quick, 8'hD9, 8'hDA);
+    end
+  endtask
+
+  // A packet that no subframe expects fills both entries and is lost in a fabric reset. The next
+  // one is offered from the first fab_clk cycle after the release, fills both entries again and
+  // waits for its reception, which decodes only if those two beats are the ones it takes first.
+  // Its values have the sign of each code bit at full scale. The beats taken after the strobe
+  // give the rate of a code block 0 packet.
+  task automatic held_through_fab_reset(int single, int tag_lost, int tag_kept);
+    int values;
+    int count;
+    int now;
+    int taken;
+    int release_edge;
+    int a;
+    int left_at_strobe;
+    realtime released;
+    realtime first_time;
+    values = info(single, INFO_VALUES);
+    tb_count(count);
+
+    // Held with nothing expecting it
+    taken = si_taken;
+    u_harq.send_stray(8'(tag_lost), 0, 2'd0, values);
+    expect_held(taken, $realtime + SI_HOLD_NS, 1, "two_entries: packet before any subframe", first_time);
+
+    // Fabric reset with both entries full
+    assert_fab();
+    u_harq.send_stray(8'(tag_kept), 0, 2'd0, values, single, 1);
+    taken = si_taken;
+    release_fab_offering(released);
+    expect_held(taken, released + EARLY_HOLD_NS, 0, "two_entries: packet offered from the first fab_clk cycle after a fabric reset",
+                first_time);
+    release_edge = edges_after(released, first_time);
+    check(first_time > released && release_edge >= 2 && release_edge <= SI_OPEN_CYCLES,
+          $sformatf("two_entries: first beat after the fabric release taken on fab_clk edge %0d, expected 2 to %0d",
+                    release_edge, SI_OPEN_CYCLES));
+    note($sformatf("two_entries: beat offered from the first cycle after the fabric release taken on edge %0d", release_edge));
+    tb_count(now);
+    check(now == count, $sformatf("two_entries: %0d transport blocks ended by a fabric reset with none in reception or decoding",
+                                  now - count));
+    expect_irq(IRQ_TB_ERROR, 0, "two_entries: fabric reset with both entries held");
+    reg_expect(REG_STATUS, 32'h37, 32'h0, "two_entries: STATUS with both entries held");
+
+    // Its reception
+    push_with_tag(single, tag_kept, 1);
+    a = announced;
+    left_at_strobe = -1;
+    fork
+      u_frontend.send_subframe(single, .tag(tag_kept), .stray_first(1));
+      begin
+        while (announced <= a) begin
+          @(posedge fab_clk);
+        end
+        left_at_strobe = u_harq.stray_left;
+        u_harq.arm_rate();
+        wait_stray(20000.0, "two_entries: held packet after its strobe");
+      end
+    join
+    check(left_at_strobe == values - SI_ENTRIES * BEAT_VALUES,
+          $sformatf("two_entries: %0d of %0d values taken before the strobe, expected the two held beats of %0d",
+                    values - left_at_strobe, values, BEAT_VALUES));
+    check_beat_rate(0, "two_entries");
+    wait_decoded(a, 100000.0);
+    tb_status_after(single, count + 1, tag_kept);
+  endtask
+
+  // Beats 1, 3, 5 and so on keep 4 lanes, so an entry read in place of the other gives the
+  // packet a wrong value count (cause 2). With the right count the reception runs on until
+  // its front-end reset.
+  task automatic beat_sizes_phase(int quick, int tag);
+    int values;
+    int count;
+    int now;
+    values = info(quick, INFO_VALUES);
+    tb_count(count);
+    push_with_tag(quick, tag, 1);
+    u_harq.send_stray(8'(tag), 0, 2'd0, values, -1, 0, ODD_BEAT_VALUES);
+    u_frontend.send_opening(quick, OPENING_RES);
+    wait_stray(5000.0, "two_entries: packet (0, 0) in beats of 16 and 4 values");
+    tb_count(now);
+    check(now == count, "two_entries: transport block ended while its packet (0, 0) in beats of 16 and 4 values was taken");
+    cut_and_expect(quick, tag, 4, count + 1, "two_entries: reception after its packet (0, 0) in beats of 16 and 4 values");
+  endtask
+
+  // Cancel: a front-end reset of four cycles drops the reception while its packet (0, 0) drains
+  // with both entries full. The next reception's strobe comes in the first fe_clk cycle after the
+  // release, so that reception expects its packet (0, 0) while the block still discards the cut
+  // one, both entries included. If the strobe is dropped, its REs are counted and it is sent again.
+  task automatic cancel_phase(int single, int quick, int tag_cut, int tag_next);
+    int values;
+    int count;
+    int now;
+    int dropped;
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    values = info(single, INFO_VALUES);
+    tb_count(count);
+    push_with_tag(single, tag_cut, 1);
+    u_harq.send_stray(8'(tag_cut), 0, 2'd0, values);
+    u_frontend.send_opening(single, SHORT_OPENING_RES);
+    push_with_tag(quick, tag_next, 1);
+    reg_read(REG_DROP_COUNT, drops_before);
+    wait_both_full(values, "two_entries: cancel");
+
+    // Cancel, and the next strobe in the first cycle after the release
+    @(posedge fe_clk);
+    #(DRIVE_DELAY);
+    fe_rst_n = 0;
+    wait_fe_cycles(3);
+    @(posedge fe_clk);
+    #(DRIVE_DELAY);
+    fe_rst_n = 1;
+    u_frontend.send_opening(quick, OPENING_RES, 1);
+    wait_stray(5000.0, "two_entries: packet (0, 0) of the dropped reception");
+    wait_tb_count(count + 1, 5000.0, "two_entries: cancel");
+    expect_tb_status(single, 1, 4, "two_entries: reception dropped with both entries full", tag_cut);
+    expect_irq(IRQ_TB_ERROR, 1, "two_entries: cancel");
+    reg_read(REG_DROP_COUNT, drops_after);
+    dropped = int'(drops_after[15:0]) - int'(drops_before[15:0]);
+    if (dropped == 0) begin
+      note("two_entries: the strobe in the first cycle after the cancel was taken");
+    end else begin
+      note($sformatf("two_entries: %0d REs dropped after the cancel", dropped));
+      check(dropped >= OPENING_RES - 16 && dropped <= OPENING_RES,
+            $sformatf("two_entries: %0d REs of the opening after the cancel counted as dropped, expected all but at most 16 of %0d",
+                      dropped, OPENING_RES));
+      expect_irq(IRQ_DROPPED, 1, "two_entries: REs dropped after the cancel");
+    end
+    clear_irq();
+    if (dropped != 0) begin
+      u_frontend.send_opening(quick, OPENING_RES);
+    end
+
+    // Its packet (0, 0)
+    u_harq.send_stray(8'(tag_next), 0, 2'd0, info(quick, INFO_VALUES));
+    wait_stray(5000.0, "two_entries: reception after the cancel");
+    tb_count(now);
+    check(now == count + 1, "two_entries: reception after the cancel ended while its packet (0, 0) was taken");
+    cut_and_expect(quick, tag_next, 4, count + 2, "two_entries: reception after the cancel");
+  endtask
+
+  // Cancel before the packet: a combined reception is dropped before its packet (0, 0) begins, so
+  // the block no longer expects it. Offered late, the packet fills both entries and waits, and
+  // the next reception takes it as its own and ends with cause 2.
+  task automatic cancel_before_packet(int quick, int tag_cut, int tag_next);
+    int count;
+    int taken;
+    realtime first_time;
+    tb_count(count);
+    push_with_tag(quick, tag_cut, 1);
+    u_frontend.send_opening(quick, OPENING_RES);
+    cut_and_expect(quick, tag_cut, 4, count + 1, "two_entries: reception dropped before its packet (0, 0)");
+
+    taken = si_taken;
+    u_harq.send_stray(8'(tag_cut), 0, 2'd0, info(quick, INFO_VALUES));
+    expect_held(taken, $realtime + SI_HOLD_NS, 1, "two_entries: packet (0, 0) of the dropped reception, offered late",
+                first_time);
+    push_with_tag(quick, tag_next, 1);
+    u_frontend.send_opening(quick, OPENING_RES);
+    wait_stray(5000.0, "two_entries: packet (0, 0) of the dropped reception, taken by the next");
+    cut_and_expect(quick, tag_next, 2, count + 2, "two_entries: reception that takes the late packet of a dropped one");
+  endtask
+
+  // Core reset alone with both entries full of a two-beat packet that no subframe expects. Both
+  // beats are lost. The next packet is offered from the last fab_clk cycle of the reset, and a
+  // TB_STATUS read waits from its last core_clk cycle.
+  task automatic held_through_core_reset(int quick, int tag_lost, int tag_kept);
+    int count;
+    int taken;
+    int release_edge;
+    int reads_target;
+    realtime released;
+    realtime first_time;
+    logic [31:0] value;
+    taken = si_taken;
+    u_harq.send_stray(8'(tag_lost), 0, 2'd0, SI_ENTRIES * BEAT_VALUES);
+    expect_held(taken, $realtime + SI_HOLD_NS, 1, "two_entries: two-beat packet before a core reset", first_time);
+
+    assert_core();
+    while ($realtime < core_asserted + (CORE_RESET_CYCLES - 3) * core_period) begin
+      @(posedge core_clk);
+    end
+    u_harq.send_stray(8'(tag_kept), 0, 2'd0, info(quick, INFO_VALUES));
+    taken = si_taken;
+    wait_fab_cycles(1);
+    reads_target = u_axi.reads_requested + 1;
+    fork
+      reg_read(REG_TB_STATUS, value);
+    join_none
+    while ($realtime < core_asserted + (CORE_RESET_CYCLES - 1) * core_period) begin
+      @(posedge core_clk);
+    end
+    release_core();
+    released = $realtime;
+    check(si_taken == taken, "two_entries: fab_si beat taken while the core is in reset");
+    expect_held(taken, released + SI_HOLD_NS, 0, "two_entries: packet offered across the core release", first_time);
+    release_edge = edges_after(released, first_time);
+    check(first_time > released && release_edge >= 2 && release_edge <= SI_OPEN_CYCLES,
+          $sformatf("two_entries: first beat after the core release taken on fab_clk edge %0d, expected 2 to %0d",
+                    release_edge, SI_OPEN_CYCLES));
+    note($sformatf("two_entries: beat waiting across the core release taken on fab_clk edge %0d", release_edge));
+    while (u_axi.reads_answered < reads_target && $realtime < released + 4 * OPEN_CYCLES * 2 * core_period) begin
+      @(posedge core_clk);
+    end
+    check(u_axi.reads_answered >= reads_target && u_axi.last_read_address_time > released
+          && u_axi.last_read_address_time <= released + (OPEN_CYCLES + 1) * 2 * core_period,
+          $sformatf("two_entries: TB_STATUS read waiting from the core release taken %0.2f ns after it, limit %0d cfg_clk cycles",
+                    u_axi.last_read_address_time - released, OPEN_CYCLES));
+    if (u_axi.reads_answered < reads_target) begin
+      u_axi.abandon(0, 1);
+    end
+
+    configure();
+    tb_count(count);
+    push_with_tag(quick, tag_kept, 1);
+    u_frontend.send_opening(quick, OPENING_RES);
+    wait_stray(5000.0, "two_entries: packet held across the core release");
+    cut_and_expect(quick, tag_kept, 4, count + 1, "two_entries: reception of the packet held across the core release");
+  endtask
+
+  // Configuration reset of four cycles while a packet (0, 0) drains with both entries full, with a
+  // TB_STATUS read waiting from its last cycle. The packet goes on, and only the front-end reset
+  // ends the reception.
+  task automatic cfg_reset_draining(int single, int tag, int last_tag);
+    int values;
+    int count;
+    int now;
+    realtime released;
+    logic [31:0] value;
+    values = info(single, INFO_VALUES);
+    tb_count(count);
+    push_with_tag(single, tag, 1);
+    u_harq.send_stray(8'(tag), 0, 2'd0, values);
+    u_frontend.send_opening(single, SHORT_OPENING_RES);
+    wait_both_full(values, "two_entries: configuration reset");
+    @(posedge cfg_clk_out);
+    #(DRIVE_DELAY);
+    cfg_rst_n = 0;
+    wait_cfg_cycles(3);
+    fork
+      reg_read(REG_TB_STATUS, value);
+    join_none
+    wait_cfg_cycles(1);
+    #(DRIVE_DELAY);
+    cfg_rst_n = 1;
+    released = $realtime;
+    while (u_axi.reads_answered != u_axi.reads_requested) begin
+      @(posedge fe_clk);
+    end
+    check(u_axi.last_read_address_time > released
+          && u_axi.last_read_address_time <= released + 9 * 2 * core_period,
+          $sformatf("two_entries: TB_STATUS read taken %0.2f ns after the configuration release, limit 8 cfg_clk cycles",
+                    u_axi.last_read_address_time - released));
+    check(int'(value[7:0]) == last_tag && value[12] && int'(value[15:13]) == 4,
+          $sformatf("two_entries: TB_STATUS 0x%08h after the configuration reset, expected tag %0d with cause 4",
+                    value, last_tag));
+    reg_expect(REG_CONTROL, 32'h1, 32'h0, "two_entries: CONTROL after the configuration reset");
+    wait_stray(5000.0, "two_entries: packet (0, 0) through a configuration reset");
+    configure();
+    tb_count(now);
+    check(now == count, "two_entries: transport block ended after a configuration reset while its packet (0, 0) was taken");
+    cut_and_expect(single, tag, 4, count + 1, "two_entries: reception through a configuration reset");
+  endtask
+
+  // Fabric reset alone while a packet (0, 0) drains with both entries full. The reception ends with
+  // cause 4, and the next packet, offered from the first fab_clk cycle after the release, waits
+  // in both entries for its own reception.
+  task automatic fab_reset_draining(int single, int quick, int tag_cut, int tag_next);
+    int values;
+    int count;
+    int taken;
+    int release_edge;
+    realtime released;
+    realtime first_time;
+    values = info(single, INFO_VALUES);
+    tb_count(count);
+    push_with_tag(single, tag_cut, 1);
+    u_harq.send_stray(8'(tag_cut), 0, 2'd0, values);
+    u_frontend.send_opening(single, SHORT_OPENING_RES);
+    wait_both_full(values, "two_entries: fabric reset");
+    assert_fab();
+    u_harq.send_stray(8'(tag_next), 0, 2'd0, info(quick, INFO_VALUES));
+    taken = si_taken;
+    release_fab_offering(released);
+    expect_held(taken, released + SI_HOLD_NS, 0, "two_entries: packet offered from the first fab_clk cycle after a fabric reset in mid-packet",
+                first_time);
+    release_edge = edges_after(released, first_time);
+    check(first_time > released && release_edge >= 2 && release_edge <= SI_OPEN_CYCLES,
+          $sformatf("two_entries: first beat after the fabric release in mid-packet taken on fab_clk edge %0d, expected 2 to %0d",
+                    release_edge, SI_OPEN_CYCLES));
+    wait_tb_count(count + 1, 20000.0, "two_entries: fabric reset in mid-packet");
+    expect_tb_status(single, 1, 4, "two_entries: reception ended by a fabric reset in mid-packet", tag_cut);
+    expect_irq(IRQ_TB_ERROR, 1, "two_entries: fabric reset in mid-packet");
+    clear_irq();
+
+    push_with_tag(quick, tag_next, 1);
+    u_frontend.send_opening(quick, OPENING_RES);
+    wait_stray(5000.0, "two_entries: packet held after the fabric reset in mid-packet");
+    cut_and_expect(quick, tag_next, 4, count + 2, "two_entries: reception of the packet held after the fabric reset");
+  endtask
+
   // END OF RUN
   // Every announced subframe that no reset touched must have sent all its soft values, and
   // the HARQ memory must have returned everything that was asked for.
@@ -1856,6 +2298,7 @@
       "input_errors": run_input_errors();
       "stray_packet": run_stray_packet();
       "clears": run_clears();
+      "two_entries": run_two_entries();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     final_checks();
--- a/tb/psrx_tb_frontend.sv
+++ b/tb/psrx_tb_frontend.sv
@@ -52,7 +52,7 @@
     fe_re_subframe = 0;
   endfunction
 
-  function automatic int announce(int subframe, bit abortable, bit must_abort, int tag);
+  function automatic int announce(int subframe, bit abortable, bit must_abort, int tag, bit stray_first);
     int a;
     a = announced;
     if (a >= MAX_ANNOUNCED) begin
@@ -64,6 +64,8 @@
     announced_abortable[a] = abortable || must_abort;
     announced_must_abort[a] = must_abort;
     announced_dropped[a] = 0;
+    announced_combine[a] = stray_first || info(subframe, INFO_COMBINE) != 0;
+    announced_stray_first[a] = stray_first;
     announced_strobe_time[a] = $realtime;
     announced_last_data_sent[a] = 0;
     for (int c = 0; c < 3; c++) begin
@@ -83,7 +85,8 @@
   task automatic send_subframe(input int subframe, input bit abortable = 0, input bit must_abort = 0,
                                input bit aligned = 0, input int symbols = 14,
                                input bit taken = 1, input int tag = -1, input int first_symbol = 0,
-                               input int long_symbol = -1, input int short_symbol = -1);
+                               input int long_symbol = -1, input int short_symbol = -1,
+                               input bit stray_first = 0);
     int base;
     int a;
     int used;
@@ -128,7 +131,7 @@
         end
         fe_re_subframe = (n == 0 && s == 0);
         if (n == 0 && s == 0 && taken) begin
-          a = announce(subframe, abortable, must_abort, tag);
+          a = announce(subframe, abortable, must_abort, tag, stray_first);
         end
         res_driven++;
         @(posedge fe_clk);
@@ -155,11 +158,14 @@
   endtask
 
   // Sends the subframe strobe and the first REs of symbol 0, with no announcement, and leaves
-  // the rest of the subframe to a front-end reset.
-  task automatic send_opening(input int subframe, input int count);
+  // the rest of the subframe to a front-end reset. With aligned set the strobe is sampled by the
+  // next rising edge, as in send_subframe.
+  task automatic send_opening(input int subframe, input int count, input bit aligned = 0);
     int base;
     base = subframe * RES_PER_SUBFRAME;
-    next_cycle();
+    if (!aligned) begin
+      next_cycle();
+    end
     sending = 1;
     current_symbol = 0;
     for (int n = 0; n < count; n++) begin
--- a/tb/psrx_tb_harq.sv
+++ b/tb/psrx_tb_harq.sv
@@ -71,11 +71,12 @@
   int returns_sent = 0;
 
   // Slowest HARQ memory that the interface allows
-  // The first packet of each code block opens with a beat without values. The port holds one
-  // beat, and the block takes it out only once it is ready for the packet, so tready rising
-  // again marks that moment. The values follow harq_ready_delay_ns later, and the code block's
-  // second packet straight after the first.
-  bit probe_pending = 0;
+  // The first packet of each code block opens with two beats without values. The port holds two
+  // beats, and the block takes the first out only once it is ready for the packet, so tready
+  // rising again after the second marks that moment. The values follow harq_ready_delay_ns later,
+  // and the code block's second packet straight after the first.
+  localparam int PROBE_BEATS = 2;
+  int probe_left = 0;             // beats without values still to send
   bit probe_in_flight = 0;
   bit probe_waiting = 0;
   bit probe_timing = 0;
@@ -85,9 +86,24 @@
   int stray_left = 0;
   int stray_total = 0;
   int stray_contradicted = -1;   // subframe whose code bits the values contradict, else random values
+  bit stray_agree = 0;            // the values agree with those code bits instead
+  int stray_odd_values = 16;      // values in beats 1, 3, 5 and so on
+  int stray_beat = 0;
   bit stray_active = 0;
   logic [10:0] stray_user;
 
+  // Beat rate
+  // Core cycles a beat over a packet, from the first beat with values to its last beat, kept
+  // apart for code block 0, which is scattered into A and B, and the later code blocks, which go
+  // to staging. With rate_auto set every return is measured, else only a packet after arm_rate().
+  bit rate_auto = 0;
+  bit rate_armed = 0;
+  int rate_beats = 0;
+  longint rate_first_edge;
+  longint rate_last_edge;
+  real rate_worst [2] = '{0.0, 0.0};
+  int rate_packets [2] = '{0, 0};
+
   initial begin
     so_tready = 0;
     si_tvalid = 0;
@@ -215,16 +231,15 @@
     monitor_announcement = a;
     check(tag == announced_tag[a],
           $sformatf("fab_so tag %0d, expected %0d", tag, announced_tag[a]));
-    check(transmission == info(announced_subframe[a], INFO_COMBINE),
-          $sformatf("fab_so transmission bit %0d, expected %0d", transmission,
-                    info(announced_subframe[a], INFO_COMBINE)));
+    check(transmission == int'(announced_combine[a]),
+          $sformatf("fab_so transmission bit %0d, expected %0d", transmission, announced_combine[a]));
 
     packet_skip = 0;
     packet_announcement = a;
     packet_symbol = symbol;
     packet_code_block = code_block;
     packet_expected = packet_values(announced_subframe[a], symbol, code_block);
-    packet_key = harq_key(announced_tag[a], info(announced_subframe[a], INFO_COMBINE), code_block);
+    packet_key = harq_key(announced_tag[a], int'(announced_combine[a]), code_block);
     monitor_index = index + 1;
     packet_base = 0;
     for (int i = 0; i < index; i++) begin
@@ -392,7 +407,7 @@
       return;
     end
     item.announcement = a[15:0];
-    if (info(sub, INFO_COMBINE) != 0) begin
+    if (announced_combine[a] && !announced_stray_first[a]) begin
       item.transmission = 0;
       item.code_block = 0;
       returns.push_back(item);
@@ -401,7 +416,7 @@
       item.code_block = c[1:0];
       item.transmission = 0;
       returns.push_back(item);
-      if (info(sub, INFO_COMBINE) != 0) begin
+      if (announced_combine[a]) begin
         item.transmission = 1;
         returns.push_back(item);
       end
@@ -415,7 +430,7 @@
     a = int'(item.announcement);
     sub = announced_subframe[a];
     key = harq_key(announced_tag[a], int'(item.transmission), int'(item.code_block));
-    if (int'(item.transmission) == info(sub, INFO_COMBINE)) begin
+    if (item.transmission == announced_combine[a]) begin
       return softbits_done[a][item.code_block];
     end
     if (harq_late_first && item.code_block == 0) begin
@@ -464,31 +479,39 @@
     si_tlast = 0;
     si_tuser = {5'($urandom), current.transmission, current.code_block, 8'(announced_tag[current.announcement])};
     si_tvalid = 1;
-    probe_pending = 0;
+    probe_left--;
     probe_in_flight = 1;
   endfunction
 
   // Queues a packet of the given tuser fields and value count, to go out when no return is active.
-  // Its values are random, or the full-scale opposite of each code bit of a single-block subframe.
+  // Its values are random, or full scale against (or with) each code bit of a single-block
+  // subframe. Beats 1, 3, 5 and so on may keep fewer lanes.
   function automatic void send_stray(logic [7:0] tag, bit transmission, logic [1:0] code_block, int values,
-                                     int contradicted = -1);
+                                     int contradicted = -1, bit agree = 0, int odd_values = 16);
     stray_user = {transmission, code_block, tag};
     stray_left = values;
     stray_total = values;
     stray_contradicted = contradicted;
+    stray_agree = agree;
+    stray_odd_values = odd_values;
+    stray_beat = 0;
   endfunction
 
   function automatic void drive_stray_beat();
     int n;
+    int size;
     int position;
-    n = (stray_left < 16) ? stray_left : 16;
+    bit code_bit;
+    size = (stray_beat % 2 == 1) ? stray_odd_values : 16;
+    n = (stray_left < size) ? stray_left : size;
     position = stray_total - stray_left;
     si_tdata = {$urandom, $urandom, $urandom, $urandom};
     si_tkeep = '0;
     for (int j = 0; j < n; j++) begin
       si_tkeep[j] = 1;
       if (stray_contradicted >= 0) begin
-        si_tdata[8 * j +: 8] = soft_words[stray_contradicted * MAX_SOFT_VALUES + position + j][8] ? 8'h7F : 8'h81;
+        code_bit = soft_words[stray_contradicted * MAX_SOFT_VALUES + position + j][8];
+        si_tdata[8 * j +: 8] = (code_bit != stray_agree) ? 8'h7F : 8'h81;
       end
     end
     si_tlast = (n == stray_left);
@@ -496,13 +519,47 @@
     si_tvalid = 1;
   endfunction
 
+  function automatic void arm_rate();
+    rate_armed = 1;
+    rate_beats = 0;
+  endfunction
+
+  function automatic void count_rate_beat(logic [15:0] keep, logic last);
+    real cycles;
+    int staging;
+    if (rate_auto && !rate_armed && return_active && current_position == 0 && keep != 0) begin
+      arm_rate();
+    end
+    if (!rate_armed || (keep == 0 && !last)) begin
+      return;
+    end
+    if (rate_beats == 0) begin
+      rate_first_edge = core_edges;
+    end
+    rate_last_edge = core_edges;
+    rate_beats++;
+    if (last) begin
+      rate_armed = 0;
+      if (rate_beats > 1) begin
+        cycles = real'(rate_last_edge - rate_first_edge) / (rate_beats - 1);
+        staging = si_tuser[9:8] != 2'd0;
+        rate_packets[staging]++;
+        if (cycles > rate_worst[staging]) begin
+          rate_worst[staging] = cycles;
+        end
+        note($sformatf("HARQ memory: packet of tag %0d, transmission %0d, code block %0d took %0d beats at %0.2f core_clk cycles a beat",
+                       si_tuser[7:0], si_tuser[10], si_tuser[9:8], rate_beats, cycles));
+      end
+    end
+  endfunction
+
   function automatic void drop_return();
     si_tvalid = 0;
     si_tlast = 0;
     si_tkeep = '0;
     return_active = 0;
     available_seen = 0;
-    probe_pending = 0;
+    probe_left = 0;
     probe_in_flight = 0;
     probe_waiting = 0;
     probe_timing = 0;
@@ -549,6 +606,12 @@
       lose_open_packet();
     end
 
+    if (fab_in_reset) begin
+      rate_armed = 0;
+    end else if (si_fire) begin
+      count_rate_beat(si_tkeep, si_tlast);
+    end
+
     if (probe_waiting && !si_tvalid && si_tready && !fab_in_reset) begin
       probe_waiting = 0;
       probe_timing = 1;
@@ -595,6 +658,7 @@
       drop_return();
     end else if (si_fire && stray_active) begin
       stray_left -= keep_count(si_tkeep);
+      stray_beat++;
       si_tvalid = 0;
       if (si_tlast) begin
         stray_active = 0;
@@ -607,7 +671,7 @@
       current_beat++;
       if (probe_in_flight) begin
         probe_in_flight = 0;
-        probe_waiting = 1;
+        probe_waiting = (probe_left == 0);
       end
       if (si_tlast) begin
         returns_sent++;
@@ -630,7 +694,7 @@
         current_beat = 0;
         return_active = 1;
         available_seen = 0;
-        probe_pending = (harq_ready_delay_ns > 0.0) && (current.transmission == 0);
+        probe_left = (harq_ready_delay_ns > 0.0 && current.transmission == 0) ? PROBE_BEATS : 0;
         if (return_length(current) == 0) begin
           fail($sformatf("HARQ memory holds no values for tag %0d, transmission %0d, code block %0d",
                          announced_tag[current.announcement], current.transmission,
@@ -648,7 +712,7 @@
     end
     if (stray_active && !si_tvalid && $urandom_range(99) < si_valid_percent) begin
       drive_stray_beat();
-    end else if (return_active && !si_tvalid && probe_pending) begin
+    end else if (return_active && !si_tvalid && probe_left > 0) begin
       drive_probe_beat();
     end else if (return_active && !si_tvalid && !probe_waiting && !probe_timing
                  && $urandom_range(99) < si_valid_percent) begin
--- a/tb/psrx_tb_pkg.sv
+++ b/tb/psrx_tb_pkg.sv
@@ -241,6 +241,8 @@
   realtime announced_strobe_time [MAX_ANNOUNCED];
   realtime announced_last_data_time [MAX_ANNOUNCED];
   bit announced_last_data_sent [MAX_ANNOUNCED];
+  bit announced_combine [MAX_ANNOUNCED];      // the pushed combine bit, which a run may change from the case's
+  bit announced_stray_first [MAX_ANNOUNCED];  // packet (0, 0) is the run's own stray packet, not a return
 
   // Set by the soft-bit monitor when a code block's last packet of an announcement has passed.
   bit softbits_done [MAX_ANNOUNCED][3];
--- a/design.json
+++ b/design.json
@@ -132,7 +132,8 @@
       "+test=qpp_sizes",
       "+test=input_errors",
       "+test=stray_packet",
-      "+test=clears"
+      "+test=clears",
+      "+test=two_entries"
     ],
     "timescale": "1ns/1ps"
   },
