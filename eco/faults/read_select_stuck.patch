deliberate test bug: the read select of the soft-bit input FIFO stays on
entry 0, so the core reads entry 0 in place of entry 1 and every second
beat of a packet is lost. Only that FIFO has 156-bit entries, so the
soft-bit output and decoded-block FIFOs, which also hold two, are left as
they are.

--- a/rtl/psrx_async_fifo.sv
+++ b/rtl/psrx_async_fifo.sv
@@ -97,7 +97,7 @@
 
   if (DEPTH > 1) begin : g_index
     assign write_index = write_binary[ADDRESS_WIDTH-1:0];
-    assign read_index = read_binary[ADDRESS_WIDTH-1:0];
+    assign read_index = (WIDTH == 156) ? '0 : read_binary[ADDRESS_WIDTH-1:0];
   end else begin : g_single
     assign write_index = 1'b0;
     assign read_index = 1'b0;
