Release run of psrx, commit 6052ca8
===================================

Release 1.1 was built from a fresh clone of commit 6052ca8 with an empty
build folder and a copy of the locked limits beside it, on a new machine of
the same kind. The project's reports ran beside it in the first 20 minutes,
on a copy of its database in another build folder, and a CI run from its
last ten minutes on. Commit 6052ca8
holds the scheduler fix of 41a8679 (runs/rtl_changes.rst), the views rebuilt
from its database, the third planted fault and the bench and unit bench
checks added with the fix. The run took, in this order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``: the
  whole flow from synthesis to the GDS and the views, the sign-off command
  with the release bars in both modes at SS, TT and FF, and the project's
  scripts (``make -k checks``). 81.4 minutes, 10:36 to 11:57.
- ``make handoff`` (3.4 minutes), ``make check_handoff_sdc
  check_handoff_pins``, ``make -k checks_selftest``, ``make -k
  handoff_selftest check_handoff_sdc_selftest check_handoff_pins_selftest``,
  ``make unit`` and ``make picture``, 11:57 to 12:08. Every step ended
  with exit 0.

The final DEF equals, by SHA-256 (a4f9570a...), the one of the full
sign-off of ea26060 (runs/psrx_signoff_ea26060.rst), whose inputs to the flow
are the same. The committed views in views/ were built from that database,
and the sign-off command's rebuilt check found them equal to the ones of
this run.

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 262 s
   PASS  design       14 of 14 items passed, 270 s
   PASS  bench        17 of 17 items passed, 370 s
   PASS  coverage     11 of 11 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  equiv        6 of 6 items passed, 824 s
   PASS  placement    4 of 4 items passed, 852 s
   PASS  grid         7 of 7 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 2041 s
   PASS  electrical   13 of 13 items passed, 2041 s
   PASS  slack        36 of 36 items passed, 2046 s
   PASS  corners      11 of 11 items passed, 2046 s
   PASS  power        6 of 6 items passed, 2136 s
   PASS  rtl          7 of 7 items passed, 2211 s
   PASS  gatesim      22 of 22 items passed, 2232 s
   PASS  macros       15 of 15 items passed, 2510 s
   PASS  ir           2 of 2 items passed, 2704 s
   PASS  exceptions   3 of 3 items passed, 3390 s
   PASS  constrained  19 of 19 items passed, 3391 s
   PASS  clocks       19 of 19 items passed, 3391 s
   PASS  sdc          23 of 23 items passed, 3392 s
   PASS  drc          3 of 3 items passed, 3526 s
   PASS  mutants      2 of 2 items passed, 3867 s
   PASS  routing      6 of 6 items passed, 4114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 258 s
   PASS  record       17 of 17 items passed, 0 s
   PASS backend 106 s
   PASS frontend 51 s
   PASS idft 31 s
   PASS infra 133 s
   PASS turbo 66 s
   SIGNOFF PASS psrx: 31 passed; not applicable: frozen, antenna, levels

The record check compared the figures with runs/signoff.csv as the run
psrx_signoff_ea26060 wrote it, and all 17 equal it. The faults check applied
the three planted faults of tests/cases/faults, and the tests that name them
caught each (the back-end unit bench twice, the bench run reset_order once).
Nothing stood in signoff/pending or tb/pending.

Notes the command printed, in short: paths through the three SRAM views are
estimates (typical views only); DRC ran on 144 of the die's 720 windows and
found 54,260 markers in the 12 rules that stock blocks break too, and none
in any other rule; ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins and no device was extracted; power and IR count
the macros at their typical views and the plan's figures and leave glitch
power out; the comparison of the RTL with the netlist holds scan_en at 0,
leaves out the 16 scan_out ports, and is not a full proof, since 477 of its
53,143 compare points rest on 20,000 random cycles (demapper registers among
them); the bench runs took 49 s together, over the 40 s that keeps gatesim
and mutants quick; the two cfg_clk divider registers are not held to the
mean arrival, as listed.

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
     - +68.4 ps
     - +305.9 ps
     - +344.8 ps
     - +20.1 ps
     - +13.6 ps
     - +5.3 ps
   * - shift, registers
     - +4,344.4 ps
     - +4,468.2 ps
     - +4,537.2 ps
     - +20.1 ps
     - +13.6 ps
     - +5.3 ps
   * - shift, cfg_clk_out port
     - +1,561.8 ps
     - +1,611.0 ps
     - +1,638.6 ps
     -
     -
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - decode_cycles (workload, slowest HARQ memory)
     - 99,302 (limit 100,000)
   * - decode_cycles_fast (workload_fast)
     - 88,745
   * - Synthesized cells, placed standard cells
     - 72,919 and 85,285, cell area 13,321 um2
   * - Die, core
     - 68,706 um2 (goal at most 68,707), 66,446 um2
   * - Wire length
     - 626,710 um on M2 to M7, none on M8 and M9; 851,738 vias
   * - IR drop
     - VDD 2.29% (16.0 mV), VSS 2.39% (16.7 mV)
   * - Power, workload_fast at TT
     - 82.0 mW, of which 60.2 mW in the SRAMs
   * - Coverage
     - 96.2% of lines, 98.2% of branches
   * - Mutants
     - 28 of 30, 16 of 20 in control logic (survivors 4, 23, 94, 105, 107, 108)
   * - Planted faults
     - 3 of 3 caught

