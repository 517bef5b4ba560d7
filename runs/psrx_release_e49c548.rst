Release run of psrx, commit e49c548
===================================

Release 1.0 was built from a fresh clone of commit e49c548 with an empty
build folder and a copy of the locked limits beside it, while the project's
reports ran on another build of the machine with four threads. The run took,
in this order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``: the
  whole flow from synthesis to the GDS and the views, the sign-off command
  with the release bars in both modes at SS, TT and FF, and the project's
  scripts (``make -k checks``). 89.5 minutes, 06:34 to 08:04.
- ``make handoff``, ``make check_handoff_sdc check_handoff_pins``, ``make -k
  checks_selftest``, ``make -k handoff_selftest check_handoff_sdc_selftest
  check_handoff_pins_selftest``, ``make unit`` and ``make picture``. The
  hand-off was first built beside the sign-off command's last checks, which
  read the same build folder without changing it, and was up to date when
  its own step came.

The final DEF equals, by SHA-256, the one of the build of commit bf8c111
whose electrical and slack checks ran after the fix of runs/psrx_signoff_a91df40.rst,
since no flow input changed after it. The committed views in views/ were
copied from that build, and the sign-off command's rebuilt check found them
equal to the ones of this run.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  bench        17 of 17 items passed, 317 s
   PASS  crossings    7 of 7 items passed, 428 s
   PASS  coverage     11 of 11 items passed, 528 s
   PASS  placement    4 of 4 items passed, 825 s
   PASS  lvs          7 of 7 items passed, 1590 s
   PASS  equiv        6 of 6 items passed, 2047 s
   PASS  electrical   13 of 13 items passed, 2178 s
   PASS  parasitics   3 of 3 items passed, 2182 s
   PASS  slack        36 of 36 items passed, 2187 s
   PASS  corners      11 of 11 items passed, 2187 s
   PASS  grid         7 of 7 items passed, 2274 s
   PASS  power        6 of 6 items passed, 2398 s
   PASS  gatesim      22 of 22 items passed, 2913 s
   PASS  ir           2 of 2 items passed, 3249 s
   PASS  macros       15 of 15 items passed, 3288 s
   PASS  rtl          7 of 7 items passed, 3475 s
   PASS  exceptions   3 of 3 items passed, 3605 s
   PASS  constrained  19 of 19 items passed, 3606 s
   PASS  clocks       19 of 19 items passed, 3606 s
   PASS  sdc          23 of 23 items passed, 3607 s
   PASS  drc          3 of 3 items passed, 4253 s
   PASS  routing      6 of 6 items passed, 4435 s
   PASS  mutants      2 of 2 items passed, 4629 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psrx: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures with runs/signoff.csv as the run
psrx_signoff_a91df40 wrote it, and all 17 lie within 2%. The largest move is
the setup slack, +39.0 ps recorded against +60.7 ps here, 21.7 ps against
the 22.2 ps that 2% of the period allows. Nothing stood in signoff/pending
or tb/pending.

Notes the command printed, in short: paths through the three SRAM views are
estimates (typical views only); DRC ran on 144 of the die's 720 windows and
found 56,288 markers in the 13 rules that stock blocks break too, and none
in any other rule; ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins and no device was extracted; power and IR count
the macros at the plan's figures and leave glitch power out; the comparison
of the RTL with the netlist holds scan_en at 0, leaves out the 16 scan_out
ports, and is not a full proof, since 466 of its 53,144 compare points rest
on 20,000 random cycles (demapper registers among them); the bench runs took
66 s together, over the 40 s that keeps gatesim and mutants quick; the two
cfg_clk divider registers are not held to the mean arrival, as listed.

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
     - +60.7 ps
     - +280.2 ps
     - +321.4 ps
     - +22.5 ps
     - +14.3 ps
     - +6.7 ps
   * - shift
     - +4,300.7 ps
     - +4,435.2 ps
     - +4,507.0 ps
     - +22.5 ps
     - +14.3 ps
     - +6.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - decode_cycles (workload, slowest HARQ memory)
     - 99,302 (limit 100,000)
   * - decode_cycles_fast (workload_fast)
     - 88,745
   * - Synthesized cells, placed standard cells
     - 73,115 and 84,991, cell area 13,305 um2
   * - Die, core
     - 68,706 um2 (goal at most 68,707), 66,446 um2
   * - Wire length
     - 641,221 um on M2 to M7, none on M8 and M9
   * - IR drop
     - VDD 2.55% (17.9 mV), VSS 2.26% (15.8 mV)
   * - Power, workload_fast at TT
     - 82.0 mW
   * - Coverage
     - 96.2% of lines, 98.2% of branches
   * - Mutants
     - 28 of 30, 16 of 20 in control logic

