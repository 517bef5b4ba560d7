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
| Hold at SS, TT and FF, both modes | not negative | routed trial: func SS +18 ps, FF +5.8 ps; shift FF -13 ps | psrx_backend_signoff, d8d9a79 with work-tree edits | open |
| Hold buffers | at most 10% of cell area | routed trial: 7.7% | psrx_backend_signoff | open |
| Clock skew and insertion | 80 ps; 350 ps (420 ps cfg_clk), scan_clk included | not measured on a committed tree | | open |
| Static IR drop | at most 3% per rail | not measured | | open |
| Full sign-off | SIGNOFF PASS | not run on a committed routed database | | open |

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
- Clock trees, routing, GDS and the full sign-off in both modes (a trial
  routed database exists, see runs/psrx_backend_first.rst), the project's
  hold, clock and IR figures on it, coverage, and the RTL freeze.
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
