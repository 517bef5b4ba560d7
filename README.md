# Mezdra-PSRX

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
frequency-domain resource elements of one 10 MHz carrier from two receive
antennas, estimates and equalizes the channel, despreads each SC-FDMA symbol,
demaps and descrambles the soft bits, rate-dematches them with HARQ combining
and turbo-decodes up to three code blocks of 6,144 bits with eight
iterations. It is one flat block, `psrx`, in ASAP7 at 900 MHz with nine SRAM
macros.

**Release 1.2 is signed off** (commit 63b309d, release run
psrx_release_63b309d). Release 1.2 is release 1.1 with ECO 1: a second entry
in the soft-bit input FIFO, made as a functional ECO on the routed database
of release 1.1 (doc/plan.rst, ECO 1). The port now takes two beats, so the
HARQ memory's returns pass at one beat per 16 core_clk cycles, and the
worst-case subframe decodes in 89,540 core_clk cycles at the slowest HARQ
memory that the interface allows, against 99,302 in release 1.1. The frozen
design's RTL, bench and scripts are unchanged, so that make still builds
release 1.1's database, and the ECO's RTL and bench changes are patches in
eco/ that make applies to a copy. The release run took a fresh clone of
63b309d through `make signoff`, which signs off release 1.1 and then the ECO
with the release bars: both came out SIGNOFF PASS (31 checks for release 1.1
with the same final DEF as its own release, 32 for the ECO), with nothing
pending. The record of the run is
[runs/psrx_release_63b309d.rst](runs/psrx_release_63b309d.rst); the run
before it, psrx_release_e3d418c, missed the clock slew limit on new
registers, which the eight sibling clock-leaf buffers of this release fixed.
The commits after 63b309d add the recorded figures, documents, run records
and a probe of the soft-bit stream (`make eco_probe_si`), and change no
input of either database.

![Routed layout of psrx with ECO 1](runs/psrx_eco1_route.png)

*Routing metals M2 (blue) to M7 (magenta) of the ECO's GDS from run
psrx_release_63b309d (`make eco_picture`). The front end and its RE and CE
memories are in the west, the IDFT memories in the middle, the turbo
decoder's four memories in the east; the black areas are the macros. The
ECO's cells sit in the fabric strip east of the last macro, beside the
soft-bit input pins.*

## Targets and results

Every figure below comes from the release run psrx_release_63b309d (commit
63b309d): the sign-off command's report on each configuration, and the
project's scripts that `make signoff` runs on each database (`make checks`,
`make eco_checks`). The last column gives release 1.1's figure where the ECO
moved it, from release 1.1's sign-off and scripts in the same run, which
equal those of release 1.1's own release run psrx_release_6052ca8. Every figure through an
SRAM rests on its typical-only view and is an estimate.