The project's scripts on the same database (``make -k checks``):

::

   hold: func and shift +18.8 / +13.2 / +5.7 ps at SS / TT / FF
   hold buffers 6655: 538.746 um2 of 13581.110 um2 standard cells, 3.97% (limit 10%)
   core_clk 254.9 to 293.1 ps (skew 38.2), cfg_clk 287.3 to 296.3 (9.1),
   fe_clk 168.5 to 173.0 (4.4), fab_clk 147.1 to 152.4 (5.3) at SS;
   scan_clk in shift 237.6 to 278.6 (41.0)
   excluded func SS core_clk u_clock_reset.divider$_DFF_P_/CLK at 78.2 ps
   SLVT share 6.04% (limit 25%)
   PASS reset: no control output unknown once the resets have acted (RTL and netlist)
   PASS scan: every chain returns its pattern after its length (16 chains, 1,073 to 1,075 flops)

The hold report's classes (ps, and the hold buffers counted by the class
of their most critical endpoint):

::

   class                        func SS   func TT   func FF  shift SS  shift TT  shift FF   buffers
   core_clk to cfg_clk            +31.1     +18.8     +11.7         -         -         -         5
   cfg_clk to core_clk           +117.1     +66.4     +38.3         -         -         -         0
   SRAM macro pins                +87.0     +40.0     +12.4     +87.0     +40.0     +12.4     1,210
   scan steps between trees       +38.9     +20.8     +11.6     +38.9     +20.8     +11.6        40
   reset synchronizers            +36.2     +22.2     +13.0     +36.2     +22.2     +13.0        18
   ports                          +35.1     +22.7     +12.0     +29.1     +17.1      +9.2       660
   rest                           +18.8     +13.2      +5.7     +18.8     +13.2      +5.7     4,722

Hand-off
--------

``make handoff`` wrote the 15 files of build/psrx/handoff with their
manifest, which runs/psrx_release_6052ca8_manifest.txt keeps (commit 6052ca8,
work tree clean, 112 source files of the flow's stamps equal to the tree).
A hand-off built from a copy of the same database in another build folder
had the same SHA-256 for every file but the GDS (time stamps) and the two
reports (build-folder paths), as the manifest's notes say. Both checks of
the hand-off passed:

::

   mode   corner  setup_ps      flow    diff   hold_ps      flow    diff
   func   SS         62.82     62.82    0.00     18.80     18.80    0.00
   func   FF        345.60    345.60    0.00      5.71      5.71    0.00
   shift  SS       1516.11   1516.14   -0.03     18.80     18.80    0.00
   shift  FF       1612.55   1612.58   -0.03      5.71      5.71    0.00
   CHECK PASS
   edge     layer    def   lef
   east     M4       418   418
   south    M5       148   148
   west     M4        52    52
   CHECK PASS

These slacks are the flow's own extraction. The sign-off command extracts
again and reads +68.4 ps of setup and +5.3 ps of hold, which the README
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

``make unit`` passed every unit bench, after its own selftest, in 134 s
with four jobs:

::

   PASS backend 106 s
   PASS frontend 51 s
   PASS idft 31 s
   PASS infra 133 s
   PASS turbo 66 s

What was not run
----------------

- DRC on the other 576 of the die's 720 windows, and any antenna check,
  since the kit has no antenna rules.
- Timing through the SRAMs at SS and FF: their views are typical only.
- Dynamic IR drop, electromigration and crosstalk: no check of the command
  covers them.
- Capture-mode timing of the scan chains: only func and shift are modes.
- The timing of the cfg_clk_out pin is not part of ``make signoff``. After
  the run, ``make cfg_clk_out_report`` (added then) timed it on a copy of
  this database with the same SHA-256, and doc/integration.rst gives its
  figures.
- The plan's cells by unit are not part of ``make signoff``. After the run,
  ``make cells_by_unit`` (added then) counted them on a copy of this
  database, with the totals of this run's sign-off report.
