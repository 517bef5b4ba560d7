Release run of release 1.7, both parts from the repaired RTL, commit 662c059
===========================================================================

Release 1.7 lays out both parts afresh from the repaired RTL: the 900 MHz
part from ECO 1's patched copy with the repair patches (psrx_17), and the 1
GHz grade from ECO 1's and ECO 4's patched copy with the same patches,
followed by ECO 3's spare clusters on its final database (psrx_1g_17). The
repair mends seven faults of the scheduler, the soft-bit input port and the
configuration block (Mezdra-PSRX interface, Order where requests meet,
Soft-bit input port, Registers and Resets). The run used a clone of commit
436cd36, brought to 662c059 before anything of the repair's RTL was built
(the commits between change the RTL patch, the views, the record of figures
and make signoff's order); with the locked limits beside it and nothing
changed in the clone during the run, it took:

- ``make signoff THREADS=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``: both
  patched copies, both layouts to GDS and views, the sign-off command with
  the release bars on each part side by side (signoff/psrx_17.toml,
  signoff/psrx_1g_17.toml), and the project's scripts on each database
  (``make psrx_17_signoff_checks psrx_1g_17_signoff_checks``).
- ``make psrx_17_picture psrx_1g_17_picture``.

The run went from 17:49 to 20:05. A CI run on another clone shared the machine from 17:51 to 18:17. runs/signoff.csv held both parts' figures from recording runs
(``--record`` on the figure checks) on a development build of the same
inputs, whose final DEFs equal the release run's: 900 MHz part
5100daaf7b7918a9..., grade with spares d38c40dcd5b39f7c....

Verdicts
--------

::

   psrx_17
   PASS  faults       3 of 3 items passed, 1192 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_17: 31 passed; not applicable: frozen, antenna, levels

   psrx_1g_17
   FAIL  rtl          5 of 6 items passed, 5393 s
           fail registers: 527 of 16410 registers' next states differ from the RTL:
             u_frontend.u_equalizer.numerator_7[0], ... and 522 more
           note: 1166 registers of the RTL have no partner: u_backend.u_dematcher.tails[1][70], ...
           note: 1177 registers of the final netlist have no partner: scan_lockup_0_0, ...
   PASS  faults       4 of 4 items passed, 1336 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL psrx_1g_17 (not signed off): 31 passed; failed: rtl; not applicable: antenna, levels

   psrx_1g_17, signoff run --only rtl on the same clone and database afterwards
   PASS  rtl          7 of 7 items passed, 706 s

The 900 MHz part of release 1.7 is signed off. The grade is not: its
release run failed rtl alone, with register names that found no partner on
either side, while equiv (the final netlist against synthesis) passed 6 of
6, and the rtl check run alone afterwards on the same database passed. The
run shared the machine with the other part's sign-off and a CI run; the
cause of the failure was not traced.

Repair and its tests
--------------------

The seven tests of the bench patch (eco/tb_repair.patch), each run alone on
each part's copy without the RTL patch (``make repair_runs_before``, in CI
and on the development build), and with it in the sign-off bench, where
they run behind earlier tests since the command takes twelve runs at most:

.. list-table::
   :header-rows: 1

   * - Test
     - Fault
     - Without the repair, both parts
     - With it
   * - cut_subframe
     - a subframe after a cut one, or 1,100 fe_clk cycles after a full one,
       dropped with overrun (cause 3)
     - fails
     - passes, in input_errors.cut_subframe.undecoded_errors
   * - reset_in_flight
     - an aborted reception's symbols taken as the next subframe's (CRC
       failed, decoded before its own last symbol)
     - fails
     - passes, in clears.reset_in_flight
   * - stranded_packet
     - a dropped subframe's packet (0, 0), or the tail of a packet cut by a
       core reset, taken by the next transport block (cause 2)
     - fails
     - passes, in stray_packet.stranded_packet
   * - report_pair
     - the first of two close reports lost in TB_STATUS
     - fails
     - passes, in two_cb.report_pair
   * - descriptor_reset
     - descriptor words left by cfg_rst_n and unknown after power-up
     - fails
     - passes, in descriptor_reset.reset_order.drop_count_reset
   * - drop_count_reset
     - DROP_COUNT raised by a front-end reset
     - fails
     - passes, same run
   * - undecoded_errors
     - a decode = 0 subframe that ends in error not reported
     - fails
     - passes, in input_errors.cut_subframe.undecoded_errors