| Target | Limit | Measured, release 1.2 | Release 1.1 | Source | State |
|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 passed (antenna and levels N/A) | SIGNOFF PASS, 31 passed, frozen N/A | sign-off, signoff/psrx_eco1.toml | met |
| Release 1.1 rebuilt from the same checkout | SIGNOFF PASS | SIGNOFF PASS, 31 passed (frozen, antenna, levels N/A); every figure and the final DEF equal release 1.1's | same | sign-off, signoff/psrx.toml | met |
| Decode time of the worst-case subframe, at the slowest HARQ memory that the interface allows | at most 100,000 core_clk cycles; the ECO's goal at most 95,000 | 89,540 (88,745 with the HARQ memory answering at once) | 99,302 (88,745) | bench runs workload and workload_fast, sign-off goals | met |
| Soft-bit input rate, code blocks 1 and 2 | the plan's 16 core_clk cycles a beat, bound 16.5 | 16.45 worst packet | 22.33 (ECO bench on release 1.1's RTL) | bench run workload | met |
| Frozen against release 1.1's final database | ports, placement, pins, pin order, outline unchanged | 1,900 cells added, 1,313 removed (the old cones, listed), 0 resized, 0 moved, 4,072 nets rerouted; frozen 6 of 6 | | sign-off frozen | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +67.3 ps at SS (+305.9 TT, +344.7 FF); shift +1,561.0 ps at SS | func +68.4 / +305.9 / +344.8 ps | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off: +20.1 / +13.6 / +5.3 ps at SS / TT / FF, both modes; hold report: +18.9 / +13.2 / +5.5 ps, both modes | sign-off +5.3 ps at FF; report +18.8 / +13.2 / +5.7 ps | sign-off slack, hold report | met |
| Hold buffers | at most 10% of cell area | 6,593 cells, 529 um2, 3.87% | 6,655, 539 um2, 3.97% | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 41.3, cfg_clk 9.1, fe_clk 4.4, fab_clk 21.4; scan_clk in shift 44.1 | core_clk 38.2, fab_clk 5.3, scan_clk 41.0 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk), scan_clk included | SS: core_clk 293.1, cfg_clk 296.3, fe_clk 173.0, fab_clk 167.2; scan_clk 278.6 | fab_clk 152.4 | clock report | met |
| Clock slew at the registers | at most 60 ps | 39.6 ps at TT, 0 of 17,348 clock pins over | 39.6 ps, 0 of 17,200 | sign-off clocks | met |
| Static IR drop | at most 3% per rail | VDD 2.29%, VSS 2.38% (16.7 mV) | VDD 2.29%, VSS 2.39% | sign-off ir | met |
| Power at the workload, TT | none | 82.15 mW, of which 60.2 mW are the SRAMs | 82.03 mW | sign-off power | measured |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (56,767 stock markers); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13; parasitics 3 of 3 | the same, 54,260 stock markers | sign-off | met |
| Coverage | 90% of lines and branches | 96.3% of lines, 98.3% of branches | 96.2%, 98.2% | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | sign-off mutants | met |
| Planted fault of the change | caught by its named test | faults 1 of 1 (read select held on entry 0, caught by two_entries) | | sign-off faults | met |
| Equivalence | proved | equiv 6 of 6 against the patched RTL's synthesis; rtl 7 of 7, 484 of 53,563 compare points on 20,000 random cycles | 477 of 53,143 on random cycles | sign-off equiv and rtl | met, with that gap |
| Released views equal the rebuilt ones | equal, Liberty within 1% | LEF and Liberty at SS, TT and FF in views/eco1/ equal | views/ | sign-off rebuilt | met |
| Hand-off constraints and pins | within 1 ps of the flow, pins equal to the netlist and floorplan | constraints within 0.6 ps at SS and FF in both modes, pins equal (CHECK PASS both) | met | check_handoff_sdc, check_handoff_pins | met |
| Outline, pins | die area at most 68,707 um2, 1.25:1 | unchanged: 293.166 x 234.360 um, 68,706 um2 | same | sign-off goals, frozen | met |
| Placed instances (taps and fill excluded) | about 50,000 | 85,872 standard cells and 9 macros (74,754 synthesized) | 85,285 (72,919) | sign-off placement and size | over the estimate |
| SLVT share | at most 25% of cells | 6.15% | 6.04% | vt report | met |
| Four-state reset simulation, RTL and netlist | no control output unknown | passes | passes | make eco_checks | met |
| Scan shift through every chain, final netlist, 100 MHz | every pattern back | 16 chains of 1,073 to 1,213 flops, all pass | 1,073 to 1,075 | make eco_checks | met; chains unbalanced, see below |

## Hand-off

`make handoff`, after `make signoff`, writes one folder from the ECO's
database, `build/psrx_eco1/handoff/`, that chip integration takes as it is:
the routed database (ODB and DEF), the merged GDS, the LEF, Liberty at SS,
TT and FF, the final netlist, the parasitics at each corner, the constraints
of each mode standing alone, the hold and clock reports, and MANIFEST.txt
with the commit, the flow stage and the SHA-256 of every file, the same 15
files as release 1.1. Its manifest names the ECO's stages and the release
stages that built its start database. In run psrx_release_63b309d both
hand-off checks passed on it: the exported constraints give the flow's
slack within 0.6 ps, and the 618 signal pins agree in the netlist, DEF, LEF
and Liberty files.
The LEF and the Liberty files are also committed in
[views/eco1/](views/eco1/), and the sign-off command checks that they equal
the views built from the checkout. The ECO keeps the outline, the pins and
their order, and every start cell's place, so the LEF's outline and pins are
release 1.1's. [doc/integration.rst](doc/integration.rst) gives the
integration notes, with what release 1.2 changes at the top.

