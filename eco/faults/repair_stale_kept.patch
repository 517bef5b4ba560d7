deliberate test bug: no dropped subframe's tag is kept, so a packet (0, 0)
of a combined subframe dropped before it was taken stays in the soft-bit
input port for the next transport block.
--- a/eco/rtl_repair.patch
+++ b/eco/rtl_repair.patch
@@ -764,7 +764,7 @@
 +  logic [7:0] stale_drop_tag;
 +
 +  always_comb begin
-+    stale_drop = 1'b1;
++    stale_drop = 1'b0;
 +    stale_drop_tag = rx.tag;
 +    if (abort_rx && rx.combine && !rx_harq_done) begin
 +      stale_drop_tag = rx.tag;
