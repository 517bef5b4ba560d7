Release run of psrx_1g, the 1 GHz speed grade, commit 74e75c3
=============================================================

Release 1.4 is the 1 GHz speed grade of release 1.3: release 1.3's
function (release 1.1's RTL with ECO 1's patch) laid out afresh at core_clk
1.000 ns and cfg_clk 2.000 ns in release 1.3's outline, with every pin
fixed where release 1.3's final DEF has it (Mezdra-PSRX plan, 1 GHz speed
grade). It was built from a fresh clone of commit 74e75c3 with an empty
build folder and the locked limits beside it, with nothing changed in the
clone during the run. The run took, in this order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``:
  release 1.1's flow from synthesis to the GDS and the views, ECO 1 on its
  final database, ECO 2 on ECO 1's, the grade from ECO 1's patched copy,
  the check of the three released DEFs by SHA-256 (``make release_defs``),
  the sign-off command with the release bars on the grade
  (signoff/psrx_1g.toml), and the project's scripts on the grade's database
  (``make -k psrx_1g_signoff_checks``).
- ``make -k psrx_1g_handoff psrx_1g_handoff_checks
  psrx_1g_handoff_selftest``.
- ``make -k psrx_1g_harq_probe psrx_1g_harq_probe_selftest
  psrx_1g_order_selftest psrx_1g_check_floorplan_selftest
  setup_classes_selftest psrx_1g_picture``.

``make signoff`` ran from 21:23 to 22:25 (the four builds to 21:39, the
sign-off command from 21:40 to 22:24, then the scripts), the hand-off steps
from 22:25 to 22:27 and the rest to 22:28, each with exit 0. Nothing else
ran on the machine during the run.

Its runs/signoff.csv held the grade's figures from a recording run on a
development build of the same flow inputs (psrx_1g_record_780cc5f in
runs/runs.csv): SIGNOFF PASS with 31 checks, record written, not compared.

Final DEFs (SHA-256): release 1.1 a4f9570a..., release 1.2
1ccb55a0..., release 1.3 1937f0e6..., each equal to that of its own release
run, which ``make release_defs`` checks; the grade fc697d06..., equal to
the recording run's.

Verdict
-------

The grade (signoff/psrx_1g.toml)::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 225 s
   PASS  bench        18 of 18 items passed, 313 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  coverage     11 of 11 items passed, 540 s
   PASS  electrical   13 of 13 items passed, 642 s
   PASS  parasitics   3 of 3 items passed, 645 s
   PASS  slack        36 of 36 items passed, 648 s
   PASS  corners      11 of 11 items passed, 648 s
   PASS  placement    4 of 4 items passed, 864 s
   PASS  grid         7 of 7 items passed, 1044 s
   PASS  equiv        6 of 6 items passed, 1089 s
   PASS  lvs          7 of 7 items passed, 1130 s
   PASS  crossings    7 of 7 items passed, 1214 s
   PASS  power        6 of 6 items passed, 1470 s
   PASS  exceptions   3 of 3 items passed, 1834 s
   PASS  constrained  19 of 19 items passed, 1834 s
   PASS  clocks       19 of 19 items passed, 1834 s
   PASS  sdc          23 of 23 items passed, 1835 s
   PASS  gatesim      24 of 24 items passed, 1902 s
   PASS  macros       15 of 15 items passed, 2034 s
   PASS  ir           2 of 2 items passed, 2231 s
   PASS  routing      6 of 6 items passed, 2408 s
   PASS  rtl          7 of 7 items passed, 2411 s
   PASS  drc          3 of 3 items passed, 2440 s
   PASS  mutants      2 of 2 items passed, 2590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 252 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_1g: 32 passed; not applicable: antenna, levels

