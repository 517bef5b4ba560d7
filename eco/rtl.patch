--- a/rtl/psrx_softbit_in.sv
+++ b/rtl/psrx_softbit_in.sv
@@ -29,14 +29,15 @@
 
   // FIFO
   // The port writes straight into the FIFO, and tready is its write ready.
-  // One entry, a mailbox: the core drains a full beat one lane a cycle, in
-  // 16 core cycles, about twice a pointer's round trip.
+  // Two entries: the fabric refills one while the core drains the other, one
+  // lane a cycle in 16 core cycles, so beats pass without waiting for the
+  // pointers' round trip.
   logic [ENTRY_WIDTH-1:0] read_data;
 
   /* verilator lint_off PINCONNECTEMPTY */
   psrx_async_fifo #(
     .WIDTH(ENTRY_WIDTH),
-    .DEPTH(1)
+    .DEPTH(2)
   ) u_fifo (
     .write_clk(fab_clk),
     .write_rst(fab_rst),