Release 1.1 stays buildable from the same checkout. `make signoff` builds
its database in `build/psrx/` on the way to the ECO and signs it off first
(signoff/psrx.toml), `make handoff HB=build/psrx` writes its hand-off, and
its views are the ones in [views/](views/). Its run record is
[runs/psrx_release_6052ca8.rst](runs/psrx_release_6052ca8.rst).

## What is closed and what is open

Closed:

- ECO 1 (doc/plan.rst, ECO 1): the plan section and the interface note's
  soft-bit input port, reviewed on the requirements and the plan alone,
  with eight findings and their fixes (doc/design_review.rst, EC-01 to
  EC-08). `make eco` applies eco/rtl.patch and eco/tb.patch to a copy,
  synthesizes it, writes the edits from the two netlists (flow/eco_patch.py),
  and runs the edits, the repair of the touched nets, the incremental route,
  fill, GDS and views on release 1.1's final database. The ECO's sign-off
  configuration (signoff/psrx_eco1.toml) includes the same locked limits,
  freezes ports, placement, pins, pin order and outline against release
  1.1's final database, and has its own goal of at most 95,000 decode
  cycles.
- The bench patch: the slowest HARQ memory probes with two empty beats, a
  new run two_entries covers the sustained rate, both resets, a cancel and
  the early packet with both entries full and each reset alone with an
  access in the first cycle after it, and a planted fault that holds the
  read select on entry 0 is caught by two_entries (tb/README.rst, ECO 1
  bench patch).
- Release 1.2's sign-off: `make signoff` from a fresh clone of 63b309d gives
  SIGNOFF PASS with the release bars for release 1.1 (31 checks, the same
  final DEF as its own release) and for the ECO (32 checks, nothing
  pending), and every project script that `make signoff` runs passes on
  both databases (the floorplan check's chain balance item stays open,
  below). The clock
  slew that the run before missed (62.7 ps at TT on 15 new registers' clock
  pins, run psrx_release_e3d418c) is fixed in the ECO script: each of the
  eight clock leaves that takes new registers gets a sibling buffer of its
  own master on the same parent net, which drives the new registers, and the
  worst clock slew is now 39.6 ps.
- The hold report splits its former rest class into scan steps within one
  clock tree and functional paths within one domain, on both databases
  (doc/signoff_scripts.rst).
- Everything closed in release 1.1: the specification, the RTL, the
  testbench and unit benches, three planted faults of release 1.1, the flow
  from RTL to GDS, the hand-off and its checks, and the project's scripts,
  each seen to fail on a bad input.

Open:

- Scan chains: each new register follows its twin in the twin's chain, so
  the chains are 1,073 to 1,213 flops long, where release 1.1's were 1,073 to
  1,075. The project's floorplan check on the ECO's database
  (`make eco_check_floorplan`) passes every item but chain balance, which it
  fails at this spread. Shift takes 13% longer.
- Size: 85,872 placed standard cells against the planned 50,000, with W
  at its smallest; the plan's Size section gives the count by unit for
  release 1.1.
- ECO size: the edits copy the whole fan-in cones of the 387 register inputs
  that read the FIFO (1,423 cells, the back end's soft-bit input register and
  lane logic among them) and remove the 1,313 old cells of those cones,
  rather than only the read select and the wider pointers, because synthesis
  merges the read select into those cones. Hold repair then adds 303
  buffers, most on the entries' inputs from the port, where release 1.1's
  own hold buffers went with the old cones.