On the grade, cut_subframe's second case and reset_in_flight's
fabric-reset case pass without the repair too (the last symbol is demapped
before the next strobe at 1 GHz); each run fails there on its other cases.
The planted faults of the repair (descriptor words left by the cfg reset,
no stale tag kept) are caught by their runs in the faults check of both
parts, with ECO 1's and, on the grade, ECO 4's.

Timing and figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3, 900 MHz
     - 1.7, 900 MHz
     - Release 1.6, grade
     - 1.7, grade
   * - Setup, func SS / TT / FF, ps
     - +69.4 / +305.9 / +344.7
     - +57.5 / +282.2 / +325.5
     - +33.2 / +175.4 / +223.5
     - +35.1 / +234.2 / +272.5
   * - Hold, SS / TT / FF, ps
     - +19.2 / +9.5 / +2.6
     - +22.8 / +13.3 / +5.6
     - +24.1 / +14.1 / +5.9
     - +23.6 / +12.5 / +5.2
   * - core_clk crossing bound, ps
     - 1,000
     - 951
     - 840
     - 840
   * - Decode cycles (fast HARQ memory)
     - 89,540 (88,745)
     - 89,540 (88,745)
     - 88,084 (87,279)
     - 88,084 (87,279)
   * - Power at TT, mW
     - 82.07
     - 82.55
     - 90.58
     - 91.46
   * - Cell area, um2; placed cells
     - 13,133; 82,268
     - 13,430.9; 83,626
     - 13,398.8; 84,480
     - 13,599.9; 86,083
   * - Synthesized cells
     - 74,754
     - 74,477
     - 73,978
     - 75,162
   * - Hold buffers (project report); on scan steps in one tree
     - 2,979; 255
     - 3,058; 131
     - 2,795; 150
     - 3,697; 145
   * - Skew at SS, core_clk / scan_clk, ps (project report)
     - 41.7 / 44.3
     - 46.9 / 62.2
     - 43.3 / 50.2
     - 44.6 / 58.0

The repair adds about 300 um2 of cells to each part (the second reception
context, the subframe numbers through the IDFT and demapper, two report
queues, the stale-packet logic), and the decode time is unchanged.

Project scripts
---------------

On the release run's databases: hold report PASS on both (3,058 buffers,
1.89%, and 3,697, 2.26%; 131 and 145 on scan steps within one tree against
255), clock report PASS, SLVT 6.79% and 7.61%, reset simulation PASS on RTL
and netlist, scan description and shift PASS through all 16 chains (1,098
to 1,100 flops; on the grade the 155 spare flops on none), floorplan check
with ``--final`` PASS (utilization, 618 pins where release 1.3's list has
them, chain balance), the grade's spare selftest failing on its five bad
lists, and both parts' generated constraints equal to the template's.

Hand-off
--------

``make psrx_17_handoff_checks psrx_1g_17_handoff_checks`` ran on the
development build, whose final DEFs equal the release run's: both checks
pass on both parts, with the constraints read back alone within 0.00 ps of
the flow at SS and FF in both modes and 618 pins equal. The hand-off was
not made in the release clone.

What failed on the way
----------------------

- A trial sign-off of the grade failed frozen logic, equiv and the
  gate-level over_limit run on bresp[1] and rresp[1]: ECO 3's tie list still
  named four constant outputs, and tied the two that SLVERR drives. The
  grade now ties only bit 0 of each.
- The first routed build of the repair timed the new level from the cfg
  domain's core reset into fe_clk as a synchronous path (-492 ps); the
  constraints now bound cfg_clk to fe_clk as fe_clk to cfg_clk.
- The development sign-off of the 900 MHz part failed lock (a row added to
  tests/cases/README.rst, a locked file; the new case k6144 is described in
  the model's README instead), crossings (the two levels of the drop count,
  now listed) and rtl: 64 registers of the scheduler's report queue had
  another next state in the RTL than in the netlist, where a three-bit
  index ran past the four entries in a state the queue never reaches. The
  index is now two bits. Its other 27 checks passed, mutants and faults
  among them.
- The bench first listed 19 runs; the command takes twelve at most, so the
  seven tests run behind earlier ones.
- One test (stranded_packet) first sampled the packet after the drop, when
  the repaired block had already discarded it; it now samples 590 REs into
  the symbol, before the drop.

Not checked
-----------

- No proof that the scheduler's refusal of a subframe while two receptions
  are open is unreachable without an RE-buffer overrun.
- The repair's logic was timed only by the flow and sign-off, not on its own
  at the unit level.
- Antenna: the kit has no antenna rules.
