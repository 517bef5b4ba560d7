# Mezdra-PSRX

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
frequency-domain resource elements of one 10 MHz carrier from two receive
antennas, estimates and equalizes the channel, despreads each SC-FDMA symbol,
demaps and descrambles the soft bits, rate-dematches them with HARQ combining
and turbo-decodes up to three code blocks of 6,144 bits with eight
iterations. It is one flat block, `psrx`, in ASAP7 at 900 MHz with nine SRAM
macros. The design is **not signed off**. The committed flow carries it
through global placement, where it meets the placement timing rule; clock
trees, routing and the full sign-off have run only as trials, and are the
next work.

![Placed layout of psrx](runs/psrx_place.png)

*Placed layout of commit f9a0014 (standard-cell density in grey, macros in
blue; run psrx_place_f9a0014). The front end and its RE and CE memories are
in the west, the IDFT memories in the middle, the turbo decoder's four
memories in the east.*

## Targets and results

Figures from run psrx_place_f9a0014 (CI on a fresh clone of commit
f9a0014) unless the row says otherwise. Placement figures use ideal clocks
and placement parasitics; every figure through an SRAM rests on its
typical-only view and is an estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Decode time of the worst-case subframe | at most 100,000 core cycles | 88,745 | bench run workload, f9a0014 | met |
| Setup at placement, func, SS, 5% OCV | WNS no worse than -56 ps | -37.9 ps (TNS -98.6 ps) | psrx_place_f9a0014, f9a0014 | met |
| Setup at placement, shift, SS | WNS 0 | met, worst +524.5 ps | psrx_place_f9a0014, f9a0014 | met |
| Utilization at the floorplan | 56% | 56.00% | psrx_place_f9a0014, f9a0014 | met |
| Outline | 1.25:1 | die 293.00 x 234.63 um, core 288.68 x 230.31 um | psrx_place_f9a0014, f9a0014 | met |
| Pin sides, macro orientation, chains, layers | floorplan check | all items pass; 16 chains of 1,074 to 1,075 flops | psrx_place_f9a0014, f9a0014 | met |
| Placed instances (taps and fill excluded) | about 50,000 | 77,442 (73,140 synthesized; 127,477 at the first synthesis with W = 16) | psrx_place_f9a0014 and psrx_first_place | over the estimate |
| SISO window W | 12 to 24, nearest 50,000 instances | 12 | psrx_first_place | set |
| SLVT share | at most 25% of cells | 5.4% | psrx_place_f9a0014, f9a0014 | met |
| Equivalence, stitched netlist against RTL | proved | proved | CI, f9a0014 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 | CI, f9a0014 | open |
| Hold at SS, TT and FF, both modes | not negative | routed trial: sign-off slack passed all 36 items (both modes, SS, TT, FF); the flow's own report reads func FF +5.8 ps | psrx_backend_signoff, d8d9a79 with work-tree edits | open until rebuilt from a commit |
| Hold buffers | at most 10% of cell area | routed trial: 13,026 cells, 7.7% | psrx_backend_signoff | open until rebuilt from a commit |
| Clock skew and insertion | 80 ps; 350 ps (420 ps cfg_clk), scan_clk included | routed trial at SS: core_clk 372 to 421 ps (misses 350), cfg_clk 394 to 416, fe_clk 264 to 275, fab_clk 212 to 216; skew 5 to 49 ps; scan_clk skew misses at the cfg_clk divider flop | psrx_backend_signoff | open |
| Static IR drop | at most 3% per rail | not measured (the workload did not run on the final netlist) | psrx_backend_signoff | open |
| Full sign-off | SIGNOFF PASS | one trial run, unfinished: 14 checks passed (slack, routing, placement, equivalence, parasitics and others); the misses stand in tb/pending | psrx_backend_signoff | open |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst, doc/interface.rst) and the review table
  with every finding of both reviews and its covering run
  (doc/design_review.rst).
- The reference model and the generated test vectors (model/,
  tests/cases/), the whole RTL at full size with all nine macros, and the
  self-checking testbench, whose six runs pass in the sign-off command's
  bench check.
- Constraints for both modes, the flow through global placement with scan
  swap and stitching, the equivalence proof, the early sign-off run and the
  floorplan check, all in CI.
- The placed design meets the 5% timing rule at SS in functional mode.

Open:

- Size: 77,442 placed instances against the planned 50,000. Every unit was
  cut after the first synthesis (127,477 cells), and W is at its smallest,
  so the estimate itself needs revisiting with the block's architects.
- Mutants: 25 of 30 over all modules against a bar of 26 (tb/pending). The
  survivors spoil soft values that the turbo decoder corrects at the cases'
  SNR, or change no output in any run.
- The staging layout changed after the reviews (split over three macros) and
  has had no review of its own.
- Clock trees, routing, GDS and the full sign-off in both modes. The
  stages exist (flow/backend.mk, `make signoff`), and a trial routed
  database from a work tree with uncommitted edits went through part of a
  full sign-off run (runs/psrx_backend_first.rst); every miss it showed
  stands in tb/pending with its figure. core_clk insertion misses 350 ps
  behind the turbo decoder's two levels of clock gates, and the cfg_clk
  divider flop misses the shift skew.
- In the stitched netlist scan_out follows each chain's last flop, while the
  specification and the bench say it is 0 in functional operation, so the
  gate-level runs fail on that assertion; the stitch or the specification
  must change.
- Coverage (88.5% of lines and 86.7% of branches against 90%, commit
  5ccf872) and the RTL freeze.
- The worst placed path is a fabric-to-core FIFO word through the HARQ
  unpacker's lane logic under the 1,000 ps crossing bound.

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
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the design description and the testbench,
then synthesis, floorplan, scan swap, power grid, global placement and scan
stitching, the timing report at placement, the equivalence check of the
stitched netlist against the RTL, the sign-off command's early check on the
placed DEF, and the floorplan check with its two failing inputs. `make
checks` runs the project's own sign-off scripts. Build output goes to build/,
which is best made a link to a cache folder; every result is rebuilt from the
committed files.

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, which tools/ names and describes (tools/README.rst), the
open tools OpenROAD, Verilator and KLayout, Python 3 with NumPy for the
reference model, and the sign-off command `signoff`, whose verdict alone
decides sign-off.