Release 1.4 is signed off: the grade came out SIGNOFF PASS with the release
bars, with nothing pending. The record check compared the run's figures
with those recorded from the development build and found all 19 within 2%
(110 figures in the report, all equal to the recording run's but the RTL
simulation's wall time). The frozen check held ports, pins, pin order and
outline to release 1.3's final DEF; placement, netlist and clock tree are
new, as its reason says. The goals (decode at most 95,000 cycles, die area,
width and height) passed 7 of 7.

Targets at 1 GHz beside the 900 MHz part
----------------------------------------

The 900 MHz figures are release 1.3's, from run psrx_release_ec15f1e.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4, 1 GHz
     - Release 1.3, 900 MHz
   * - Setup, func, SS / TT / FF
     - not negative
     - +33.2 / +174.2 / +222.8 ps at 1.000 ns
     - +69.4 / +305.9 / +344.7 ps at 1.111 ns
   * - Setup, shift, SS
     - not negative
     - +1,555.7 ps
     - +4,356.9 ps
   * - Hold, both modes, SS / TT / FF (sign-off)
     - not negative
     - +24.1 / +14.1 / +5.9 ps
     - +19.2 / +9.5 / +2.6 ps
   * - Hold buffers
     - at most 10% of cell area
     - 2,795, 230.1 um2, 1.71%
     - 2,979, 249 um2, 1.86%
   * - Hold buffers on scan steps within one clock tree
     - at most 255
     - 150
     - 255
   * - Skew, SS: core_clk, cfg_clk, fe_clk, fab_clk; scan_clk
     - at most 80 ps
     - 43.3, 12.4, 4.9, 3.6; 47.9 ps
     - 41.7, 9.0, 4.4, 21.4; 44.3 ps
   * - Insertion, SS: core_clk, cfg_clk, fe_clk, fab_clk; scan_clk
     - at most 350 ps, 420 ps for cfg_clk
     - 281.7, 285.1, 168.3, 165.1; 269.3 ps
     - 293.2, 296.2, 173.0, 167.2; 278.6 ps
   * - Clock slew at the registers
     - at most 60 ps
     - 42.2 ps
     - 39.9 ps
   * - SLVT share
     - at most 25% of cells
     - 7.74%
     - 6.41%
   * - Static IR drop, worst rail
     - at most 3%
     - 2.52% (17.6 mV), macro powers scaled to 1 GHz
     - 2.38% (16.7 mV)
   * - Decode, worst-case subframe
     - at most 100,000 cycles; grade's goal 95,000
     - 88,084 (HARQ memory at 9.6 us)
     - 89,540 (at 10.67 us)
   * - Power at the workload, TT
     - reported
     - 90.57 mW (SRAMs 66.8 mW)
     - 82.07 mW
   * - Cell area; placed standard cells
     - reported
     - 13,213 um2; 82,927
     - 13,133 um2; 82,268
   * - Utilization after the scan swap (floorplan check)
     - the grade's 56.24% +- 0.5
     - 56.23%
     - 56.0%
   * - Outline, pins, pin order
     - release 1.3's
     - 293.166 x 234.360 um, 618 pins, unchanged (frozen 4 of 4)
     - 
   * - Chains
     - within 2 flops
     - 1,083 to 1,084
     - 1,083 to 1,085

Worst setup paths by class, before and after
--------------------------------------------

``make psrx_1g_paths`` (scripts/setup_paths.tcl and
scripts/setup_classes.py) timed release 1.3's final database with the
grade's constraints (before) and the grade's final database (after), at SS
in func on extracted wires, and grouped the endpoints below +100 ps by the
class of their worst path. This is the project's script; its worst slack
on the grade, +24.4 ps, is below sign-off's +33.2 ps (the plan, review
finding G1-06, says the two differ).

