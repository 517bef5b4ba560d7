Full sign-off of psrx, commit 49ec1bd
=====================================

The run took the whole flow of commit 49ec1bd (``make backend`` with four
threads, from synthesis to the GDS) and ran every check of the sign-off
command on it, in both modes at SS, TT and FF, with eight cores (about 76
minutes, beside other runs on the machine). It is the first run in which
every check passes: the only change from commit e0c7eb4, whose run missed
the IR drop (runs/psrx_signoff_e0c7eb4.rst), is the denser M5 grid over the
macros (runs/psrx_power_grid.rst). Its figures are in runs/signoff.csv.

Verdict
-------

::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS psrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes the command printed, in short: paths through the three SRAM views are
estimates (typical views only); DRC ran on 144 of the die's 720 windows and
found 55,044 markers in the 13 rules that stock blocks break too, and none in
any other rule; power and IR count the macros at the plan's figures and
leave glitch power out; the comparison with the RTL holds scan_en at 0; two
listed registers (the cfg_clk divider) are not held to the mean arrival.

Figures
-------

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
     - +62.7 ps
     - +349.1 ps
     - +453.2 ps
     - +15.7 ps
     - +13.8 ps
     - +6.4 ps
   * - shift
     - +1,556.0 ps
     - +1,611.1 ps
     - +1,645.3 ps
     - +17.4 ps
     - +13.8 ps
     - +6.4 ps

Static IR drop: 2.08% on VDD (14.5 mV) and 2.27% on VSS (15.9 mV). Power at
the workload 81.9 mW. 72,811 synthesized cells, 13,327 um2 of cell area,
628,900 um of wire. Coverage 94.3% of lines and 96.6% of branches; mutants
26 of 30 and 16 of 20 in control.

What was not run or not judged
------------------------------

- levels, faults and rebuilt: no hardened block, no listed fault, no
  committed view to compare. The hand-off views were built on this database
  but are not judged.
- antenna: the kit's technology LEF has no antenna rules.
- DRC covered a fifth of the die's windows, as the command does at this size.
