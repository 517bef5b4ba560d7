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

No change so far.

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
