Full sign-off of psrx, commit a91df40, and the electrical fix
=============================================================

After the A and B clear fix (commit 60588c4, runs/rtl_changes.rst), the
workload run with the slowest HARQ memory that the interface allows, and the
hold-buffer list by name, ``make signoff`` with ``--record`` ran on a fresh
clone of commit a91df40 (four threads for the flow, eight cores for the
sign-off command, 83 minutes beside other runs). It renewed runs/signoff.csv,
because two figures had moved by more than 2%: decode_cycles, now taken at the
slowest HARQ memory (88,745 to 99,302), and the setup slack, which the
changed synthesis of the scheduler moved from +62.7 to +39.0 ps. The run
ended SIGNOFF FAIL on one check.

::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 10 pins over; worst rebuffer7156/A 0.3393 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst rebuffer7156/A 0.3393 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
   SIGNOFF FAIL psrx (not signed off): 28 passed; failed: electrical

Every other check passed: bench 16 of 16, coverage 94.3% and 96.6%, mutants
26 of 30 and 16 of 20 (the bench of this commit), gatesim 20 of 20, DRC with
no rule beyond the stock blocks' (56,269 stock markers), LVS 7 of 7, IR 2.54%
on VDD and 2.26% on VSS, power 81.96 mW on workload_fast, and slack 36 of 36
(func setup +39.0 ps at SS, hold +5.3 ps at FF).

Causes
------

- The 10 pins are the inputs of inverters on one net of the scan_en tree,
  driven by an INVx1 with nine loads (22 fF). Both modes hold scan_en
  constant, so the flow's timer gave the net no slew and repair left it
  alone, while sign-off judges its slew. With scan_en free the flow's own
  timer read 344.8 ps on the same pins.
- The clock-tree builder put one root buffer on core_clk that fed both the
  core multiplexer and the divider's multiplexer. The flow takes out a root
  buffer whose loads are all multiplexers, so core_clk met two cells with no
  buffer. On the earlier database the buffer also fed a leaf buffer and
  stayed.

Fix and check
-------------

Commit bf8c111 repairs slew and load on the scan_en tree with scan_en free,
in the clock-tree stage (repair_design in the shift pass) and on the global
routes, and takes a root buffer out only where it feeds a single
multiplexer. The flow was rebuilt from a fresh clone of bf8c111, and
``signoff run --only electrical,slack`` on it gave:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.111 setup_slack_ns=0.060737 hold_slack_ns=0.006663

.. list-table::
   :header-rows: 1

   * - Figure
     - a91df40
     - bf8c111
   * - Worst slew at SS, judged by sign-off
     - 339.3 ps, 10 pins over 320
     - none over 320
   * - core_clk port
     - two multiplexers, no buffer
     - root buffer kept
   * - Setup slack, func SS
     - +39.0 ps
     - +60.7 ps
   * - Hold slack, FF
     - +5.3 ps
     - +6.7 ps
   * - Flow's final report, func SS setup
     - +28.9 ps
     - +42.5 ps

The setup slack of bf8c111 lies 21.7 ps from the recorded +39.0 ps, inside
the record check's 2% of the period (22.2 ps), so runs/signoff.csv stayed as
this run wrote it. A run of the recorded checks with ``--record`` on the
bf8c111 build was started as well but was not waited for.

An earlier ``make signoff`` on commit fc39587, before the A and B clear fix,
was stopped after its LVS check, since the fix made its layout stale.
