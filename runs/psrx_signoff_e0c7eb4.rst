Full sign-off of psrx, commit e0c7eb4
=====================================

The run took the whole flow of commit e0c7eb4 (``make backend`` with four
threads, from synthesis to the GDS) and ran every check of the sign-off
command on it, in both modes at SS, TT and FF, with eight cores (66 minutes,
beside other runs on the machine). It decided that everything but the static
IR drop passes on the frozen RTL and outline. Its figures were in
runs/signoff.csv until run psrx_signoff_49ec1bd replaced them.

Verdict
-------

::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.141 % (at most 3), 22 mV at u_idft.g_macro[1].u_sram.u_macro (113.12, 44.064)
           fail drop/VSS: 3.4663 % (at most 3), 24.3 mV at u_idft.g_macro[1].u_sram.u_macro (113.12, 44.064)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL psrx (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes the command printed, in short: paths through the three SRAM views are
estimates (typical views only); DRC ran on 144 of the die's 720 windows and
found 53,290 markers in the 13 rules that stock blocks break too, and none
in any other rule; power counts the macros at the plan's figures and leaves
glitch power out; the comparison with the RTL holds scan_en at 0.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +98.3 ps
     - +359.1 ps
     - +459.0 ps
     - +18.5 ps
     - +12.5 ps
     - +5.9 ps
   * - shift
     - +1,553.8 ps
     - +1,613.5 ps
     - +1,644.8 ps
     - +18.5 ps
     - +12.1 ps
     - +5.9 ps

Other figures: 72,811 synthesized cells (17,188 registers), 13,366 um2 of
cell area, 629,121 um of wire, 82.2 mW at the workload (37.3 mW internal,
6.6 mW switching, 1.3 mW leakage in the cells, 5.1 mW in the clock network,
the rest in the macros).

What was not run or not judged
------------------------------

- levels, faults and rebuilt: no hardened block, no listed fault, no
  committed view to compare.
- antenna: the kit's technology LEF has no antenna rules.
- DRC covered a fifth of the die's windows, as the command does at this size.
- The IR miss is at the macros, where the command draws each macro's current
  at its centre (runs/psrx_power_grid.rst). Commit 49ec1bd changes the grid
  over the macros for it.
