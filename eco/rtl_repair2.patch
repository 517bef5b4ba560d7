--- a/rtl/psrx.sv
+++ b/rtl/psrx.sv
@@ -196,7 +196,9 @@ module psrx (
   psrx_pkg::descriptor_t rx_desc;
   logic rx_abort;
   logic [2:0] rx_abort_cause;
+  logic rx_accepted;
   logic [1:0] subframe_id;
+  logic subframe_flush;
   logic eq_valid;
   logic eq_ready;
   logic [31:0] eq_data;
@@ -229,7 +231,9 @@ module psrx (
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .rx_accepted(rx_accepted),
     .subframe_id(subframe_id),
+    .subframe_flush(subframe_flush),
     .eq_valid(eq_valid),
     .eq_ready(eq_ready),
     .eq_data(eq_data),
@@ -259,6 +263,7 @@ module psrx (
   logic [3:0] td_symbol;
   logic [15:0] td_gain;
   logic [1:0] td_subframe;
+  logic td_dropped;
   logic idft_idle;
   logic idft_st0_en;
   logic idft_st0_we;
@@ -284,6 +289,7 @@ module psrx (
     .eq_symbol(eq_symbol),
     .eq_gain(eq_gain),
     .eq_subframe(subframe_id),
+    .flush_subframe(subframe_flush),
     .td_valid(td_valid),
     .td_ready(td_ready),
     .td_data(td_data),
@@ -293,6 +299,7 @@ module psrx (
     .td_symbol(td_symbol),
     .td_gain(td_gain),
     .td_subframe(td_subframe),
+    .td_dropped(td_dropped),
     .idft_idle(idft_idle),
     .staging_own(staging_own),
     .idft_st0_en(idft_st0_en),
@@ -366,7 +373,9 @@ module psrx (
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .rx_accepted(rx_accepted),
     .subframe_id(subframe_id),
+    .subframe_flush(subframe_flush),
     .td_valid(td_valid),
     .td_ready(td_ready),
     .td_data(td_data),
@@ -376,6 +385,7 @@ module psrx (
     .td_symbol(td_symbol),
     .td_gain(td_gain),
     .td_subframe(td_subframe),
+    .td_dropped(td_dropped),
     .idft_idle(idft_idle),
     .sb_valid(sb_valid),
     .sb_ready(sb_ready),
--- a/rtl/psrx_backend.sv
+++ b/rtl/psrx_backend.sv
@@ -8,7 +8,9 @@ module psrx_backend (
   input  psrx_pkg::descriptor_t rx_desc,
   input  logic rx_abort,
   input  logic [2:0] rx_abort_cause,
+  input  logic rx_accepted,
   input  logic [1:0] subframe_id,
+  input  logic subframe_flush,
 
   // despread samples
   input  logic td_valid,
@@ -22,6 +24,7 @@ module psrx_backend (
   input  logic [3:0] td_symbol,
   input  logic [15:0] td_gain,
   input  logic [1:0] td_subframe,
+  input  logic td_dropped,
   input  logic idft_idle,
 
   // soft values to the soft-bit output
@@ -111,6 +114,7 @@ module psrx_backend (
   logic [14:0] dm_e;
   logic end_taken;
   logic [1:0] dm_subframe;
+  logic dm_dropped;
 
   psrx_demapper u_demapper (
     .clk(clk),
@@ -124,6 +128,9 @@ module psrx_backend (
     .td_symbol(td_symbol),
     .td_gain(td_gain),
     .td_subframe(td_subframe),
+    .td_dropped(td_dropped),
+    .flush_subframe(subframe_flush),
+    .flush_id(subframe_id),
     .sb_valid(sb_valid),
     .sb_ready(sb_ready),
     .sb_llr(sb_llr),
@@ -142,7 +149,8 @@ module psrx_backend (
     .dm_qam16(dm_qam16),
     .dm_e(dm_e),
     .end_taken(end_taken),
-    .subframe(dm_subframe)
+    .subframe(dm_subframe),
+    .dropped(dm_dropped)
   );
 
   // SCHEDULER
@@ -175,8 +183,8 @@ module psrx_backend (
   logic packet_done;
   logic packet_error;
   logic harq_cancel;
-  logic stale;
-  logic [7:0] stale_tag;
+  logic [psrx_pkg::STALE_TAGS-1:0] stale;
+  logic [psrx_pkg::STALE_TAGS-1:0][7:0] stale_tag;
   logic harq_busy;
 
   psrx_scheduler u_scheduler (
@@ -186,10 +194,12 @@ module psrx_backend (
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .rx_accepted(rx_accepted),
     .subframe_id(subframe_id),
     .fab_abort(fab_abort),
     .end_taken(end_taken),
     .dm_subframe(dm_subframe),
+    .dm_dropped(dm_dropped),
     .idft_idle(idft_idle),
     .config_start(config_start),
     .config_k(config_k),
--- a/rtl/psrx_demapper.sv
+++ b/rtl/psrx_demapper.sv
@@ -15,6 +15,9 @@ module psrx_demapper (
   input  logic [3:0] td_symbol,
   input  logic [15:0] td_gain,
   input  logic [1:0] td_subframe,
+  input  logic td_dropped,
+  input  logic flush_subframe,         // the subframe numbered flush_id is dropped
+  input  logic [1:0] flush_id,
 
   output logic sb_valid,
   input  logic sb_ready,
@@ -37,7 +40,8 @@ module psrx_demapper (
   output logic [14:0] dm_e,
 
   output logic end_taken,      // the subframe's last beat has left
-  output logic [1:0] subframe  // the subframe of every beat in the demapper
+  output logic [1:0] subframe, // the subframe of every beat in the demapper
+  output logic dropped         // that subframe has been dropped
 );
 
   // Numerators of the scale quotient: 16 a 65536 2^18 / 2^24 for QPSK and 16 a1 65536 2^19 / 2^24
@@ -70,8 +74,12 @@ module psrx_demapper (
   always_ff @(posedge clk) begin
     if (rst) begin
       subframe <= '0;
+      dropped <= 1'b0;
     end else if (context_load) begin
       subframe <= td_subframe;
+      dropped <= flush_subframe && (td_subframe == flush_id);
+    end else if (flush_subframe && subframe == flush_id) begin
+      dropped <= 1'b1;
     end
   end
 
@@ -136,7 +144,7 @@ module psrx_demapper (
         WAIT_SYMBOL: begin
           if (context_load) begin
             setup_state <= WARM_UP;
-          end else if (td_valid && td_first && !pipe_busy && td_symbol != 4'd0) begin
+          end else if (td_valid && td_first && !td_dropped && !pipe_busy && td_symbol != 4'd0) begin
             setup_state <= NORMALIZE;
           end
         end
@@ -165,7 +173,7 @@ module psrx_demapper (
     end
   end
 
-  assign context_load = (setup_state == WAIT_SYMBOL) && td_valid && td_first && td_symbol == 4'd0
+  assign context_load = (setup_state == WAIT_SYMBOL) && td_valid && td_first && !td_dropped && td_symbol == 4'd0
                         && !pipe_busy && queue_empty;
 
   always_ff @(posedge clk) begin
@@ -219,8 +227,10 @@ module psrx_demapper (
   assign last_value = qam16 ? (value_index == 2'd3) : (value_index == 2'd1);
   assign front_hold = front_valid[1] && !last_value;
   assign front_go = !stall && !front_hold;
-  assign accept = td_valid && td_ready;
-  assign td_ready = (setup_state == RUN) && front_go;
+  // A symbol of a dropped subframe that has not begun here is taken and dropped whole. One
+  // already begun is demapped to its end, so no soft-bit packet is cut short.
+  assign accept = td_valid && (setup_state == RUN) && front_go;
+  assign td_ready = ((setup_state == RUN) && front_go) || ((setup_state == WAIT_SYMBOL) && td_dropped);
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/psrx_frontend.sv
+++ b/rtl/psrx_frontend.sv
@@ -22,7 +22,9 @@ module psrx_frontend (
   output psrx_pkg::descriptor_t rx_desc,
   output logic rx_abort,
   output logic [2:0] rx_abort_cause,
+  output logic rx_accepted,
   output logic [1:0] subframe_id,
+  output logic subframe_flush,         // the subframe numbered subframe_id is dropped
 
   // EQUALIZED SAMPLES
   output logic eq_valid,
@@ -49,7 +51,6 @@ module psrx_frontend (
 );
 
   logic subframe_start;
-  logic subframe_flush;
   logic receiving;
   logic [9:0] points;
   logic dmrs_start;
@@ -101,6 +102,7 @@ module psrx_frontend (
     .rx_desc(rx_desc),
     .rx_abort(rx_abort),
     .rx_abort_cause(rx_abort_cause),
+    .rx_accepted(rx_accepted),
     .subframe_id(subframe_id),
     .ev_overrun(ev_overrun),
     .ev_skipped(ev_skipped),
--- a/rtl/psrx_idft.sv
+++ b/rtl/psrx_idft.sv
@@ -16,6 +16,7 @@ module psrx_idft (
   input  logic [3:0] eq_symbol,
   input  logic [15:0] eq_gain,
   input  logic [1:0] eq_subframe,
+  input  logic flush_subframe,         // the subframe numbered eq_subframe is dropped
 
   // DESPREAD SAMPLES
   output logic td_valid,
@@ -27,6 +28,7 @@ module psrx_idft (
   output logic [3:0] td_symbol,
   output logic [15:0] td_gain,
   output logic [1:0] td_subframe,
+  output logic td_dropped,             // the symbol's subframe has been dropped
 
   output logic idft_idle,
 
@@ -60,6 +62,7 @@ module psrx_idft (
   logic [3:0] held_symbol;
   logic [15:0] held_gain;
   logic [1:0] held_subframe;
+  logic held_dropped;
   logic fill_select;
   logic engine_select;
 
@@ -135,6 +138,7 @@ module psrx_idft (
       holding <= {EMPTY, EMPTY};
       fill_select <= 1'b0;
       engine_select <= 1'b0;
+      held_subframe <= '0;
     end else begin
       if (beat && eq_first) begin
         holding[fill_select] <= FILLING;
@@ -160,9 +164,29 @@ module psrx_idft (
   assign idft_idle = (holding[0] == EMPTY) && (holding[1] == EMPTY);
 
   // SUBFRAME OF THE READOUT
+  // A flush marks the held symbols of its subframe, and the readout carries the mark, so
+  // the demapper drops them even when the number has been given to a later subframe.
+  logic flush_held;
+
+  assign flush_held = flush_subframe && (held_subframe == eq_subframe);
+
   always_ff @(posedge clk) begin
-    if (engine_start) begin
-      td_subframe <= held_subframe;
+    if (rst) begin
+      held_dropped <= 1'b0;
+      td_subframe <= '0;
+      td_dropped <= 1'b0;
+    end else begin
+      if (beat && eq_first) begin
+        held_dropped <= flush_subframe;
+      end else if (flush_held) begin
+        held_dropped <= 1'b1;
+      end
+      if (engine_start) begin
+        td_subframe <= held_subframe;
+        td_dropped <= held_dropped || flush_held;
+      end else if (flush_subframe && td_subframe == eq_subframe) begin
+        td_dropped <= 1'b1;
+      end
     end
   end
 
--- a/rtl/psrx_ingress.sv
+++ b/rtl/psrx_ingress.sv
@@ -22,6 +22,7 @@ module psrx_ingress (
   output psrx_pkg::descriptor_t rx_desc,
   output logic rx_abort,
   output logic [2:0] rx_abort_cause,
+  output logic rx_accepted,            // with rx_start: the subframe was accepted
   output logic [1:0] subframe_id,      // the newest accepted subframe, valid with rx_start
   output logic ev_overrun,
   output logic ev_skipped,
@@ -232,10 +233,14 @@ module psrx_ingress (
   // cycle, and an overrun found at the strobe is reported a cycle after the start.
   // subframe_id steps on the edge that restarts the equalizer, so every sample the
   // equalizer sends from then on carries the new number, and a take dropped at the
-  // strobe leaves the number alone.
+  // strobe leaves the number alone. A subframe that follows a dropped one takes the
+  // dropped one's number again: the flush marks every value of that number as dropped
+  // wherever it is held, so a number is in use only by subframes received in full,
+  // and the values of one can never carry the number of the next.
   logic take_pending;
   logic late_overrun_pending;
   logic late_overrun_now;
+  logic number_used;                    // subframe_id belongs to a subframe not dropped
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -243,6 +248,7 @@ module psrx_ingress (
       late_overrun_pending <= 1'b0;
       late_overrun_now <= 1'b0;
       rx_start <= 1'b0;
+      rx_accepted <= 1'b0;
       desc_pop <= 1'b0;
       rx_abort <= 1'b0;
       ev_overrun <= 1'b0;
@@ -250,20 +256,23 @@ module psrx_ingress (
       subframe_start <= 1'b0;
       subframe_flush <= 1'b0;
       subframe_id <= '0;
+      number_used <= 1'b0;
     end else begin
       take_pending <= take_event;
       late_overrun_pending <= late_overrun_event;
       late_overrun_now <= late_overrun_pending;
       rx_start <= take_pending;
+      rx_accepted <= subframe_start;
       desc_pop <= take_pending;
       rx_abort <= abort_event || late_overrun_now;
       ev_overrun <= (abort_event && abort_cause == CAUSE_OVERRUN) || late_overrun_now;
       ev_skipped <= skip_event;
       subframe_start <= accept_event;
       subframe_flush <= abort_event;
-      if (subframe_start) begin
+      if (subframe_start && number_used && !subframe_flush) begin
         subframe_id <= subframe_id + 2'd1;
       end
+      number_used <= subframe_start || (number_used && !subframe_flush);
     end
     if (abort_event) begin
       rx_abort_cause <= abort_cause;
--- a/rtl/psrx_pkg.sv
+++ b/rtl/psrx_pkg.sv
@@ -17,6 +17,12 @@ package psrx_pkg;
   localparam int EXTRINSIC_WIDTH = 9;
   localparam int ITERATIONS = 8;
 
+  // STALE PACKET TAGS
+  // A dropped subframe's tag is kept until shortly after its report. Seven reports can
+  // wait (four queued, two receptions and an overrun), and at most two drops fall within
+  // the 15 cycles that follow a report, since subframe strobes are 1,100 fe_clk cycles apart.
+  localparam int STALE_TAGS = 9;
+
   // SISO WINDOW LENGTH
   // Every value from 12 to 24 is a complete decoder. The first synthesis gave
   // 127,477 cells at 16, far above the planned 50,000, so the smallest is used.
--- a/rtl/psrx_scheduler.sv
+++ b/rtl/psrx_scheduler.sv
@@ -9,10 +9,12 @@ module psrx_scheduler (
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic rx_abort,
   input  logic [2:0] rx_abort_cause,
+  input  logic rx_accepted,
   input  logic [1:0] subframe_id,
   input  logic fab_abort,
   input  logic end_taken,
   input  logic [1:0] dm_subframe,      // the subframe of the demapper's beats and of end_taken
+  input  logic dm_dropped,             // that subframe was dropped at the ingress
   input  logic idft_idle,
 
   // dematcher
@@ -47,8 +49,8 @@ module psrx_scheduler (
   input  logic packet_done,
   input  logic packet_error,
   output logic harq_cancel,            // the reception that the soft-bit input serves is dropped
-  output logic stale,                  // a packet (0, 0) under stale_tag is to be dropped
-  output logic [7:0] stale_tag,
+  output logic [psrx_pkg::STALE_TAGS-1:0] stale,      // a packet (0, 0) under stale_tag is to be dropped
+  output logic [psrx_pkg::STALE_TAGS-1:0][7:0] stale_tag,
   input  logic harq_busy,
 
   output logic staging_own,
@@ -102,9 +104,12 @@ module psrx_scheduler (
   // The reception owns A and B, the dematcher configuration and the (0, 0) expectation. A
   // subframe that starts while it is open waits as the queued reception, whose beats reach
   // the demapper only after those of the reception. Both carry the ingress subframe number,
-  // so beats of a subframe that no longer has a context are dropped.
+  // so beats of a subframe that no longer has a context are dropped. A context whose
+  // subframe was dropped at the ingress owns no beats, since the next subframe can take
+  // its number.
   context_t rx;
   logic rx_busy;
+  logic rx_live;
   logic [1:0] rx_subframe;
   logic rx_symbols_done;
   logic rx_harq_done;
@@ -120,6 +125,7 @@ module psrx_scheduler (
 
   context_t queued;
   logic queued_busy;
+  logic queued_live;
   logic [1:0] queued_subframe;
   logic queued_error;
   logic [2:0] queued_cause;
@@ -177,8 +183,8 @@ module psrx_scheduler (
   assign ab_free = !dec_active && !ab_clearing;
   assign llr_free = !llr_busy && !dec_start && (start_recent == 2'd0);
 
-  assign rx_owns_beat = rx_busy && (dm_subframe == rx_subframe);
-  assign queued_owns_beat = queued_busy && (dm_subframe == queued_subframe);
+  assign rx_owns_beat = rx_busy && rx_live && !dm_dropped && (dm_subframe == rx_subframe);
+  assign queued_owns_beat = queued_busy && queued_live && !dm_dropped && (dm_subframe == queued_subframe);
 
   // A context changes hands only in a cycle without a start or an abort.
   assign rx_handover = rx_busy && !rx_error && rx_symbols_done && rx_harq_done && rx_configured && ab_free
@@ -193,7 +199,7 @@ module psrx_scheduler (
   assign rx_leave = rx_handover || rx_finish;
 
   // Starts and aborts
-  assign accepted = (subframe_id != latest_subframe);
+  assign accepted = rx_accepted;
   assign start_rx = rx_start && accepted && rx_desc.decode && !rx_busy;
   assign start_queued = rx_start && accepted && rx_desc.decode && rx_busy && (!queued_busy || queued_error);
   assign start_refused = rx_start && accepted && rx_desc.decode && rx_busy && queued_busy && !queued_error;
@@ -202,12 +208,13 @@ module psrx_scheduler (
 
   // An abort in the cycle of rx_start belongs to the starting subframe.
   assign abort_current = rx_abort && !rx_start && current_context;
-  assign abort_rx = abort_current && rx_busy && (rx_subframe == latest_subframe);
-  assign abort_queued = abort_current && queued_busy && (queued_subframe == latest_subframe);
+  assign abort_rx = abort_current && rx_busy && rx_live && (rx_subframe == latest_subframe);
+  assign abort_queued = abort_current && queued_busy && queued_live && (queued_subframe == latest_subframe);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       rx_busy <= 1'b0;
+      rx_live <= 1'b0;
       rx_subframe <= '0;
       rx_symbols_done <= 1'b0;
       rx_harq_done <= 1'b0;
@@ -216,6 +223,7 @@ module psrx_scheduler (
       rx_error <= 1'b0;
       rx_cause <= '0;
       queued_busy <= 1'b0;
+      queued_live <= 1'b0;
       queued_subframe <= '0;
       queued_error <= 1'b0;
       queued_cause <= '0;
@@ -242,6 +250,7 @@ module psrx_scheduler (
         rx <= '{rx_desc.tag, rx_desc.qam16, rx_desc.rv, rx_desc.rv_first, rx_desc.combine, rx_desc.k,
                 rx_desc.code_blocks, rx_desc.e, rx_desc.gamma};
         rx_busy <= 1'b1;
+        rx_live <= !rx_abort;
         rx_subframe <= subframe_id;
         rx_symbols_done <= rx_abort;
         rx_harq_done <= !rx_desc.combine || rx_abort;
@@ -255,6 +264,7 @@ module psrx_scheduler (
           rx_subframe <= queued_subframe;
         end
         rx_busy <= queued_busy;
+        rx_live <= queued_busy && queued_live;
         rx_symbols_done <= queued_error;
         rx_harq_done <= !queued.combine || queued_error;
         rx_configured <= 1'b0;
@@ -281,6 +291,9 @@ module psrx_scheduler (
         // A front-end reset reaches the reception as rx_abort from the ingress, and only while
         // the subframe's REs still arrive; after that the transport block goes on. A reception
         // already in error keeps its first cause, but still stops waiting for symbols.
+        if (abort_rx) begin
+          rx_live <= 1'b0;
+        end
         if (rx_busy && (abort_rx || fab_abort)) begin
           if (!rx_error) begin
             rx_error <= 1'b1;
@@ -296,14 +309,21 @@ module psrx_scheduler (
         queued <= '{rx_desc.tag, rx_desc.qam16, rx_desc.rv, rx_desc.rv_first, rx_desc.combine, rx_desc.k,
                     rx_desc.code_blocks, rx_desc.e, rx_desc.gamma};
         queued_busy <= 1'b1;
+        queued_live <= !rx_abort;
         queued_subframe <= subframe_id;
         queued_error <= rx_abort;
         queued_cause <= rx_abort_cause;
       end else if (rx_leave) begin
         queued_busy <= 1'b0;
-      end else if (queued_busy && (abort_queued || fab_abort) && !queued_error) begin
-        queued_error <= 1'b1;
-        queued_cause <= abort_queued ? rx_abort_cause : CAUSE_RESET;
+        queued_live <= 1'b0;
+      end else begin
+        if (abort_queued) begin
+          queued_live <= 1'b0;
+        end
+        if (queued_busy && (abort_queued || fab_abort) && !queued_error) begin
+          queued_error <= 1'b1;
+          queued_cause <= abort_queued ? rx_abort_cause : CAUSE_RESET;
+        end
       end
     end
   end
@@ -537,11 +557,16 @@ module psrx_scheduler (
   end
 
   // A combined subframe dropped before its packet (0, 0) was taken may still get that packet,
-  // since the HARQ memory cannot take back a packet that it has begun. Its tag is kept from the
-  // drop until 15 cycles after its report leaves, which covers the crossing of TB_STATUS and of
-  // the port, or until a subframe of the same tag starts.
-  logic [3:0] stale_hold;
-  logic stale_reported;
+  // since the HARQ memory cannot take back a packet that it has begun. Each such tag is kept
+  // from the drop until 15 cycles after its report leaves, which covers the crossing of
+  // TB_STATUS and of the port, or until a subframe of the same tag starts.
+  localparam int STALE_TAGS = psrx_pkg::STALE_TAGS;
+
+  logic [3:0] stale_hold [STALE_TAGS];
+  logic [STALE_TAGS-1:0] stale_reported;
+  logic [STALE_TAGS-1:0] stale_same;
+  logic [STALE_TAGS-1:0] stale_free;
+  logic [STALE_TAGS-1:0] stale_take;
   logic stale_drop;
   logic [7:0] stale_drop_tag;
 
@@ -559,24 +584,54 @@ module psrx_scheduler (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (rst || (stale_hold != 4'd0 && (start_rx || start_queued) && rx_desc.tag == stale_tag)) begin
-      stale_hold <= '0;
-      stale_reported <= 1'b0;
-    end else if (stale_drop) begin
-      stale_hold <= 4'd15;
-      stale_reported <= 1'b0;
-      stale_tag <= stale_drop_tag;
-    end else if (stale_hold != 4'd0) begin
-      if (!stale_reported) begin
-        stale_reported <= ev_tb_done && ev_tb_status[12] && (ev_tb_status[7:0] == stale_tag);
-      end else begin
-        stale_hold <= stale_hold - 4'd1;
+  // A drop renews an entry of its own tag, or else takes the lowest free one.
+  always_comb begin
+    logic found;
+    found = 1'b0;
+    for (int i = 0; i < STALE_TAGS; i++) begin
+      stale_same[i] = stale[i] && (stale_tag[i] == stale_drop_tag);
+      stale_free[i] = !stale[i];
+    end
+    stale_take = stale_same;
+    if (stale_same == '0) begin
+      for (int i = 0; i < STALE_TAGS; i++) begin
+        stale_take[i] = stale_free[i] && !found;
+        found = found || stale_free[i];
+      end
+    end
+    if (!stale_drop) begin
+      stale_take = '0;
+    end
+  end
+
+  for (genvar i = 0; i < STALE_TAGS; i++) begin : g_stale
+    always_ff @(posedge clk) begin
+      if (rst || (stale[i] && (start_rx || start_queued) && rx_desc.tag == stale_tag[i])) begin
+        stale_hold[i] <= '0;
+        stale_reported[i] <= 1'b0;
+      end else if (stale_take[i]) begin
+        stale_hold[i] <= 4'd15;
+        stale_reported[i] <= 1'b0;
+        stale_tag[i] <= stale_drop_tag;
+      end else if (stale[i]) begin
+        if (!stale_reported[i]) begin
+          stale_reported[i] <= ev_tb_done && ev_tb_status[12] && (ev_tb_status[7:0] == stale_tag[i]);
+        end else begin
+          stale_hold[i] <= stale_hold[i] - 4'd1;
+        end
       end
     end
+
+    assign stale[i] = (stale_hold[i] != 4'd0);
   end
 
-  assign stale = (stale_hold != 4'd0);
+`ifndef SYNTHESIS
+  always @(posedge clk) begin
+    if (!rst && stale_drop && stale_take == '0) begin
+      $error("stale packet tags overflow");
+    end
+  end
+`endif
 
   // DECODER COMMAND
   assign dec_k = dc.k;
--- a/rtl/psrx_scheduler_harq.sv
+++ b/rtl/psrx_scheduler_harq.sv
@@ -31,8 +31,8 @@ module psrx_scheduler_harq (
   output logic packet_error,           // pulse with packet_done: wrong packet or length
 
   input  logic cancel,                 // the expected packet is dropped
-  input  logic stale,                  // a packet (0, 0) under stale_tag is dropped
-  input  logic [7:0] stale_tag,
+  input  logic [psrx_pkg::STALE_TAGS-1:0] stale,      // a packet (0, 0) under stale_tag is dropped
+  input  logic [psrx_pkg::STALE_TAGS-1:0][7:0] stale_tag,
   input  logic flush,                  // the fabric side has been reset
   output logic busy
 );
@@ -228,9 +228,18 @@ module psrx_scheduler_harq (
   end
 
   // STALE PACKET
-  // A packet (0, 0) under the stale tag at the head of the port, outside a packet, is taken to its
+  // A packet (0, 0) under a stale tag at the head of the port, outside a packet, is taken to its
   // end and its values dropped, ahead of any expectation.
-  assign purge_start = stale && si_valid && !in_packet && !purging && (si_user[10:0] == {3'b000, stale_tag});
+  logic stale_match;
+
+  always_comb begin
+    stale_match = 1'b0;
+    for (int i = 0; i < psrx_pkg::STALE_TAGS; i++) begin
+      stale_match = stale_match || (stale[i] && si_user[7:0] == stale_tag[i]);
+    end
+  end
+
+  assign purge_start = stale_match && si_valid && !in_packet && !purging && (si_user[10:8] == 3'b000);
 
   always_ff @(posedge clk) begin
     if (rst || flush) begin
