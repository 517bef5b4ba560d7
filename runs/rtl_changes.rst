RTL changes after the freeze
============================

The RTL was frozen at commit c659245, with the core
fixed at 288.846 x 230.040 um. Each later change to rtl/ is listed here with
the report, review finding or failing test that called for it, and the run
that showed it mended.

.. list-table::
   :header-rows: 1

   * - Commit
     - Files
     - Reason
     - Run that shows the fix
   * - 60588c4
     - rtl/psrx_scheduler.sv
     - The clear of A and B after a decoded transport block wrote no row at
       K = 6,144. It was requested one cycle after the last code block's
       start, before the decoder raised llr_busy, and the decoder then held
       both macros and dropped the clear's writes, so the next transport
       block's code block 0 values were added to the old block's values.
       The back-end unit bench fails on the earlier RTL from commit 0cd6736 on
       (1,440 rows of A and 1,527 of B not zero, and 815 errors in the
       code block 0 image of its aborts case). The wait for the decoder now
       also counts the start strobe of the current cycle.
     - Back-end unit bench, all eight cases pass; the bench runs
       workload (decode_cycles 99,302, unchanged) and every other run pass.
   * - 41a8679
     - rtl/psrx_scheduler.sv
     - After a fabric reset cut a code block's return, the soft-bit unpacker
       took the next packet before any subframe expected one. The
       unpacker returns to its closed state in the cycle of the reset, but
       the scheduler's registered expectation still showed the cut packet
       one cycle later and reopened it, so the next packet was unpacked
       against a stale expectation and its values were lost. The bench run
       resets fails on the earlier RTL (step 5: tready high again 14 fab_clk
       cycles after the first beat, 1,328 of 2,160 values taken before the
       strobe). A cancel by a front-end reset had the same one-cycle lag.
       The expectation is now closed in the cycle of a fabric reset or a
       cancel.
     - Bench run resets passes, and every other run (decode_cycles 99,302
       and 88,745, unchanged); back-end unit bench, all eight cases pass.
       Its aborts case, extended later, offers a packet after a cancel and
       after a fabric reset, and fails on the earlier RTL at both (27 beats
       taken and dropped).

Changes just before the freeze
------------------------------

These came from the first full runs and are part of the frozen RTL.

- 153673b, rtl/psrx_clock_reset.sv: the cfg_clk divider got a scan
  multiplexer of its own, since in shift it was clocked near the root of the
  core tree and made the scan_clk skew 259 ps (runs/psrx_clock_trees.rst).
- 22baa12, rtl/psrx_scheduler.sv: a front-end or fabric reset now ends the
  reception's wait for symbols even after a packet error. The bench run
  stray_packet failed on the earlier RTL, with the reception left busy and
  the next subframe dropped with overrun.
