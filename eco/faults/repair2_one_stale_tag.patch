deliberate test bug: every drop of another tag takes the first stale tag
entry, so a second drop overwrites the first one's tag while its report
still waits.
--- a/eco/rtl_repair2.patch
+++ b/eco/rtl_repair2.patch
@@ -561,7 +561,7 @@
 +    stale_take = stale_same;
 +    if (stale_same == '0) begin
 +      for (int i = 0; i < STALE_TAGS; i++) begin
-+        stale_take[i] = stale_free[i] && !found;
++        stale_take[i] = (i == 0);
 +        found = found || stale_free[i];
 +      end
 +    end
