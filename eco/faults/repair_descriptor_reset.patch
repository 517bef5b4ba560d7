deliberate test bug: the cfg reset leaves the descriptor words as they
were, so DESC0 to DESC6 read back their written bits after cfg_rst_n.
--- a/eco/rtl_repair.patch
+++ b/eco/rtl_repair.patch
@@ -320,7 +320,7 @@
        always_ff @(posedge cfg_clk) begin
 -        if (write_enable && write_address[11:5] == 7'h02 && write_address[4:2] == 3'(bit_index / 32)
 +        if (cfg_rst) begin
-+          desc_stored[INDEX] <= 1'b0;
++          desc_stored[INDEX] <= desc_stored[INDEX];
 +        end else if (write_enable && write_address[11:5] == 7'h02 && write_address[4:2] == 3'(bit_index / 32)
              && write_strobe[(bit_index % 32) / 8]) begin
            desc_stored[INDEX] <= write_data[bit_index % 32];
