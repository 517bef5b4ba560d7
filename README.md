# Mezdra-PSRX

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
frequency-domain resource elements of one 10 MHz carrier from two receive
antennas, estimates and equalizes the channel, despreads each SC-FDMA symbol,
demaps and descrambles the soft bits, rate-dematches them with HARQ combining
and turbo-decodes up to three code blocks of 6,144 bits with eight
iterations. It is one flat block, `psrx`, in ASAP7 at 900 MHz with nine SRAM
macros.

The design is **not signed off**. The committed flow carries it from the RTL
to a routed, filled GDS, and the full sign-off run on that GDS (run
psrx_signoff_e0c7eb4, commit e0c7eb4) ends SIGNOFF FAIL on one check: 27
checks pass, and the static IR drop reads 3.14% on VDD and 3.47% on VSS
against 3%, at the IDFT memories. Commit 49ec1bd makes the M5 straps over the
macros denser for that drop; its full sign-off run had not finished when
these figures were written.

![Routed layout of psrx](runs/psrx_route.png)

*Routing metals M2 (blue) to M7 (magenta) of the final GDS of commit
e0c7eb4 (run psrx_signoff_e0c7eb4, `make picture`). The front end and its RE and CE
memories are in the west, the IDFT memories in the middle, the turbo
decoder's four memories in the east; the black areas are the macros.*

## RTL freeze

The RTL is frozen at commit c659245 (tag `rtl-freeze`). The frozen outline:

| | Width | Height | Area |
|---|---|---|---|
| Die | 293.166 um | 234.360 um | 68,706 um2 |
| Core | 288.846 um | 230.040 um | 66,446 um2 |

The floorplan keeps the core at this size (flow/settings.tcl), whatever the
netlist's area. After the freeze an RTL change needs a reason from a report, a
review or a failing test, written in [runs/rtl_changes.rst](runs/rtl_changes.rst).

## Targets and results

Figures from the full sign-off run psrx_signoff_e0c7eb4 on the GDS of
commit e0c7eb4 (`make backend` with four threads; runs/signoff.csv) and from
`make checks` on the same database, unless the row says otherwise. Every
figure through an SRAM rests on its typical-only view and is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Decode time of the worst-case subframe | at most 100,000 core cycles | 88,745 | sign-off bench, e0c7eb4 | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +98.3 ps at SS, shift +1,553.8 ps | psrx_signoff_e0c7eb4 | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off: +5.9 ps at FF in both modes; hold report: func +18.6 / +12.6 / +6.4 ps and shift +18.6 / +9.0 / +6.4 ps at SS / TT / FF | psrx_signoff_e0c7eb4, hold report | met |
| Hold buffers | at most 10% of cell area | 6,974 cells, 553 um2, 4.06% | hold report, e0c7eb4 | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 49.1, cfg_clk 6.9, fe_clk 7.3, fab_clk 4.6; scan_clk in shift 63.9 (TT 41.7, FF 39.7) | clock report, e0c7eb4 | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk), scan_clk included | SS: core_clk 298.9, cfg_clk 301.5, fe_clk 163.0, fab_clk 140.3; scan_clk 296.5 | clock report, e0c7eb4 | met |
| Static IR drop | at most 3% per rail | VDD 3.14% (22.0 mV), VSS 3.47% (24.3 mV), both at u_idft.g_macro[1]; standard cells at most 15.0 and 16.0 mV (2.1% and 2.3%) | psrx_signoff_e0c7eb4 | missed |
| Power at the workload, TT | none | 82.2 mW (macros at the plan's figures) | psrx_signoff_e0c7eb4 | measured |
| DRC, LVS, routing, grid | sign-off | DRC: no rule beyond the stock blocks' (53,290 stock markers on 144 of 720 windows); LVS 7 of 7 | psrx_signoff_e0c7eb4 | met |
| Coverage | 90% of lines and branches | 94.3% of lines, 96.6% of branches | psrx_signoff_e0c7eb4 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | psrx_signoff_e0c7eb4 | met |
| Equivalence, final netlist against the synthesized one and the RTL | proved | proved (equiv 6 of 6, rtl 7 of 7) | psrx_signoff_e0c7eb4 | met |
| Setup at placement, func, SS, 5% OCV | WNS no worse than -56 ps | -2.6 ps | CI on a fresh clone of 355fea4, four threads | met |
| Utilization at the floorplan | 56% | 56.00%; 34.7% of the area left after macros and halos holds cells | CI on a fresh clone of 355fea4 | met |
| Outline | 1.25:1 | die 293.166 x 234.360 um (1.251:1), frozen | psrx_signoff_e0c7eb4 | met |
| Placed instances (taps and fill excluded) | about 50,000 | 85,781 standard cells and 9 macros (72,811 synthesized) | vt report and sign-off size, e0c7eb4 | over the estimate |
| SLVT share | at most 25% of cells | 7.64% | vt report, e0c7eb4 | met |
| Four-state reset simulation, RTL and final netlist | no control output unknown | passes | make checks, e0c7eb4 | met |
| Scan shift through every chain, final netlist, 100 MHz | every pattern back | 16 chains of 1,072 to 1,077 flops, all pass | make checks, e0c7eb4 | met |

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
- The full sign-off run in both modes at SS, TT and FF, with every check but
  the IR drop passing (run psrx_signoff_e0c7eb4), and the project's own
  scripts, each seen to fail on a bad input (doc/signoff_scripts.rst).
  Flat timing across a hierarchy does not apply: the block is one flat level.
- Clock trees within 80 ps of skew and 350 ps (420 ps) of insertion in every
  domain and for scan_clk in shift (runs/psrx_clock_trees.rst).
- Coverage at 94.3% of lines and 96.6% of branches, with every exclusion
  reasoned in signoff/psrx.coverage.toml, and coverage in CI.
- The RTL freeze and its outline (above).

Open:

- Static IR drop: 3.14% on VDD and 3.47% on VSS at the IDFT memories
  against 3% (runs/psrx_power_grid.rst). Sign-off draws each macro's current
  at its centre, between core-pitch M5 straps. Commit 49ec1bd makes the M5
  straps over the macros three times as dense; its full sign-off run had not
  finished when this README was written, so the miss stands.
- Size: 85,781 placed standard cells against the planned 50,000. Every unit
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
- The worst setup paths are fabric-to-core FIFO words through the HARQ
  unpacker under the 1,000 ps crossing bound; they meet it.
- Every timing figure through an SRAM rests on its typical-only view.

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
