--- a/rtl/psrx.sv
+++ b/rtl/psrx.sv
@@ -196,6 +196,7 @@
   psrx_pkg::descriptor_t rx_desc;
   logic rx_abort;
   logic [2:0] rx_abort_cause;
+  logic [1:0] subframe_id;
   logic eq_valid;
   logic eq_ready;
   logic [31:0] eq_data;
@@ -228,6 +229,7 @@
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .subframe_id(subframe_id),
     .eq_valid(eq_valid),
     .eq_ready(eq_ready),
     .eq_data(eq_data),
@@ -256,6 +258,7 @@
   logic [9:0] td_points;
   logic [3:0] td_symbol;
   logic [15:0] td_gain;
+  logic [1:0] td_subframe;
   logic idft_idle;
   logic idft_st0_en;
   logic idft_st0_we;
@@ -280,6 +283,7 @@
     .eq_points(eq_points),
     .eq_symbol(eq_symbol),
     .eq_gain(eq_gain),
+    .eq_subframe(subframe_id),
     .td_valid(td_valid),
     .td_ready(td_ready),
     .td_data(td_data),
@@ -288,6 +292,7 @@
     .td_points(td_points),
     .td_symbol(td_symbol),
     .td_gain(td_gain),
+    .td_subframe(td_subframe),
     .idft_idle(idft_idle),
     .staging_own(staging_own),
     .idft_st0_en(idft_st0_en),
@@ -361,6 +366,7 @@
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .subframe_id(subframe_id),
     .td_valid(td_valid),
     .td_ready(td_ready),
     .td_data(td_data),
@@ -369,6 +375,7 @@
     .td_points(td_points),
     .td_symbol(td_symbol),
     .td_gain(td_gain),
+    .td_subframe(td_subframe),
     .idft_idle(idft_idle),
     .sb_valid(sb_valid),
     .sb_ready(sb_ready),
--- a/rtl/psrx_backend.sv
+++ b/rtl/psrx_backend.sv
@@ -8,6 +8,7 @@
   input  psrx_pkg::descriptor_t rx_desc,
   input  logic rx_abort,
   input  logic [2:0] rx_abort_cause,
+  input  logic [1:0] subframe_id,
 
   // despread samples
   input  logic td_valid,
@@ -20,6 +21,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0] td_symbol,
   input  logic [15:0] td_gain,
+  input  logic [1:0] td_subframe,
   input  logic idft_idle,
 
   // soft values to the soft-bit output
@@ -108,6 +110,7 @@
   logic dm_qam16;
   logic [14:0] dm_e;
   logic end_taken;
+  logic [1:0] dm_subframe;
 
   psrx_demapper u_demapper (
     .clk(clk),
@@ -120,6 +123,7 @@
     .td_last(td_last),
     .td_symbol(td_symbol),
     .td_gain(td_gain),
+    .td_subframe(td_subframe),
     .sb_valid(sb_valid),
     .sb_ready(sb_ready),
     .sb_llr(sb_llr),
@@ -137,7 +141,8 @@
     .dm_llr(dm_llr),
     .dm_qam16(dm_qam16),
     .dm_e(dm_e),
-    .end_taken(end_taken)
+    .end_taken(end_taken),
+    .subframe(dm_subframe)
   );
 
   // SCHEDULER
@@ -170,6 +175,8 @@
   logic packet_done;
   logic packet_error;
   logic harq_cancel;
+  logic stale;
+  logic [7:0] stale_tag;
   logic harq_busy;
 
   psrx_scheduler u_scheduler (
@@ -179,8 +186,10 @@
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .subframe_id(subframe_id),
     .fab_abort(fab_abort),
     .end_taken(end_taken),
+    .dm_subframe(dm_subframe),
     .idft_idle(idft_idle),
     .config_start(config_start),
     .config_k(config_k),
@@ -211,6 +220,8 @@
     .packet_done(packet_done),
     .packet_error(packet_error),
     .harq_cancel(harq_cancel),
+    .stale(stale),
+    .stale_tag(stale_tag),
     .harq_busy(harq_busy),
     .staging_own(staging_own),
     .llr_busy(llr_busy),
@@ -262,6 +273,8 @@
     .packet_done(packet_done),
     .packet_error(packet_error),
     .cancel(harq_cancel),
+    .stale(stale),
+    .stale_tag(stale_tag),
     .flush(fab_abort),
     .busy(harq_busy)
   );
--- a/rtl/psrx_config.sv
+++ b/rtl/psrx_config.sv
@@ -42,7 +42,9 @@
 
   // FE_CLK
   input  logic fe_clk,
-  input  logic fe_rst,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic fe_rst,              // the drop count is kept through it
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic ev_dropped
 );
 
@@ -67,56 +69,135 @@
   // cfg_clk is core_clk divided by two, so a core signal held for two core
   // cycles is seen by exactly one cfg_clk edge. These crossings are timed
   // as synchronous paths.
-  logic tb_done_hold [2];
   logic overrun_hold [2];
   logic skipped_hold [2];
