deliberate test bug: the decode of unmapped configuration addresses leaves
address[3] out, so 0x028 (and every word whose only set bit in [4:2] is
bit 3, under bit 5) answers OKAY in place of SLVERR.
--- a/eco/rtl_slverr.patch
+++ b/eco/rtl_slverr.patch
@@ -14,7 +14,7 @@
 +  logic read_unmapped;
 +
 +  function automatic logic unmapped(input logic [11:2] address);
-+    unmapped = (address[11:7] != 5'd0) | (address[5] & (address[4:2] != 3'd0));
++    unmapped = (address[11:7] != 5'd0) | (address[5] & ({address[4], address[2]} != 2'd0));
 +  endfunction
 +
 +  assign bresp = {bvalid & unmapped(write_address), 1'b0};
