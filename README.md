# Mezdra-PSRX

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
frequency-domain resource elements of one 10 MHz carrier from two receive
antennas, estimates and equalizes the channel, despreads each SC-FDMA symbol,
demaps and descrambles the soft bits, rate-dematches them with HARQ combining
and turbo-decodes up to three code blocks of 6,144 bits with eight
iterations. It is one flat block, `psrx`, in ASAP7 at 900 MHz with nine SRAM
macros.

**Release 1.1 is signed off.** The release run psrx_release_6052ca8 took a
fresh clone of the release commit 6052ca8 with an empty build folder through
`make signoff` with the sign-off command's release bars, then `make
handoff`. It ended SIGNOFF PASS with 31 checks passed and nothing pending,
and every script of the project passed. The record of the run is
[runs/psrx_release_6052ca8.rst](runs/psrx_release_6052ca8.rst). Release 1.1
replaces release 1.0 (commit e49c548), whose soft-bit port could take a
packet before any subframe expected one after a fabric reset had cut a
return (runs/rtl_changes.rst, commit 41a8679).

![Routed layout of psrx](runs/psrx_route.png)

*Routing metals M2 (blue) to M7 (magenta) of the release GDS (run
psrx_release_6052ca8, `make picture`). The front end and its RE and CE
memories are in the west, the IDFT memories in the middle, the turbo
decoder's four memories in the east; the black areas are the macros.*

## Targets and results

Every figure is from the release run psrx_release_6052ca8 on commit 6052ca8:
the sign-off command's figures (runs/signoff.csv holds the recorded ones),
and those of the project's scripts run by `make signoff` on the same
database (doc/signoff_scripts.rst). Every figure through an SRAM rests on its
typical-only view and is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 31 checks passed, 3 not applicable (frozen, antenna, levels) | sign-off | met |
| Decode time of the worst-case subframe, at the slowest HARQ memory that the interface allows | at most 100,000 core_clk cycles | 99,302 (88,745 with the HARQ memory answering at once) | bench runs workload and workload_fast | met, 698 cycles to spare |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +68.4 ps at SS (+305.9 TT, +344.8 FF); shift +1,561.8 ps at SS to the cfg_clk_out port, +4,344.4 ps inside the block | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off: +5.3 ps worst (FF, both modes); hold report: +18.8 / +13.2 / +5.7 ps at SS / TT / FF in both modes, with a breakdown by path class (doc/signoff_scripts.rst, psrx_hold_report.txt of the hand-off) | sign-off slack, hold report | met |
| Hold buffers | at most 10% of cell area | 6,655 cells, 539 um2, 3.97% | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 38.2, cfg_clk 9.1, fe_clk 4.4, fab_clk 5.3; scan_clk in shift 41.0 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk), scan_clk included | SS: core_clk 293.1, cfg_clk 296.3, fe_clk 173.0, fab_clk 152.4; scan_clk 278.6 | clock report | met |
| Static IR drop | at most 3% per rail | VDD 2.29% (16.0 mV), VSS 2.39% (16.7 mV) | sign-off ir | met |
| Power at the workload, TT | none | 82.0 mW, of which 60.2 mW are the SRAMs (37.0 mW of it the plan's figures, the rest their typical views) | sign-off power | measured |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (54,260 stock markers on 144 of 720 windows); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13 | sign-off | met |
| Coverage | 90% of lines and branches | 96.2% of lines, 98.2% of branches | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off mutants | met |
| Planted faults of this design | each caught by its named test | 3 of 3 (A and B kept after an aborted reception, the clear requested before the decoder holds A and B, the cfg_clk divider stopped at once by a core reset) | sign-off faults | met |
| Equivalence | proved | final netlist against the synthesized one proved (equiv 6 of 6); RTL against the netlist 7 of 7, with 477 of 53,143 compare points resting on 20,000 random cycles, not a proof | sign-off equiv and rtl | met, with that gap |
| Released views equal the rebuilt ones | equal, Liberty within 1% | LEF and Liberty at SS, TT and FF equal | sign-off rebuilt | met |
| Hand-off constraints against the flow's slack | within 1 ps, both modes, no unmatched object | at most 0.03 ps apart at SS and FF in both modes | check_handoff_sdc | met |
| Hand-off LEF and Liberty pins | equal to the netlist and the floorplan | 53 ports, 618 pins, on their edges and layers | check_handoff_pins | met |
| Outline | die area at most 68,707 um2, 1.25:1 | die 293.166 x 234.360 um, 68,706 um2 (1.251:1) | sign-off goals | met |
| Utilization at the floorplan | 56% | 56.00%; 34.7% of the area left after macros and halos holds cells | floorplan check on the release database | met |
| Placed instances (taps and fill excluded) | about 50,000 | 85,285 standard cells and 9 macros (72,919 synthesized) | sign-off placement and size | over the estimate |
| SLVT share | at most 25% of cells | 6.04% | vt report | met |
| Four-state reset simulation, RTL and netlist | no control output unknown | passes | make checks | met |
| Scan shift through every chain, final netlist, 100 MHz | every pattern back | 16 chains of 1,073 to 1,075 flops, all pass | make checks | met |
| Unit benches | all pass | 5 of 5 (backend, frontend, IDFT with its 24 sizes, infra with the meeting points, turbo), 134 s with four jobs | make unit | met |

## Hand-off

`make handoff`, after `make signoff`, writes one folder, `build/psrx/handoff/`,
that chip integration takes as it is: the routed database (ODB and DEF), the
merged GDS, the LEF, Liberty at SS, TT and FF, the final netlist, the
parasitics at each corner, the constraints of each mode standing alone, the
hold and clock reports, and MANIFEST.txt with the commit, the flow stage and
the SHA-256 of every file. The manifest of the release build is
[runs/psrx_release_6052ca8_manifest.txt](runs/psrx_release_6052ca8_manifest.txt).
The GDS differs from build to build in its time stamps only, and the two
reports in the build-folder paths that they name; every other file rebuilds
bit for bit at four threads. The LEF and the Liberty files are also committed
in [views/](views/), and the sign-off command checks that they equal the
views built from the checkout. [doc/integration.rst](doc/integration.rst)
gives the integration notes: outline, pins, power grid and supply, clocks
and their insertion, port budgets, resets, scan, power and what the figures
rest on.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst, doc/interface.rst), now with the built
  figures, and the review table with every case of both reviews and of the
  review of the later changes (RC-01 to RC-04), each with its test
  (doc/design_review.rst).
- The RTL, frozen at commit c659245 with its outline (die 293.166 x 234.360
  um, core 288.846 x 230.040 um, the locked goal die_area_um2). Two changes
  came after the freeze, each called for by a failing test and listed in
  runs/rtl_changes.rst: the clear of A and B after a decoded transport block,
  which wrote no row at K = 6,144, and the soft-bit expectation, which now
  closes in the cycle of a fabric reset or a cancel, so that the port holds a
  packet that no subframe expects with tready low.
- The decode time at the worst case: the workload run takes the slowest HARQ
  memory that the interface allows, 99,302 core_clk cycles against 100,000
  (88,745 with the HARQ memory answering at once).
- The self-checking testbench (eleven runs, all passing on the RTL and on
  both netlists), with the early soft-bit packet after a fabric reset in the
  resets run and the accesses in flight at a core reset and the cfg_clk_out
  stop and restart in the reset_order run; the unit benches of every unit
  (`make unit`, the IDFT bench's 24 transform sizes among them) and the
  meeting points of the interface, the simulator comparison of the front end
  and the workload, and the full-scale case.
- Three planted faults of this design, each caught by the test that names it
  in the sign-off command's faults check (tests/cases/README.rst).
- The reference model decodes with the block's SISO window of 12 steps, and
  the plan gives the thresholds at W = 12 and at W = 16 (doc/plan.rst, Size).
- The flow from RTL to GDS with its ECO stage on the routed database, the
  hand-off and its two checks (the constraints of each mode against the
  flow's slack, the LEF and Liberty pins against the netlist and floorplan).
- The full sign-off run with the release bars and the project's scripts, each
  seen to fail on a bad input (doc/signoff_scripts.rst).

Open:

- Size: 85,285 placed standard cells against the planned 50,000, with W at
  its smallest; the plan's Size section gives the count by unit and why each
  unit is larger than its estimate.
- Decode time margin: 698 cycles. The soft-bit input port holds one beat, so
  the two packets of a code block take about 20,000 cycles and only about
  5,000 of the HARQ memory's 9,600 cycles are hidden behind decoding.
- Mutants: the sign-off check, which runs the top-level testbench only,
  catches 28 of 30 over all modules and 16 of 20 in control logic. Of its six
  survivors, the three in the dematcher (4, 23 and 107) fail the back-end
  unit bench, which compares the LLR memories exactly; the turbo decoder
  corrects what they spoil before any port. The other three stay: 105 gives the same
  memory rows by a bit-level model of all 188 QPP sizes, and 94 and 108 need
  a cycle that probes of the bench's cases never saw (tb/README.rst).
- The figures rest on the SRAMs' typical-only views and the plan's macro
  powers, DRC is judged on a fifth of the die's windows as the command does
  at this size, and the kit has no antenna rules (doc/integration.rst).
- The RTL comparison with the final netlist rests on 20,000 random cycles
  for 477 of its 53,143 compare points instead of a proof; the proof of the
  final netlist against the synthesized one is complete.
- The bench counts decode_cycles with a period of 1.111 ns while its clock
  runs at 1.112 ns (1 ps resolution), so 99,302 reads about 90 cycles high.
- Decoding margin at high code rates: k2048 (one code block of 2,048 at K / E
  of 0.79) decodes on the RTL from 9 dB, where the floating-point reference
  receiver decodes from 5 dB. Most of the loss is the short SISO window: with
  the block's formats and its bit-exact decoder model the case decodes from
  8 dB at W = 12 and from 5 dB at W = 16 (doc/plan.rst, Size). No target
  covers decoding sensitivity, and W stays at 12 for size.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the block, with its
  floorplan, clocking, memories, throughput and size.
- [doc/interface.rst](doc/interface.rst): ports, streams, registers,
  descriptor, resets and the order where requests meet.
- [doc/units.rst](doc/units.rst): the interfaces between the units.
- [doc/design_review.rst](doc/design_review.rst): the review cases and the
  tests that cover them.
- [doc/integration.rst](doc/integration.rst): the integration notes.
- [doc/signoff_scripts.rst](doc/signoff_scripts.rst): the project's own
  checks beside the sign-off command.
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst) and
  [tests/cases/README.rst](tests/cases/README.rst): testbench, unit benches,
  reference model and test vectors.
- [runs/](runs/): the table of runs, runs/signoff.csv with the recorded
  sign-off figures, and a record of each run that decided something.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the design description, the testbench, its
coverage and the mutants, then synthesis through scan stitching, the timing
report at placement, the equivalence check of the stitched netlist against
the RTL, the sign-off command's early check on the placed DEF, the floorplan
check with its two failing inputs, and the unit benches. A fresh clone of
commit c6f9e44 took 16.2 minutes through `.ci/run` with its eight threads on
an otherwise idle machine (19.1 minutes for commit 6052ca8 beside the last
steps of the release run).

    make signoff

rebuilds everything from a clean checkout to the GDS and the views, runs the
whole sign-off command on it (`SIGNOFF_FLAGS=--release` for the release
bars), and then the project's own scripts (`make -k checks`: hold report by
path class, clock trees, SLVT share, four-state reset simulation, scan
shift). `make handoff` then writes the hand-off, `make check_handoff_sdc
check_handoff_pins` checks it, and `make checks_selftest handoff_selftest`
show each script failing on its bad inputs. Two reports without a limit run
on the final database outside `make signoff`: `make cfg_clk_out_report`
(the forwarded clock against the cfg_clk registers, for the integration
notes) and `make cells_by_unit` (the plan's cells by unit), each with its
own selftest. Build output goes to build/, which is best made a link to a
cache folder; every result is rebuilt from the committed files, with four
threads unless THREADS says otherwise (results repeat exactly at a fixed
thread count).

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, which tools/ names and describes (tools/README.rst), the
open tools OpenROAD, Verilator and KLayout, Python 3 with NumPy for the
reference model, and the sign-off command `signoff`, whose verdict alone
decides sign-off.