-  logic [15:0] tb_status_hold;
   logic [2:0] pop_hold;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      tb_done_hold <= '{1'b0, 1'b0};
       overrun_hold <= '{1'b0, 1'b0};
       skipped_hold <= '{1'b0, 1'b0};
       pop_hold <= '0;
     end else begin
-      tb_done_hold <= '{ev_tb_done, tb_done_hold[0]};
       overrun_hold <= '{ev_overrun, overrun_hold[0]};
       skipped_hold <= '{ev_skipped, skipped_hold[0]};
       pop_hold <= {pop_hold[1:0], desc_pop};
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (ev_tb_done) begin
-      tb_status_hold <= ev_tb_status;
-    end
-  end
-
-  logic tb_done_event;
   logic overrun_event;
   logic skipped_event;
   logic pop_event;
 
   always_ff @(posedge cfg_clk) begin
-    tb_done_event <= tb_done_hold[0] | tb_done_hold[1];
     overrun_event <= overrun_hold[0] | overrun_hold[1];
     skipped_event <= skipped_hold[0] | skipped_hold[1];
     pop_event <= pop_hold[0] | pop_hold[1];
   end
 
+  // TRANSPORT BLOCK REPORTS
+  // The scheduler can issue reports on consecutive core cycles, and cfg_clk
+  // takes at most one a cycle. They wait in a queue, and its head is offered
+  // by a toggle that the cfg side copies on the edge that takes it, so the
+  // next one is offered a core cycle later. While either domain is in reset
+  // the offer follows the copy, so that nothing is taken.
+  localparam int REPORT_DEPTH = 4;   // four reports in a row, and the wait for the cfg edge
+
+  logic [15:0] report_queue [REPORT_DEPTH];
+  logic [1:0] report_write;
+  logic [1:0] report_read;
+  logic [2:0] report_count;
+  logic report_next;
+  logic report_offer;               // toggles as a report is offered
+  logic [15:0] report_status;       // the report offered
+  logic report_taken;               // cfg_clk: report_offer as last taken
+
+  assign report_next = (report_count != 3'd0) & (report_offer == report_taken) & ~cfg_core_rst;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      report_write <= '0;
+      report_read <= '0;
+      report_count <= '0;
+    end else begin
+      if (ev_tb_done) begin
+        report_write <= report_write + 2'd1;
+      end
+      if (report_next) begin
+        report_read <= report_read + 2'd1;
+      end
+      report_count <= report_count + 3'(ev_tb_done) - 3'(report_next);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (ev_tb_done) begin
+      report_queue[report_write] <= ev_tb_status;
+    end
+    if (report_next) begin
+      report_status <= report_queue[report_read];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || cfg_core_rst) begin
+      report_offer <= report_taken;
+    end else if (report_next) begin
+      report_offer <= ~report_offer;
+    end
+  end
+
+  logic tb_done_event;
+  logic [15:0] tb_done_status;
+
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_core_rst) begin
+      report_taken <= 1'b0;
+      tb_done_event <= 1'b0;
+    end else begin
+      report_taken <= report_offer;
+      tb_done_event <= report_offer != report_taken;
+    end
+    tb_done_status <= report_status;
+  end
+
+  // CHECKS
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(ev_tb_done && report_count == 3'(REPORT_DEPTH) && !report_next))
+        else $error("config: transport block report queue overflow");
+    end
+  end
+
   // DROPPED RES
   // A Gray count in fe_clk, synchronized into cfg_clk, which runs more than
-  // three times faster and so sees every step.
+  // three times faster and so sees every step. The count moves by single
+  // steps only, and fe_rst_n leaves it alone. The core reset clears it in
+  // fe_clk a cycle after drop_busy rises, and drop_busy falls a cycle after
+  // the last clearing edge, so that the cfg side, which counts nothing while
+  // drop_busy reaches it, never takes the jump for drops.
+  logic drop_clear;
+  logic drop_clear_late;
+  logic drop_busy;
+  logic drop_busy_seen;
   logic [3:0] drop_binary;
   logic [3:0] drop_gray;
   logic [3:0] drop_gray_seen;
   logic [3:0] drop_seen;
   logic [3:0] drop_last;
   logic [3:0] drop_delta;
+  logic drop_event;
+
+  psrx_sync u_drop_clear_sync (
+    .clk(fe_clk),
+    .d(cfg_core_rst),
+    .q(drop_clear)
+  );
 
   always_ff @(posedge fe_clk) begin
-    if (fe_rst) begin
+    drop_clear_late <= drop_clear;
+    drop_busy <= drop_clear | drop_clear_late;
+    if (drop_clear_late) begin
       drop_binary <= '0;
       drop_gray <= '0;
     end else if (ev_dropped) begin
@@ -125,6 +206,12 @@
     end
   end
 
+  psrx_sync u_drop_busy_sync (
+    .clk(cfg_clk),
+    .d(drop_busy),
+    .q(drop_busy_seen)
+  );
+
   psrx_sync #(
     .WIDTH(4)
   ) u_drop_sync (
@@ -207,7 +294,9 @@
       localparam int INDEX = stored_index(bit_index);
 
       always_ff @(posedge cfg_clk) begin
-        if (write_enable && write_address[11:5] == 7'h02 && write_address[4:2] == 3'(bit_index / 32)
+        if (cfg_rst) begin
+          desc_stored[INDEX] <= 1'b0;
+        end else if (write_enable && write_address[11:5] == 7'h02 && write_address[4:2] == 3'(bit_index / 32)
             && write_strobe[(bit_index % 32) / 8]) begin
           desc_stored[INDEX] <= write_data[bit_index % 32];
         end
@@ -273,7 +362,7 @@
   logic [5:0] irq_enable;
   logic [5:0] irq_events;
 
-  assign irq_events = {skipped_event, drop_delta != 4'd0, tb_done_event & tb_status_hold[12],
+  assign irq_events = {skipped_event, drop_event, tb_done_event & tb_done_status[12],
                        overrun_event, refused, tb_done_event};
 
   always_ff @(posedge cfg_clk) begin
@@ -306,22 +395,27 @@
   always_ff @(posedge cfg_clk) begin
     if (cfg_core_rst) begin
       drop_count <= '0;
+      drop_event <= 1'b0;
       skip_count <= '0;
       tb_status <= '0;
       refuse_cause <= '0;
       drop_last <= drop_seen;
     end else begin
       drop_last <= drop_seen;
-      if (17'(drop_count) + 17'(drop_delta) > 17'hffff) begin
-        drop_count <= 16'hffff;
-      end else begin
-        drop_count <= drop_count + 16'(drop_delta);
+      drop_event <= 1'b0;
+      if (!drop_busy_seen) begin
+        drop_event <= drop_delta != 4'd0;
+        if (17'(drop_count) + 17'(drop_delta) > 17'hffff) begin
+          drop_count <= 16'hffff;
+        end else begin
+          drop_count <= drop_count + 16'(drop_delta);
+        end
       end
       if (skipped_event && skip_count != 16'hffff) begin
         skip_count <= skip_count + 16'd1;
       end
       if (tb_done_event) begin
-        tb_status <= {tb_status[31:16] + 16'd1, tb_status_hold};
+        tb_status <= {tb_status[31:16] + 16'd1, tb_done_status};
       end
       if (refused) begin
         refuse_cause <= (queue_count == 3'd4) ? 4'd1 : cause;
--- a/rtl/psrx_demapper.sv
+++ b/rtl/psrx_demapper.sv
@@ -14,6 +14,7 @@
   input  logic td_last,
   input  logic [3:0] td_symbol,
   input  logic [15:0] td_gain,
+  input  logic [1:0] td_subframe,
 
   output logic sb_valid,
   input  logic sb_ready,
@@ -35,7 +36,8 @@
   output logic dm_qam16,
   output logic [14:0] dm_e,
 
-  output logic end_taken       // the subframe's last beat has left
+  output logic end_taken,      // the subframe's last beat has left
+  output logic [1:0] subframe  // the subframe of every beat in the demapper
 );
 
   // Numerators of the scale quotient: 16 a 65536 2^18 / 2^24 for QPSK and 16 a1 65536 2^19 / 2^24
@@ -66,6 +68,14 @@
   logic combine;
 
   always_ff @(posedge clk) begin
+    if (rst) begin
+      subframe <= '0;
+    end else if (context_load) begin
+      subframe <= td_subframe;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (context_load) begin
       boundary_1 <= vectors_small + {14'd0, gamma_0};
       boundary_2 <= {vectors_small[13:0], 1'b0} + {13'd0, {1'b0, gamma_0} + {1'b0, gamma_1}};
--- a/rtl/psrx_frontend.sv
+++ b/rtl/psrx_frontend.sv
@@ -22,6 +22,7 @@
   output psrx_pkg::descriptor_t rx_desc,
   output logic rx_abort,
   output logic [2:0] rx_abort_cause,
+  output logic [1:0] subframe_id,
 
   // EQUALIZED SAMPLES
   output logic eq_valid,
@@ -100,6 +101,7 @@
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .subframe_id(subframe_id),
     .ev_overrun(ev_overrun),
     .ev_skipped(ev_skipped),
     .receiving(receiving),
--- a/rtl/psrx_idft.sv
+++ b/rtl/psrx_idft.sv
@@ -15,6 +15,7 @@
   input  logic [9:0] eq_points,
   input  logic [3:0] eq_symbol,
   input  logic [15:0] eq_gain,
+  input  logic [1:0] eq_subframe,
 
   // DESPREAD SAMPLES
   output logic td_valid,
@@ -25,6 +26,7 @@
   output logic [9:0] td_points,
   output logic [3:0] td_symbol,
   output logic [15:0] td_gain,
+  output logic [1:0] td_subframe,
 
   output logic idft_idle,
 
@@ -57,6 +59,7 @@
   logic [9:0] held_points;
   logic [3:0] held_symbol;
   logic [15:0] held_gain;
+  logic [1:0] held_subframe;
   logic fill_select;
   logic engine_select;
 
@@ -137,6 +140,7 @@
         holding[fill_select] <= FILLING;
         held_points <= eq_points;
         held_symbol <= eq_symbol;
+        held_subframe <= eq_subframe;
       end
       if (beat && eq_last) begin
         holding[fill_select] <= FULL;
@@ -155,6 +159,13 @@
 
   assign idft_idle = (holding[0] == EMPTY) && (holding[1] == EMPTY);
 
+  // SUBFRAME OF THE READOUT
+  always_ff @(posedge clk) begin
+    if (engine_start) begin
+      td_subframe <= held_subframe;
+    end
+  end
+
   // MACRO PORTS
   // Every request is registered once before its macro, and read data comes
   // from the macro two cycles after the request. The write data register
--- a/rtl/psrx_ingress.sv
+++ b/rtl/psrx_ingress.sv
@@ -22,6 +22,7 @@
   output psrx_pkg::descriptor_t rx_desc,
   output logic rx_abort,
   output logic [2:0] rx_abort_cause,
+  output logic [1:0] subframe_id,      // the newest accepted subframe, valid with rx_start
   output logic ev_overrun,
   output logic ev_skipped,
   output logic receiving,
@@ -229,6 +230,9 @@
   // EVENTS AND CONTEXT
   // The start of a new subframe follows the abort of a malformed one by a
   // cycle, and an overrun found at the strobe is reported a cycle after the start.
+  // subframe_id steps on the edge that restarts the equalizer, so every sample the
+  // equalizer sends from then on carries the new number, and a take dropped at the
+  // strobe leaves the number alone.
   logic take_pending;
   logic late_overrun_pending;
   logic late_overrun_now;
@@ -245,6 +249,7 @@
       ev_skipped <= 1'b0;
       subframe_start <= 1'b0;
       subframe_flush <= 1'b0;
+      subframe_id <= '0;
     end else begin
       take_pending <= take_event;
       late_overrun_pending <= late_overrun_event;
@@ -256,6 +261,9 @@
       ev_skipped <= skip_event;
       subframe_start <= accept_event;
       subframe_flush <= abort_event;
+      if (subframe_start) begin
+        subframe_id <= subframe_id + 2'd1;
+      end
     end
     if (abort_event) begin
       rx_abort_cause <= abort_cause;
--- a/rtl/psrx_scheduler.sv
+++ b/rtl/psrx_scheduler.sv
@@ -9,8 +9,10 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic rx_abort,
   input  logic [2:0] rx_abort_cause,
+  input  logic [1:0] subframe_id,
   input  logic fab_abort,
   input  logic end_taken,
+  input  logic [1:0] dm_subframe,      // the subframe of the demapper's beats and of end_taken
   input  logic idft_idle,
 
   // dematcher
@@ -45,6 +47,8 @@
   input  logic packet_done,
   input  logic packet_error,
   output logic harq_cancel,            // the reception that the soft-bit input serves is dropped
+  output logic stale,                  // a packet (0, 0) under stale_tag is to be dropped
+  output logic [7:0] stale_tag,
   input  logic harq_busy,
 
   output logic staging_own,
@@ -94,10 +98,14 @@
     vector_count = base_count + {14'd0, ({1'b0, cb} >= {1'b0, code_blocks} - {1'b0, gamma})};
   endfunction
 
-  // RECEPTION CONTEXT
+  // RECEPTION CONTEXTS
+  // The reception owns A and B, the dematcher configuration and the (0, 0) expectation. A
+  // subframe that starts while it is open waits as the queued reception, whose beats reach
+  // the demapper only after those of the reception. Both carry the ingress subframe number,
+  // so beats of a subframe that no longer has a context are dropped.
   context_t rx;
   logic rx_busy;
-  logic rx_current;                    // the subframe in reception at the ingress is this one
+  logic [1:0] rx_subframe;
   logic rx_symbols_done;
   logic rx_harq_done;
   logic rx_configured;
@@ -106,6 +114,37 @@
   logic [2:0] rx_cause;
   logic rx_finish;
   logic rx_handover;
+  logic rx_leave;
+  logic rx_writing;
+  logic rx_owns_beat;
+
+  context_t queued;
+  logic queued_busy;
+  logic [1:0] queued_subframe;
+  logic queued_error;
+  logic [2:0] queued_cause;
+  logic queued_owns_beat;
+
+  // The subframe in reception at the ingress
+  logic [1:0] latest_subframe;
+  logic accepted;                      // the ingress accepted the subframe of rx_start
+  logic current_context;               // it holds the context numbered latest_subframe
+  logic current_report;                // it has no context, and an abort is reported at once
+  logic [7:0] current_tag;
+  logic abort_current;
+  logic abort_rx;
+  logic abort_queued;
+  logic start_rx;
+  logic start_queued;
+  logic start_refused;
+  logic start_replaces;                // a queued reception in error is reported and replaced
+  logic report_start;
+
+  // Reports
+  logic report_push;
+  logic [15:0] report_status;
+  logic [2:0] report_count;
+  logic report_room;                   // room for a reception that may wait
 
   // A AND B
   logic ab_clearing;
@@ -138,37 +177,92 @@
   assign ab_free = !dec_active && !ab_clearing;
   assign llr_free = !llr_busy && !dec_start && (start_recent == 2'd0);
 
+  assign rx_owns_beat = rx_busy && (dm_subframe == rx_subframe);
+  assign queued_owns_beat = queued_busy && (dm_subframe == queued_subframe);
+
+  // A context changes hands only in a cycle without a start or an abort.
   assign rx_handover = rx_busy && !rx_error && rx_symbols_done && rx_harq_done && rx_configured && ab_free
-                       && !dematcher_busy && !dec_busy && (start_recent == 2'd0);
-  assign rx_finish = rx_busy && rx_error && rx_symbols_done && !(open && !dec_active) && !dematcher_busy && !dec_active;
+                       && !dematcher_busy && !dec_busy && (start_recent == 2'd0)
+                       && !rx_start && !rx_abort && !fab_abort;
+
+  // A reception that ends while a transport block decodes never had A and B, the dematcher or
+  // the soft-bit input, so it ends without waiting for that decode.
+  assign rx_finish = rx_busy && rx_error && rx_symbols_done && report_room
+                     && (dec_active || (!open && !dematcher_busy))
+                     && !rx_start && !rx_abort && !fab_abort;
+  assign rx_leave = rx_handover || rx_finish;
+
+  // Starts and aborts
+  assign accepted = (subframe_id != latest_subframe);
+  assign start_rx = rx_start && accepted && rx_desc.decode && !rx_busy;
+  assign start_queued = rx_start && accepted && rx_desc.decode && rx_busy && (!queued_busy || queued_error);
+  assign start_refused = rx_start && accepted && rx_desc.decode && rx_busy && queued_busy && !queued_error;
+  assign start_replaces = start_queued && queued_busy;
+  assign report_start = rx_start && !(accepted && rx_desc.decode);
+
+  // An abort in the cycle of rx_start belongs to the starting subframe.
+  assign abort_current = rx_abort && !rx_start && current_context;
+  assign abort_rx = abort_current && rx_busy && (rx_subframe == latest_subframe);
+  assign abort_queued = abort_current && queued_busy && (queued_subframe == latest_subframe);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       rx_busy <= 1'b0;
-      rx_current <= 1'b0;
+      rx_subframe <= '0;
       rx_symbols_done <= 1'b0;
       rx_harq_done <= 1'b0;
       rx_configured <= 1'b0;
       rx_config_pending <= 1'b0;
       rx_error <= 1'b0;
       rx_cause <= '0;
+      queued_busy <= 1'b0;
+      queued_subframe <= '0;
+      queued_error <= 1'b0;
+      queued_cause <= '0;
+      latest_subframe <= '0;
+      current_context <= 1'b0;
+      current_report <= 1'b0;
       ev_overrun <= 1'b0;
     end else begin
-      ev_overrun <= rx_start && rx_desc.decode && rx_busy;
+      ev_overrun <= start_refused;
+
+      // ingress subframe
       if (rx_start) begin
-        rx_current <= rx_desc.decode && !rx_busy;
+        latest_subframe <= subframe_id;
+        current_context <= start_rx || start_queued;
+        current_report <= report_start && !rx_abort;
+        current_tag <= rx_desc.tag;
+      end else if (rx_abort) begin
+        current_context <= 1'b0;
+        current_report <= 1'b0;
       end
-      if (rx_start && rx_desc.decode && !rx_busy) begin
+
+      // reception
+      if (start_rx) begin
         rx <= '{rx_desc.tag, rx_desc.qam16, rx_desc.rv, rx_desc.rv_first, rx_desc.combine, rx_desc.k,
                 rx_desc.code_blocks, rx_desc.e, rx_desc.gamma};
         rx_busy <= 1'b1;
-        rx_symbols_done <= 1'b0;
-        rx_harq_done <= !rx_desc.combine;
+        rx_subframe <= subframe_id;
+        rx_symbols_done <= rx_abort;
+        rx_harq_done <= !rx_desc.combine || rx_abort;
+        rx_configured <= 1'b0;
+        rx_config_pending <= 1'b0;
+        rx_error <= rx_abort;
+        rx_cause <= rx_abort_cause;
+      end else if (rx_leave) begin
+        if (queued_busy) begin
+          rx <= queued;
+          rx_subframe <= queued_subframe;
+        end
+        rx_busy <= queued_busy;
+        rx_symbols_done <= queued_error;
+        rx_harq_done <= !queued.combine || queued_error;
         rx_configured <= 1'b0;
         rx_config_pending <= 1'b0;
-        rx_error <= 1'b0;
+        rx_error <= queued_error;
+        rx_cause <= queued_cause;
       end else begin
-        if (end_taken) begin
+        if (end_taken && rx_owns_beat) begin
           rx_symbols_done <= 1'b1;
         end
         if (packet_done && !dec_active && open) begin
@@ -185,31 +279,42 @@
           rx_configured <= 1'b1;
         end
         // A front-end reset reaches the reception as rx_abort from the ingress, and only while
-        // the subframe's REs still arrive; after that the transport block goes on. An abort of a
-        // later subframe that was refused here, or not decoded, leaves this reception alone.
-        // A reception already in error keeps its first cause, but still stops waiting for
-        // symbols that will not come.
-        if (rx_busy && ((rx_abort && rx_current) || fab_abort)) begin
+        // the subframe's REs still arrive; after that the transport block goes on. A reception
+        // already in error keeps its first cause, but still stops waiting for symbols.
+        if (rx_busy && (abort_rx || fab_abort)) begin
           if (!rx_error) begin
             rx_error <= 1'b1;
-            rx_cause <= (rx_abort && rx_current) ? rx_abort_cause : CAUSE_RESET;
+            rx_cause <= abort_rx ? rx_abort_cause : CAUSE_RESET;
           end
           rx_symbols_done <= 1'b1;
           rx_harq_done <= 1'b1;
         end
-        if (rx_handover || rx_finish) begin
-          rx_busy <= 1'b0;
-        end
+      end
+
+      // queued reception
+      if (start_queued) begin
+        queued <= '{rx_desc.tag, rx_desc.qam16, rx_desc.rv, rx_desc.rv_first, rx_desc.combine, rx_desc.k,
+                    rx_desc.code_blocks, rx_desc.e, rx_desc.gamma};
+        queued_busy <= 1'b1;
+        queued_subframe <= subframe_id;
+        queued_error <= rx_abort;
+        queued_cause <= rx_abort_cause;
+      end else if (rx_leave) begin
+        queued_busy <= 1'b0;
+      end else if (queued_busy && (abort_queued || fab_abort) && !queued_error) begin
+        queued_error <= 1'b1;
+        queued_cause <= abort_queued ? rx_abort_cause : CAUSE_RESET;
       end
     end
   end
 
-  assign harq_cancel = rx_abort && rx_current && rx_busy && !rx_error && !dec_active;
+  assign harq_cancel = abort_rx && !rx_error && !dec_active;
 
+  assign rx_writing = rx_busy && !rx_error && !rx_symbols_done && ab_free && rx_configured;
   assign config_start = rx_busy && !rx_configured && !rx_config_pending && ab_free && !dematcher_busy;
   assign config_k = rx.k;
-  assign dm_enable = rx_busy && !rx_error && !rx_symbols_done && ab_free && rx_configured;
-  assign dm_drop = !rx_busy || rx_error || rx_symbols_done;
+  assign dm_enable = rx_writing && rx_owns_beat;
+  assign dm_drop = rx_owns_beat ? (rx_error || rx_symbols_done) : !(queued_owns_beat && !queued_error);
   assign dm_rv = rx.rv;
 
   // A AND B CLEARING
@@ -224,7 +329,7 @@
       clear_ab_request <= 1'b1;
     end else begin
       clear_ab_request <= 1'b0;
-      if (dm_enable || (open && !dec_active)) begin
+      if (rx_writing || (open && !dec_active)) begin
         ab_dirty <= 1'b1;
       end
       if (rx_finish && ab_dirty) begin
@@ -431,6 +536,48 @@
     end
   end
 
+  // A combined subframe dropped before its packet (0, 0) was taken may still get that packet,
+  // since the HARQ memory cannot take back a packet that it has begun. Its tag is kept from the
+  // drop until 15 cycles after its report leaves, which covers the crossing of TB_STATUS and of
+  // the port, or until a subframe of the same tag starts.
+  logic [3:0] stale_hold;
+  logic stale_reported;
+  logic stale_drop;
+  logic [7:0] stale_drop_tag;
+
+  always_comb begin
+    stale_drop = 1'b1;
+    stale_drop_tag = rx.tag;
+    if (abort_rx && rx.combine && !rx_harq_done) begin
+      stale_drop_tag = rx.tag;
+    end else if (abort_queued && queued.combine && !queued_error) begin
+      stale_drop_tag = queued.tag;
+    end else if (start_refused && rx_desc.combine) begin
+      stale_drop_tag = rx_desc.tag;
+    end else begin
+      stale_drop = 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || (stale_hold != 4'd0 && (start_rx || start_queued) && rx_desc.tag == stale_tag)) begin
+      stale_hold <= '0;
+      stale_reported <= 1'b0;
+    end else if (stale_drop) begin
+      stale_hold <= 4'd15;
+      stale_reported <= 1'b0;
+      stale_tag <= stale_drop_tag;
+    end else if (stale_hold != 4'd0) begin
+      if (!stale_reported) begin
+        stale_reported <= ev_tb_done && ev_tb_status[12] && (ev_tb_status[7:0] == stale_tag);
+      end else begin
+        stale_hold <= stale_hold - 4'd1;
+      end
+    end
+  end
+
+  assign stale = (stale_hold != 4'd0);
+
   // DECODER COMMAND
   assign dec_k = dc.k;
   assign dec_first_cb = (dec_cb == 2'd0);
@@ -440,41 +587,81 @@
   assign tail_select = dec_active ? dec_cb[0] : 1'b0;
 
   // EVENTS
-  // A finished reception, or a subframe dropped for overrun, waits behind a finished decode.
-  logic rx_event_pending;
-  logic [15:0] rx_event_status;
+  // A subframe dropped with overrun is reported at once. Other reports of receptions that end
+  // in error, and of aborts of subframes without a context or of a replaced queued reception,
+  // wait in a queue behind the transport block that decodes, since each of those subframes
+  // started after it. At most one report enters a cycle. A queue of three or more leaves one
+  // a cycle even during a decode, so that the aborts that cannot wait always find room.
+  localparam int REPORT_DEPTH = 4;
+
+  logic [15:0] report_queue [REPORT_DEPTH];
+  logic report_queue_push;
+  logic report_pop;
+  logic [1:0] report_slot;             // where a report enters; the queue never holds five
   logic overrun_pending;
-  logic [7:0] overrun_tag;
+  logic [15:0] overrun_status;
+
+  assign report_push = rx_finish || start_refused || (rx_abort && (rx_start ? report_start : current_report))
+                       || start_replaces;
+  assign report_queue_push = report_push && (report_status[15:13] != CAUSE_OVERRUN);
+  assign report_room = (report_count < 3'd2);
+  assign report_slot = report_pop ? 2'(report_count - 3'd1) : 2'(report_count);
+  assign report_pop = (report_count != 3'd0) && !dec_finish && !overrun_pending
+                      && (!dec_active || report_count >= 3'd3);
+
+  always_comb begin
+    if (rx_finish) begin
+      report_status = {rx_cause, 1'b1, 3'b000, 1'b0, rx.tag};
+    end else if (start_refused) begin
+      report_status = {CAUSE_OVERRUN, 1'b1, 3'b000, 1'b0, rx_desc.tag};
+    end else if (start_replaces) begin
+      report_status = {queued_cause, 1'b1, 3'b000, 1'b0, queued.tag};
+    end else begin
+      report_status = {rx_abort_cause, 1'b1, 3'b000, 1'b0, rx_start ? rx_desc.tag : current_tag};
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       ev_tb_done <= 1'b0;
-      rx_event_pending <= 1'b0;
+      report_count <= '0;
       overrun_pending <= 1'b0;
     end else begin
-      ev_tb_done <= 1'b0;
-      if (rx_finish) begin
-        rx_event_pending <= 1'b1;
-        rx_event_status <= {rx_cause, 1'b1, 3'b000, 1'b0, rx.tag};
-      end
-      if (rx_start && rx_desc.decode && rx_busy) begin
-        overrun_pending <= 1'b1;
-        overrun_tag <= rx_desc.tag;
-      end
+      ev_tb_done <= dec_finish || overrun_pending || report_pop;
       if (dec_finish) begin
-        ev_tb_done <= 1'b1;
         ev_tb_status <= {dec_error ? dec_cause : 3'd0, dec_error, crc_b, crc_a && !dec_error, dc.tag};
-      end else if (rx_event_pending) begin
-        ev_tb_done <= 1'b1;
-        ev_tb_status <= rx_event_status;
-        rx_event_pending <= 1'b0;
       end else if (overrun_pending) begin
-        ev_tb_done <= 1'b1;
-        ev_tb_status <= {CAUSE_OVERRUN, 1'b1, 3'b000, 1'b0, overrun_tag};
+        ev_tb_status <= overrun_status;
+      end else if (report_pop) begin
+        ev_tb_status <= report_queue[0];
+      end
+
+      if (report_push && !report_queue_push) begin
+        overrun_pending <= 1'b1;
+        overrun_status <= report_status;
+      end else if (!dec_finish) begin
         overrun_pending <= 1'b0;
       end
+
+      for (int i = 0; i < REPORT_DEPTH - 1; i++) begin
+        if (report_pop) begin
+          report_queue[i] <= report_queue[i + 1];
+        end
+      end
+      if (report_queue_push) begin
+        report_queue[report_slot] <= report_status;
+      end
+      report_count <= report_count + {2'd0, report_queue_push} - {2'd0, report_pop};
+    end
+  end
+
+`ifndef SYNTHESIS
+  always @(posedge clk) begin
+    if (!rst && report_queue_push && !report_pop && report_count == 3'(REPORT_DEPTH)) begin
+      $error("transport block report queue overflow");
     end
   end
+`endif
 
   assign dec_busy_any = dec_active;
 
--- a/rtl/psrx_scheduler_harq.sv
+++ b/rtl/psrx_scheduler_harq.sv
@@ -31,6 +31,8 @@
   output logic packet_error,           // pulse with packet_done: wrong packet or length
 
   input  logic cancel,                 // the expected packet is dropped
+  input  logic stale,                  // a packet (0, 0) under stale_tag is dropped
+  input  logic [7:0] stale_tag,
   input  logic flush,                  // the fabric side has been reset
   output logic busy
 );
@@ -63,6 +65,8 @@
   logic beat_ends;
   logic [3:0] next_symbol;
   logic [14:0] next_first;
+  logic purging;                       // a stale packet runs out
+  logic purge_start;
 
   assign values_total = qam16 ? {vectors, 2'b00} : {1'b0, vectors, 1'b0};
 
@@ -92,7 +96,7 @@
   assign beat_present = (state == TAKE) && in_packet && si_valid;
   assign advance = beat_present && lane_kept && !skipping && (queue_room || !keep_value);
   assign beat_ends = beat_present && (!lane_kept || (advance && lane_is_last));
-  assign si_ready = beat_ends;
+  assign si_ready = beat_ends || (purging && si_valid);
   assign next_symbol = symbol + 4'd1;
   assign next_first = first_of(next_symbol, residue[3:0]);
 
@@ -213,7 +217,7 @@
     end
 
     // The first beat's user field is checked a cycle before its first lane moves.
-    if (state == TAKE && si_valid && !in_packet) begin
+    if (state == TAKE && si_valid && !in_packet && !purging && !purge_start) begin
       in_packet <= 1'b1;
       bad <= (si_user[7:0] != expect_tag) || (si_user[9:8] != expect_cb) || (si_user[10] != expect_tx);
       offset <= first_offset;
@@ -223,6 +227,21 @@
     end
   end
 
+  // STALE PACKET
+  // A packet (0, 0) under the stale tag at the head of the port, outside a packet, is taken to its
+  // end and its values dropped, ahead of any expectation.
+  assign purge_start = stale && si_valid && !in_packet && !purging && (si_user[10:0] == {3'b000, stale_tag});
+
+  always_ff @(posedge clk) begin
+    if (rst || flush) begin
+      purging <= 1'b0;
+    end else if (purge_start) begin
+      purging <= 1'b1;
+    end else if (si_valid && si_last) begin
+      purging <= 1'b0;
+    end
+  end
+
   assign busy = (state != CLOSED) || (queue_count != 2'd0);
 
 endmodule
--- a/rtl/psrx_softbit_in.sv
+++ b/rtl/psrx_softbit_in.sv
@@ -28,11 +28,17 @@
   localparam int ENTRY_WIDTH = 128 + 16 + 1 + 11;
 
   // FIFO
-  // The port writes straight into the FIFO, and tready is its write ready.
+  // The port writes straight into the FIFO, and tready is its write ready
+  // unless the rest of a cut packet is being dropped.
   // Two entries: the fabric refills one while the core drains the other, one
   // lane a cycle in 16 core cycles, so beats pass without waiting for the
   // pointers' round trip.
   logic [ENTRY_WIDTH-1:0] read_data;
+  logic write_valid;
+  logic write_ready;
+  logic write_open;
+  logic packet_open;                     // a beat without tlast has been taken
+  logic cut;                             // the rest of a cut packet is dropped
 
   /* verilator lint_off PINCONNECTEMPTY */
   psrx_async_fifo #(
@@ -41,11 +47,11 @@
   ) u_fifo (
     .write_clk(fab_clk),
     .write_rst(fab_rst),
-    .write_valid(fab_si_tvalid),
-    .write_ready(fab_si_tready),
+    .write_valid(write_valid),
+    .write_ready(write_ready),
     .write_data({fab_si_tuser[10:0], fab_si_tlast, fab_si_tkeep, fab_si_tdata}),
-    .write_bits({ENTRY_WIDTH{fab_si_tvalid}}),
-    .write_open(),
+    .write_bits({ENTRY_WIDTH{write_valid}}),
+    .write_open(write_open),
     .write_free(),
     .write_abort(),
     .read_clk(clk),
@@ -58,6 +64,25 @@
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
+  // CUT PACKET
+  // A packet that the port was taking when it closed for a core reset has lost its first beats
+  // with the FIFO. Once the port opens again, the rest of it is taken to tlast and dropped, so
+  // that the core never sees a packet without its start.
+  assign write_valid = fab_si_tvalid & ~cut;
+  assign fab_si_tready = cut ? write_open : write_ready;
+
+  always_ff @(posedge fab_clk) begin
+    if (fab_rst) begin
+      packet_open <= 1'b0;
+      cut <= 1'b0;
+    end else if (fab_si_tvalid && fab_si_tready) begin
+      packet_open <= !fab_si_tlast;
+      cut <= cut && !fab_si_tlast;
+    end else if (!write_open && packet_open) begin
+      cut <= 1'b1;
+    end
+  end
+
   // CORE SIDE
   assign si_data = read_data[127:0];
   assign si_keep = read_data[143:128];
