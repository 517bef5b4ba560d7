# Mezdra-PSRX

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
frequency-domain resource elements of one 10 MHz carrier from two receive
antennas, estimates and equalizes the channel, despreads each SC-FDMA symbol,
demaps and descrambles the soft bits, rate-dematches them with HARQ combining
and turbo-decodes up to three code blocks of 6,144 bits with eight
iterations. It is one flat block, `psrx`, in ASAP7 at 900 MHz with nine SRAM
macros.

The design is **signed off**: the full sign-off run on the GDS of commit
49ec1bd (run psrx_signoff_49ec1bd, every check in both modes at SS, TT and
FF) ends SIGNOFF PASS, with 28 checks passed and none open. The committed
flow carries the block from the RTL to that GDS (`make backend`), and `make
signoff` repeats the whole of it from a clean checkout.

![Routed layout of psrx](runs/psrx_route.png)

*Routing metals M2 (blue) to M7 (magenta) of the final GDS of commit
49ec1bd (run psrx_signoff_49ec1bd, `make picture`). The front end and its RE and CE
memories are in the west, the IDFT memories in the middle, the turbo
decoder's four memories in the east; the black areas are the macros.*

## RTL freeze

The RTL is frozen at commit c659245. The frozen outline:

| | Width | Height | Area |
|---|---|---|---|
| Die | 293.166 um | 234.360 um | 68,706 um2 |
| Core | 288.846 um | 230.040 um | 66,446 um2 |

The floorplan keeps the core at this size (flow/settings.tcl), whatever the
netlist's area. After the freeze an RTL change needs a reason from a report, a
review or a failing test, written in [runs/rtl_changes.rst](runs/rtl_changes.rst).

## Targets and results

Figures from the full sign-off run psrx_signoff_49ec1bd on the GDS of
commit 49ec1bd (`make backend` with four threads; runs/signoff.csv) and from
`make checks` on the same database, unless the row says otherwise. Every
figure through an SRAM rests on its typical-only view and is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Decode time of the worst-case subframe | at most 100,000 core cycles | 88,745 | sign-off bench, 49ec1bd | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +62.7 ps at SS (+349.1 TT, +453.2 FF), shift +1,556.0 ps | psrx_signoff_49ec1bd | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off: +6.4 ps worst (FF, both modes); hold report: func +16.9 / +12.6 / +6.6 ps and shift +18.4 / +13.8 / +6.6 ps at SS / TT / FF | psrx_signoff_49ec1bd, hold report | met |
| Hold buffers | at most 10% of cell area | 6,766 cells, 552 um2, 4.06% | hold report, 49ec1bd | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 49.1, cfg_clk 8.4, fe_clk 5.1, fab_clk 3.8; scan_clk in shift 57.5 (TT 40.0, FF 36.5) | clock report, 49ec1bd | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk), scan_clk included | SS: core_clk 289.9, cfg_clk 286.5, fe_clk 167.5, fab_clk 140.9; scan_clk 280.8 | clock report, 49ec1bd | met |
| Static IR drop | at most 3% per rail | VDD 2.08% (14.5 mV), VSS 2.27% (15.9 mV) | psrx_signoff_49ec1bd | met |
| Power at the workload, TT | none | 81.9 mW (macros at the plan's figures) | psrx_signoff_49ec1bd | measured |
| DRC, LVS, routing, grid | sign-off | DRC: no rule beyond the stock blocks' (55,044 stock markers on 144 of 720 windows); LVS 7 of 7; routing 6 of 6; grid 7 of 7 | psrx_signoff_49ec1bd | met |
| Coverage | 90% of lines and branches | 94.3% of lines, 96.6% of branches | psrx_signoff_49ec1bd | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | psrx_signoff_49ec1bd | met |
| Equivalence, final netlist against the synthesized one and the RTL | proved | proved (equiv 6 of 6, rtl 7 of 7) | psrx_signoff_49ec1bd | met |
| Setup at placement, func, SS, 5% OCV | WNS no worse than -56 ps | -2.3 ps | CI on a fresh clone of 49ec1bd, four threads | met |
| Utilization at the floorplan | 56% | 56.00%; 34.7% of the area left after macros and halos holds cells | CI on a fresh clone of 49ec1bd | met |
| Outline | 1.25:1 | die 293.166 x 234.360 um (1.251:1), frozen | psrx_signoff_49ec1bd | met |
| Placed instances (taps and fill excluded) | about 50,000 | 85,435 standard cells and 9 macros (72,811 synthesized) | vt report and sign-off size, 49ec1bd | over the estimate |
| SLVT share | at most 25% of cells | 5.86% | vt report, 49ec1bd | met |
| Four-state reset simulation, RTL and final netlist | no control output unknown | passes | make checks, 49ec1bd | met |
| Scan shift through every chain, final netlist, 100 MHz | every pattern back | 16 chains of 1,074 to 1,075 flops, all pass | make checks, 49ec1bd | met |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst, doc/interface.rst) and the review table
  with every finding of both reviews and its covering run
  (doc/design_review.rst).