Excerpt of build/psrx_1g/paths/classes.txt, func at SS (the worst path of
each class after, one each; release 1.3's worst paths before are in
runs/psrx_1g_measure.rst)::

   -- before: build/psrx_1g/measure/func_SS.tsv
   mode func, corner SS, clocks propagated, parasitics extracted, slack below 100 ps
   worst_setup_ns -0.0476 tns_ns -2.8556
   class                endpoints  worst_ps     tns_ps  units
   crossings                   31     -38.6      -38.6  u_backend.u_harq 28, u_frontend.u_ingress 3
   ports                        0         -        0.0
   extrinsic crossbar           0         -        0.0
   SRAM pins                  140      32.8        0.0  u_idft 76, u_turbo_decoder 36, u_frontend.u_ce_memory 19, u_idft.u_engine 9
   SISO recursion             561     -32.9     -307.0  u_turbo_decoder.g_siso[0] 163, u_turbo_decoder.g_siso[1] 146, u_turbo_decoder.g_siso[2] 138, u_turbo_decoder.g_siso[3] 114
   IDFT                       412     -45.4    -1646.0  u_idft.u_engine 330, u_idft 82
   equalizer                  169     -44.3     -629.5  u_frontend.u_equalizer 169
   dematcher                  127     -47.6     -180.2  u_backend.u_dematcher 127
   others                     651     -21.2      -58.3  u_frontend.u_ce_memory 238, u_turbo_decoder 82, u_turbo_decoder.u_readout 76, u_backend.u_demapper 56
   -- after:
   class                endpoints  worst_ps     tns_ps  units
   crossings                    0         -        0.0
   ports                        0         -        0.0
   extrinsic crossbar           0         -        0.0
   SRAM pins                    1      93.6        0.0  u_frontend.u_ce_memory 1
   SISO recursion              21      74.6        0.0  u_turbo_decoder.g_siso[0] 20, u_turbo_decoder.g_siso[2] 1
   IDFT                       121      24.4        0.0  u_idft.u_engine 121
   equalizer                   33      28.0        0.0  u_frontend.u_equalizer 33
   dematcher                    9      53.4        0.0  u_backend.u_dematcher 9
   others                      55      32.2        0.0  u_turbo_decoder.u_write_address 15, u_frontend.u_chest 14, u_turbo_decoder.u_read_address 12, u_turbo_decoder.g_siso[3] 8
   SRAM pins                93.6  u_frontend.u_ingress.rx_desc[141]$_DFF_P_/QN -> u_frontend.u_ce_memory.u_macro.u_macro/ce_in (core_clk -> core_clk, 20 cells)
   SISO recursion           74.6  u_turbo_decoder.g_siso[0].u_siso.beta_10[1]$_DFF_P_/QN -> u_turbo_decoder.g_siso[0].u_siso.u_llr.quarter_best[1][1][7]$_DFF_P_/D (core_clk -> core_clk, 18 cells)
   IDFT                     24.4  u_idft.u_engine.u_butterfly.control[23]$_DFF_P_/QN -> u_idft.u_engine.u_butterfly.y[13]$_DFF_P_/D (core_clk -> core_clk, 27 cells)
   equalizer                28.0  u_frontend.u_equalizer.power_5[0]$_DFF_P_/QN -> u_frontend.u_equalizer.shift_6[1]$_DFF_P_/D (core_clk -> core_clk, 27 cells)
   dematcher                53.4  u_backend.u_dematcher.u_map.operand_b[2]$_DFFE_PP_/QN -> u_backend.u_dematcher.u_map.u_modmul.low_1[16]$_DFFE_PP_/D (core_clk -> core_clk, 23 cells)
   others                   32.2  u_frontend.u_chest.select_second$_DFF_P_/QN -> u_frontend.u_chest.product[19]$_DFF_P_/D (core_clk -> core_clk, 23 cells)

In shift no endpoint of either database is below +100 ps (worst +1,519.8
ps before, +1,513.3 ps after, in the same script).

Every class that failed at 1.000 ns on release 1.3's layout passes on the
grade, and the worst classes are still the IDFT butterfly (+24.4 ps), the
equalizer (+28.0 ps) and the channel estimator (+32.2 ps); the crossing
path under the 840 ps bound and the SISO recursion moved above +50 ps.
No RTL change was made.

Hold by class
-------------

The project's hold report on the grade's database gives every hold buffer
the class of its endpoint of least slack (func at FF; in shift the
functional classes fold into "rest"):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers, func FF
     - Hold buffers, shift FF
   * - SRAM pins (macro)
     - 1,399
     - 1,399
   * - ports
     - 593
     - 544
   * - cfg_clk to core_clk
     - 292
     - 
   * - within one domain / rest
     - 266
     - 679
   * - scan steps within one tree (limit 255)
     - 150
     - 150
   * - core_clk to cfg_clk
     - 21
     - 
   * - reset synchronizers
     - 4
     - 16
   * - scan steps between trees
     - 3
     - 3
   * - no timed endpoint in the mode
     - 67
     - 4