The project's scripts on the same database (``make -k checks``):

::

   hold: func +24.2 / +13.0 / +6.8 ps, shift +24.2 / +8.6 / +6.8 ps at SS / TT / FF
   hold buffers 6362: 516.628 um2 of 13565.436 um2 standard cells, 3.81% (limit 10%)
   core_clk 233.5 to 279.5 ps (skew 46.0), cfg_clk 281.1 to 292.7 (11.7),
   fe_clk 156.8 to 163.0 (6.2), fab_clk 140.2 to 144.6 (4.4) at SS;
   scan_clk in shift 216.3 to 278.0 (61.7)
   excluded func SS core_clk u_clock_reset.divider$_DFF_P_/CLK at 46.8 ps
   SLVT share 5.47% (limit 25%)
   PASS reset: no control output unknown once the resets have acted (RTL and netlist)
   PASS scan: every chain returns its pattern after its length

The hold report's classes (ps, and the hold buffers counted by the class
of their most critical endpoint):

::

   class                        func SS   func TT   func FF  shift SS  shift TT  shift FF   buffers
   core_clk to cfg_clk            +28.0     +19.8     +14.6         -         -         -        33
   cfg_clk to core_clk            +89.3     +50.3     +24.1         -         -         -         0
   SRAM macro pins                +78.3     +37.2     +12.2     +78.3     +37.2     +12.2     1,041
   scan steps between trees       +41.4     +23.5     +14.0     +41.4     +23.5     +14.0        27
   reset synchronizers            +34.1     +18.9     +10.1     +34.1     +18.9     +10.1        17
   ports                          +35.0     +16.7      +6.8     +28.7      +8.6      +8.9       598
   rest                           +24.2     +13.0      +6.8     +24.2     +13.0      +6.8     4,646

Hand-off
--------

``make handoff`` wrote the 15 files of build/psrx/handoff with their
manifest, which runs/psrx_release_e49c548_manifest.txt keeps (commit e49c548,
work tree clean, 112 source files of the flow's stamps equal to the tree).
Both checks of the hand-off passed:

::

   mode   corner  setup_ps      flow    diff   hold_ps      flow    diff
   func   SS         42.49     42.49    0.00     24.23     24.23    0.00
   func   FF        323.54    323.54    0.00      6.05      6.05    0.00
   shift  SS       1508.94   1508.94    0.00     24.23     24.23    0.00
   shift  FF       1602.21   1602.21    0.00      6.82      6.82    0.00
   CHECK PASS
   edge     layer    def   lef
   east     M4       418   418
   south    M5       148   148
   west     M4        52    52
   CHECK PASS

These slacks are the flow's own extraction. The sign-off command extracts
again and reads +60.7 ps of setup and +6.7 ps of hold, which the README
gives.

Every script of the project was then seen to fail on its bad inputs:

::

   hold_report fails on all four bad inputs, as it must
   clock_report fails on all four bad inputs, as it must
   vt_report fails on both bad inputs, as it must
   reset_sim fails on the bad input, as it must
   scan_shift fails on both bad inputs, as it must
   the readback, the manifest and its check fail on every bad input, as they must
   check_handoff_sdc fails on all four bad inputs, as it must
   check_handoff_pins fails on all four bad inputs, as it must

``make unit`` passed every unit bench, after its own selftest, in 124 s
with four jobs:

::

   PASS backend 95 s
   PASS frontend 48 s
   PASS idft 29 s
   PASS infra 123 s
   PASS turbo 58 s

What was not run
----------------

- DRC on the other 576 of the die's 720 windows, and any antenna check,
  since the kit has no antenna rules.
- Timing through the SRAMs at SS and FF: their views are typical only.
- Dynamic IR drop, electromigration and crosstalk: no check of the command
  covers them.
- Capture-mode timing of the scan chains: only func and shift are modes.
- Flat timing across a hierarchy does not apply, since the block is one
  flat level.