- Mutants: the sign-off check, which runs the top-level testbench only,
  catches 28 of 30 over all modules and 16 of 20 in control logic, with the
  same six survivors as release 1.1. The three in the dematcher (4, 23 and
  107) fail the back-end unit bench; 94, 105 and 108 stay (tb/README.rst).
- The figures rest on the SRAMs' typical-only views and the plan's macro
  powers, DRC is judged on a fifth of the die's windows as the command does
  at this size, and the kit has no antenna rules (doc/integration.rst).
- The RTL comparison with the final netlist rests on 20,000 random cycles
  for 484 of its 53,563 compare points instead of a proof; the proof of the final
  netlist against the synthesized one is complete.
- The bench counts decode_cycles with a period of 1.111 ns while its clock
  runs at 1.112 ns (1 ps resolution), so the figure reads about 90 cycles
  high. The bench runs take about 67 s together, over the 40 s that the
  sign-off command asks for.
- The sustained rate leaves 0.05 cycles of its 16.5-cycle bound: the second
  packet of each code block runs at 16.45 cycles a beat against 16.28 for the
  first. A probe of the core side (`make eco_probe_si`, tb/README.rst) shows
  the FIFO never empty while values flow: the dematcher holds the stream,
  for 130 cycles in the first packet and 180 in the second. Both lose 64
  cycles to its input walker's seeks (about 10 cycles every 50 beats); the
  second loses 41 cycles more to the read-modify-write stage and 9 to QPP
  conflicts, for a reason not traced further.
- The clock report's line "clock tree cells" counts cells named clkbuf_*,
  so on the ECO's database it reads 583 and leaves out the eight sibling
  leaf buffers (eco1_clkbuf_*); its sinks, insertion and skew are traced
  through them and are not affected.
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
check with its two failing inputs, the unit benches, and the sign-off
command's lock, design and bench checks on the ECO's patched copy
(`make eco_bench`), and the soft-bit probe with its selftest (`make
eco_probe_si eco_probe_si_selftest`). A fresh clone of commit 418efe9 took
16.2 minutes through `.ci/run` with its default of eight threads on an
otherwise idle machine and an empty HOME (23.1 minutes for commit e3d418c
with four threads, beside two sign-off runs).

    make signoff

rebuilds everything from a clean checkout: release 1.1's database to the GDS
and the views, then the ECO on it (`make eco`). It runs the whole sign-off
command on release 1.1 (signoff/psrx.toml) and the project's own scripts on
its database (`make -k checks`: hold report by path class, clock trees,
SLVT share, four-state reset simulation, scan shift), then the sign-off
command on the ECO (signoff/psrx_eco1.toml) and the same scripts on the
ECO's database (`make -k eco_checks`). `SIGNOFF_FLAGS=--release` gives the
release bars. `make handoff` then writes the hand-off of the ECO's database,
`make check_handoff_sdc check_handoff_pins` checks it, and `make
checks_selftest handoff_selftest` show each script failing on its bad inputs.
`make eco_probe_si` is a probe of the soft-bit stream on the ECO's bench
(tb/README.rst), not a test. `make eco_check_floorplan` holds the ECO's
routed database to the floorplan
and scan targets, and `make eco_removed_list` rewrites
signoff/psrx_eco1.removed.toml, the list of start cells that the ECO
removes, which the sign-off command's frozen check holds to the database.
Two reports without a limit run on release 1.1's final database outside
`make signoff`: `make cfg_clk_out_report` (the forwarded clock against the
cfg_clk registers, for the integration notes) and `make cells_by_unit` (the
plan's cells by unit), each with its own selftest. Build output goes to
build/, which is best made a link to a cache folder; every result is rebuilt
from the committed files, with four threads unless THREADS says otherwise
(results repeat exactly at a fixed thread count).

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, which tools/ names and describes (tools/README.rst), the
open tools OpenROAD, Verilator and KLayout, Python 3 with NumPy for the
reference model, and the sign-off command `signoff`, whose verdict alone
decides sign-off.
