deliberate test bug: the flush of a dropped subframe reaches neither the
IDFT nor the demapper, so its held symbols keep their number, which the
next subframes take again.
--- a/eco/rtl_repair2.patch
+++ b/eco/rtl_repair2.patch
@@ -32,7 +32,7 @@
      .eq_symbol(eq_symbol),
      .eq_gain(eq_gain),
      .eq_subframe(subframe_id),
-+    .flush_subframe(subframe_flush),
++    .flush_subframe(1'b0),
      .td_valid(td_valid),
      .td_ready(td_ready),
      .td_data(td_data),
@@ -95,7 +95,7 @@
      .td_gain(td_gain),
      .td_subframe(td_subframe),
 +    .td_dropped(td_dropped),
-+    .flush_subframe(subframe_flush),
++    .flush_subframe(1'b0),
 +    .flush_id(subframe_id),
      .sb_valid(sb_valid),
      .sb_ready(sb_ready),