All: 2,795 hold buffers, 230.1 um2, 1.71% of 13,473 um2 of standard cells
(the report's area, taps included). Worst hold in the report: +6.5 ps at FF
on a scan step in func, +2.5 ps at FF in shift at the cfg_clk_out port.

What limited the grade
----------------------

Setup closed in the implementation at the first builds: synthesis at 1.000
ns, the flow's repairs and SLVT within the cap (7.74% of 25%). The limit
that took four builds was the hold buffers on scan steps within one clock
tree (at most 255, release 1.3's count):

.. list-table::
   :header-rows: 1

   * - Build
     - Scan-step hold repair
     - Buffers on steps within one tree
   * - 1
     - after the order, 8 ps on placement estimates
     - 430
   * - 2
     - after the order, 0 ps on placement estimates
     - 441 (buffered steps ended at +11 to +43 ps at FF)
   * - 3
     - on extracted wires only (shift_hold_on_estimates 0)
     - 310
   * - 4
     - as 3, with only a synchronizer's first stage keeping its second behind it
     - 148
   * - this run
     - as 4, with moved latches standing at their launching flops
     - 150

The diagnosis of build 3 (the routed database timed at FF before its
repair): every step below the repair's 8 ps passed between two leaves of
one tree (290 of 927); 261 of the 927 were steps inside a kept group, a
flop whose output alone feeds the next flop's D, and 243 of those were
delay lines and the like, not synchronizers. The order's own predicted
slack of a step, from leaf arrivals on placement estimates, showed no
relation with the routed slack.

Two faults found on the way, both fixed in 74e75c3 before this run: a kept
lockup latch moved onto another leaf stayed 208 um from that leaf
(scan_lockup_8_1, 110 ps of clock slew at TT in a development sign-off, the
clocks check failing), and every hand-off exported and read back its
constraints on release 1.1's database (the grade's shift figures missed the
flow's by 4 ps).

Prediction against the run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted (plan)
     - Run
   * - Setup at SS, func
     - 0 to +40 ps
     - +33.2 ps
   * - SLVT share
     - 7% to 12%
     - 7.74%
   * - Utilization at the floorplan
     - 56.24%
     - 56.23%
   * - Cell area
     - 13,300 to 13,800 um2
     - 13,213 um2, below the range
   * - Hold buffers
     - 2,700 to 3,500, under 2.5%; at most 255 on scan steps within one tree
     - 2,795, 1.71%; 150
   * - Power at the workload, TT
     - 88 to 92 mW
     - 90.57 mW
   * - Static IR drop
     - 2.5% to 2.7%
     - 2.52%
   * - Decode
     - 89,400 to 89,700 at 10.67 us
     - 89,482 at 10.67 us (probe); 88,084 at 9.6 us

HARQ probe
----------

``make psrx_1g_harq_probe`` ran the bench's workload on two copies of ECO
1's source at the grade's clock: as it is, the HARQ memory answering 9,600
grade cycles (9.6 us) after a code block is ready, and with
eco/probes/harq_900mhz_latency.patch, answering at the 900 MHz part's 10.67
us::

   PROBE 9.6 us (9,600 grade cycles): decode_cycles 88,084, +0 against the first run, within 100,000
   PROBE 10.67 us (900 MHz part's bound): decode_cycles 89,482, +1,398 against the first run, within 100,000
   PROBE PASS

A probe, not a test: the locked bench's figure is 88,084. Its reader's
selftest fails on a figure above the bound and on a bench without BENCH
PASS.

Project scripts and hand-off
----------------------------

``make -k psrx_1g_signoff_checks`` on the grade's database:

- hold report: HOLD PASS, 150 buffers on scan steps within one tree (limit
  255), worst hold +6.5 ps in func and +2.5 ps in shift at FF;
- clock report: CLOCK PASS at SS, TT and FF in both modes;
- SLVT share 7.74% (VT PASS);
- reset simulation on the RTL and the synthesized netlist: PASS;
- scan description (SCAN DESCRIPTION PASS) and scan shift through the 16
  chains of 1,083 to 1,084 flops on the final netlist, every flop in its
  place: PASS;
- floorplan check with --final: CHECK_FLOORPLAN PASS, utilization 56.23%
  of the core after the scan swap against the grade's 56.24%, chain balance
  1,083 to 1,084, no chain ending on a flop that only feeds another flop;
- pins against release 1.3's final DEF: the 618 pins of flow/psrx_1g_pins.txt;
- the generated constraints of both parts equal what the template and the
  table give;
- the setup paths by class (above).

The hand-off (build/psrx_1g/handoff, 16 files and MANIFEST.txt): the
constraints of both modes read back alone at SS, TT and FF; check_handoff_sdc
CHECK PASS with both modes within 0.05 ps of the flow's final report
(shift at SS +1,510.71 against +1,510.76 ps); check_handoff_pins CHECK PASS
with 618 pins equal in netlist, DEF, LEF and the three Liberty files; each
check and the hand-off's selftest fail on their bad inputs (the bad period
900 ps). The order's selftest (a flop table without the D sources stops the
order), the floorplan check's selftest (a scan pin moved along the edge) and
the class grouping's selftest fail as they must.

What was not run or not judged
------------------------------

- DRC is judged on a part of the die's windows, as the sign-off command
  does at this size, and its markers lie in rules that stock blocks break
  too. The kit has no antenna rules.
- SRAM timing and power rest on typical-only views and the grade's scaled
  macro powers.
- The 10.67 us figure is a probe on a patched copy of the bench, not a
  test.
- The grade's early check on its placed DEF is not in CI.
- Releases 1.2 and 1.3 were not handed off again after the hand-off export
  fix; their released constraints were exported on release 1.1's database.
