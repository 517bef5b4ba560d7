Probe, not a test: prints each core_clk take of the soft-bit input stream with the
cycles since the last take and the cycles in which the FIFO offered nothing, and each
cycle in which the dematcher's input walker held a value with the state of its stages.
Applied by make eco_probe_si on a copy of the ECO's patched source, after eco/tb.patch.
--- a/tb/psrx_tb.sv
+++ b/tb/psrx_tb.sv
@@ -2312,4 +2312,22 @@
     finish_run();
   end
 
+  // PROBE: core-side takes of the soft-bit input stream, with the cycles since the last take
+  // in which the FIFO offered nothing.
+  int probe_empty = 0;
+  longint probe_last = 0;
+  always @(posedge core_clk) begin
+    if (dut.u_softbit_in.si_valid && dut.u_softbit_in.si_ready) begin
+      $display("SITAKE %0d %0d %0d %0h", core_edges, core_edges - probe_last, probe_empty, dut.u_softbit_in.si_user);
+      probe_last = core_edges;
+      probe_empty = 0;
+    end else if (!dut.u_softbit_in.si_valid) begin
+      probe_empty++;
+    end
+    if (dut.u_backend.u_dematcher.hv_valid && !dut.u_backend.u_dematcher.hv_ready) begin
+      $display("HVHOLD %0d %0d %0d %0d %0d %0d %0d", core_edges,
+               dut.u_backend.u_dematcher.walk_valid[1], dut.u_backend.u_dematcher.walk_valid[0],
+               dut.u_backend.u_dematcher.grant, dut.u_backend.u_dematcher.map_ready, dut.u_backend.u_dematcher.u_map.conflict, dut.u_backend.u_dematcher.u_map.enable);
+    end
+  end
 endmodule
