Probe, not a test: the HARQ memory of the slow workload answers a code block's first packet
10.67 us after the block is ready (9,600 cycles of the 900 MHz part's core_clk) in place of
9,600 cycles of the bench's own core_clk, so that the 1 GHz grade's decode figure is read at
the latency that a memory legal for the 900 MHz part may take. Applied by make
psrx_1g_harq_probe on a copy of ECO 1's patched source, after eco/tb.patch.
--- a/tb/psrx_tb.sv
+++ b/tb/psrx_tb.sv
@@ -636,7 +636,7 @@
     int cycles;
     string figure;
     if (slow) begin
-      harq_ready_delay_ns = 9600 * core_period;
+      harq_ready_delay_ns = 9600 * 1.111;  // PROBE: the 900 MHz part's bound in time, 10.67 us
       u_harq.rate_auto = 1;
     end
     first = load_case("workload");