- The reference model and the generated test vectors (model/,
  tests/cases/), the whole RTL at full size with all nine macros, and the
  self-checking testbench, whose fifteen runs pass on the RTL and on both
  netlists.
- The flow from RTL to GDS (`make backend`): synthesis, floorplan, scan swap,
  power grid, placement, scan stitching by location (16 chains, scan_out
  gated with scan_mode), clock trees, routing, the ECO stage on the routed
  database, fill, the final database, the GDS merge and the hand-off views.
- The full sign-off run in both modes at SS, TT and FF (run
  psrx_signoff_49ec1bd, runs/psrx_signoff_49ec1bd.rst), and the project's
  own scripts, each seen to fail on a bad input (doc/signoff_scripts.rst).
  Flat timing across a hierarchy does not apply: the block is one flat level.
- Clock trees within 80 ps of skew and 350 ps (420 ps) of insertion in every
  domain and for scan_clk in shift (runs/psrx_clock_trees.rst).
- Static IR drop within 3% on both rails (runs/psrx_power_grid.rst).
- Coverage at 94.3% of lines and 96.6% of branches, with every
  exclusion reasoned in signoff/psrx.coverage.toml, and coverage in CI.
- The RTL freeze and its outline (above).

Open:

- Size: 85,435 placed standard cells against the planned 50,000. Every unit
  was cut after the first synthesis (127,477 cells), and W is at its
  smallest, so the estimate itself needs revisiting.
- Mutants: four survivors in all modules and four in control logic (bars
  met). The dematcher and SISO survivors spoil values that the turbo
  decoder corrects at the cases' SNR; the channel estimator's read_wanted
  and the equalizer's pipe_empty survivors change no output in any run
  (tb/README.rst).
- Bench gaps listed in tb/README.rst: saturation of the channel estimate and
  the equalizer, most IDFT sizes, and fab_si errors while a block decodes.
- The staging layout (split over three macros), the divider's own scan
  multiplexer and the scan_out gate came after the reviews and have had no
  review of their own.
- The IR figures rest on the plan's macro powers, drawn at each macro's
  centre, and every timing figure through an SRAM on its typical-only view.
- The hand-off views (`make views`: LEF, Liberty at SS, TT and FF, and the
  SDC) were built on this database, one session a corner, but no check
  judges them yet.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the block, with its
  floorplan, clocking, memories and throughput budget.
- [doc/interface.rst](doc/interface.rst): ports, streams, registers,
  descriptor, resets and the order where requests meet.
- [doc/units.rst](doc/units.rst): the interfaces between the units.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the runs that cover them.
- [doc/signoff_scripts.rst](doc/signoff_scripts.rst): the project's own
  checks beside the sign-off command.
- [tb/README.rst](tb/README.rst), [model/README.rst](model/README.rst) and
  [tests/cases/README.rst](tests/cases/README.rst): testbench, reference model
  and test vectors.
- [runs/](runs/): the table of runs, runs/signoff.csv with the recorded
  sign-off figures, and a record of each run that decided something.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the design description, the testbench, its
coverage and the mutants, then synthesis, floorplan, scan swap, power grid,
global placement and scan stitching, the timing report at placement, the
equivalence check of the stitched netlist against the RTL, the sign-off
command's early check on the placed DEF, and the floorplan check with its two
failing inputs.

    make signoff

rebuilds everything from a clean checkout to the GDS (clock trees, routing,
the ECO stage on the routed database, fill, the final database, netlist and
parasitics), runs the whole sign-off command on it, and then the project's
own scripts (`make -k checks`: hold, clock trees, SLVT share, four-state
reset simulation, scan shift), which doc/signoff_scripts.rst describes.
`make picture` draws the routed layout. Build output goes to build/, which
is best made a link to a cache folder; every result is rebuilt from the
committed files, with four threads unless THREADS says otherwise (results
repeat exactly at a fixed thread count).

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, which tools/ names and describes (tools/README.rst), the
open tools OpenROAD, Verilator and KLayout, Python 3 with NumPy for the
reference model, and the sign-off command `signoff`, whose verdict alone
decides sign-off.
