Release run of psrx with ECO 1, commit e3d418c
==============================================

Release 1.2 is release 1.1 with ECO 1, a second entry in the soft-bit input
FIFO, made on the routed database of release 1.1 (Mezdra-PSRX plan, ECO 1).
It was built from a fresh clone of commit e3d418c with an empty build folder
and a copy of the locked limits beside it. The run took, in this order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``: release
  1.1's flow from synthesis to the GDS and the views, the ECO (``make eco``)
  on its final database, the sign-off command with the release bars on
  release 1.1 (signoff/psrx.toml), the project's scripts on its database,
  the sign-off command with the release bars on the ECO
  (signoff/psrx_eco1.toml), and the project's scripts on the ECO's database.
  16:25 to 20:05 for the two sign-offs; the project's scripts on the ECO's
  database (``make -k eco_checks``) were still running when this record
  was written.
- ``make handoff``, ``make check_handoff_sdc check_handoff_pins``, ``make -k
  checks_selftest``, ``make -k handoff_selftest check_handoff_sdc_selftest
  check_handoff_pins_selftest``, ``make unit`` and ``make picture``. These steps had not run when this record was
  written. The hand-off of a development build of e3d418c whose final DEF
  equals this run's passed both hand-off checks.

The clone was made of commit 769f37e at 16:25. The first sign-off of a
development build then showed 471 nets of the ECO's new registers with
partial parasitics, because their names held unescaped brackets. At 17:21,
while the release 1.1 sign-off of this run went on, the clone was
fast-forwarded to e3d418c, which changes only flow/eco1.tcl (escaped names
for the new registers and their nets), flow/eco1.mk (a picture target) and
doc/signoff_scripts.rst, and ``make eco`` rebuilt the ECO's stages in it.
Release 1.1's stages, whose inputs are the same in both commits, were not
rebuilt, and the run's ECO sign-off started on the rebuilt database at
18:25. Its final DEF has the same SHA-256 (33fc39c3...) as a development
build of e3d418c made from an empty ECO folder, and release 1.1's final DEF
the same (a4f9570a...) as in release 1.1's own release run, so the database
is the one that a clean checkout of e3d418c builds. The record check of the ECO had no recorded
figures to compare with, since psrx_eco1 had none in runs/signoff.csv at
e3d418c: the recording run on the development build wrote them while this
run went on, and they are committed after it.

Verdicts
--------

Release 1.1 (signoff/psrx.toml)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  design       14 of 14 items passed, 206 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 327 s
   PASS  coverage     11 of 11 items passed, 407 s
   PASS  crossings    7 of 7 items passed, 498 s
   PASS  lvs          7 of 7 items passed, 1144 s
   PASS  equiv        6 of 6 items passed, 1497 s
   PASS  placement    4 of 4 items passed, 1641 s
   PASS  electrical   13 of 13 items passed, 2352 s
   PASS  parasitics   3 of 3 items passed, 2356 s
   PASS  slack        36 of 36 items passed, 2367 s
   PASS  corners      11 of 11 items passed, 2369 s
   PASS  grid         7 of 7 items passed, 2488 s
   PASS  power        6 of 6 items passed, 3666 s
   PASS  gatesim      22 of 22 items passed, 3697 s
   PASS  ir           2 of 2 items passed, 4336 s
   PASS  rtl          7 of 7 items passed, 4370 s
   PASS  exceptions   3 of 3 items passed, 4521 s
   PASS  macros       15 of 15 items passed, 4522 s
   PASS  constrained  19 of 19 items passed, 4522 s
   PASS  clocks       19 of 19 items passed, 4522 s
   PASS  sdc          23 of 23 items passed, 4523 s
   PASS  drc          3 of 3 items passed, 5021 s
   PASS  routing      6 of 6 items passed, 5376 s
   PASS  mutants      2 of 2 items passed, 5482 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 526 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psrx: 31 passed; not applicable: frozen, antenna, levels

ECO 1 (signoff/psrx_eco1.toml)::

   PASS  lock         1 of 1 items passed, 6 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 185 s
   PASS  structure    7 of 7 items passed, 230 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 543 s
   PASS  placement    4 of 4 items passed, 767 s
   PASS  frozen       6 of 6 items passed, 1001 s
   PASS  coverage     11 of 11 items passed, 1003 s
   PASS  bench        18 of 18 items passed, 1197 s
   PASS  lvs          7 of 7 items passed, 1506 s
   PASS  electrical   13 of 13 items passed, 2446 s
   PASS  parasitics   3 of 3 items passed, 2449 s
   PASS  slack        36 of 36 items passed, 2461 s
   PASS  corners      11 of 11 items passed, 2462 s
   PASS  grid         7 of 7 items passed, 2466 s
   PASS  equiv        6 of 6 items passed, 2594 s
   PASS  crossings    7 of 7 items passed, 2640 s
   PASS  gatesim      24 of 24 items passed, 3774 s
   PASS  power        6 of 6 items passed, 3862 s
   PASS  rtl          7 of 7 items passed, 4401 s
   PASS  macros       15 of 15 items passed, 4410 s
   PASS  ir           2 of 2 items passed, 4580 s
   PASS  constrained  19 of 19 items passed, 4628 s
   PASS  exceptions   3 of 3 items passed, 4628 s
   FAIL  clocks       17 of 19 items passed, 4628 s
           fail slew/func/TT: 62.661 ps (at most 60), u_softbit_in.u_fifo.memory[1][14]$_DFF_P_/CLK; 15 of 17348 pins over
           fail slew/shift/TT: 62.661 ps (at most 60), u_softbit_in.u_fifo.memory[1][14]$_DFF_P_/CLK; 15 of 17348 pins over
   PASS  sdc          23 of 23 items passed, 4630 s
   PASS  drc          3 of 3 items passed, 5015 s
   PASS  routing      6 of 6 items passed, 5474 s
   PASS  mutants      2 of 2 items passed, 5488 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 434 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL psrx_eco1 (not signed off): 30 passed; failed: clocks, record; not applicable: antenna, levels

Release 1.1 came out as in its own release run, with the same figures and
the same final DEF. The ECO failed one item of the clocks check, the clock
slew at TT, on 15 of 17,348 clock pins, all of them new registers of entry
1: 62.7 ps at worst against 60. Each new register hangs on its twin's leaf,
and the eight leaves that took the 144 new fab_clk registers drive more
sinks than the tree builder sized them for. flow/eco1.tcl now gives each such leaf a sibling buffer of
its own master on the same parent net, which drives the new registers; its
sign-off on a development build had not finished when this record was
written, and a release run of that commit is the next step.

What the ECO changed
--------------------

The patched RTL gives the soft-bit input FIFO a depth of two in place of
one. Its synthesis (the ECO's reference netlist, ``build/psrx_eco1/1_synth.v``)
pairs with the routed netlist of release 1.1 register by register, and
flow/eco_patch.py writes the edits from the two: every register input whose
fan-in cone reaches a register of the FIFO's entries, pointers or pointer
synchronizers takes that cone from the new synthesis, the new registers
follow their twins, and the old cones that then drive nothing are removed.

.. list-table::
   :header-rows: 1

   * - Part
     - Count
   * - New registers (entry 1, bit 1 of both pointers and of both
       synchronizers)
     - 148
   * - Register inputs on new cones (the entries, the pointers, and the back
       end's soft-bit input register and control that read the FIFO)
     - 387, and the output fab_si_tready
   * - Cells copied from the new synthesis
     - 1,423
   * - Start cells removed (old cones)
     - 1,313
   * - Cells added by repair (hold buffers, slew buffers)
     - 337: 319 hold buffers, 17 slew buffers and 3 timing buffers, less 2 that repair took out again

The frozen check's figures against release 1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - 1,908
     - 1,313 (listed in signoff/psrx_eco1.removed.toml)
     - 0
     - 0
     - 4,062

Every start cell that stays kept its place and its size. The fillers under
the new cells went and the fill was put back on every free site; no filler
shows as a change. Ports, pins, pin order and outline are unchanged.

Decode time and port rate
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Predicted for ECO 1
     - ECO 1
   * - decode_cycles, workload (slowest HARQ memory)
     - 99,302
     - about 89,200
     - 89,540
   * - decode_cycles_fast, workload_fast
     - 88,745
     - 88,745
     - 88,745
   * - Core_clk cycles a beat, code blocks 1 and 2
     - 22.33 (ECO bench on release 1.1's RTL)
     - 16
     - 16.28 to 16.45

The prediction (plan, ECO 1) took the measured waits of release 1.1 for code
blocks 1 and 2 (6,043 and 4,514 cycles) and the 5,590 cycles that 900 beats
save at 16 in place of 22.2 cycles a beat: code block 1 should wait about 450
cycles and code block 2 not at all. The measured figure is about 340 cycles
over the prediction, because the beats take 16.3 to 16.45 cycles in place of
16. The goal of the ECO, at most 95,000 cycles, is met by 5,460 cycles.

Timing and hold
---------------

Sign-off slack of the ECO's database (release 1.1's in parentheses):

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
     - +67.2 (+68.4)
     - +305.9 (+305.9)
     - +344.8 (+344.8)
     - +20.1 (+20.1)
     - +13.6 (+13.6)
     - +5.3 (+5.3)
   * - shift
     - +1560.9 (+1,561.8)
     - +1611.1 (+1,611.0)
     - +1638.2 (+1,638.6)
     - +20.1 (+20.1)
     - +13.6 (+13.6)
     - +5.3 (+5.3)

Power at the workload is 82.1 mW (82.0 mW in release 1.1),
and the worst static drop 2.38% (16.7 mV; 2.39% in release 1.1).

Hold buffers by path class, the project's hold report, before and after:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - ECO 1
   * - SRAM macro pins
     - 1,210
     - 1,210
   * - Ports
     - 660
     - 612
   * - Scan steps within one clock tree
     - 3,889
     - 3,891
   * - Functional paths within one domain
     - 99
     - 98
   * - Scan steps between trees
     - 40
     - 40
   * - Reset synchronizers
     - 18
     - 18
   * - core_clk to cfg_clk, cfg_clk to core_clk
     - 5, 0
     - 5, 0
   * - Rest
     - 734
     - 735
   * - All
     - 6,655 (539 um2, 3.97%)
     - 6,609 (529 um2, 3.87%)

The port class lost 48 buffers net: the old cones took the release's hold
buffers on the entry's inputs from fab_si with them, and the new cones got
their own, most of the 319 that hold repair added.

The rest class of release 1.1's former report held 4,722 of its 6,655 hold
buffers. Split into scan steps within one clock tree and functional paths
within one domain, it keeps 734 (release 1.1) and 735 (ECO), all on D
pins in shift between two trees, which sign-off times because every tree
hangs on scan_clk there, and 5 buffers on scan_en that reach no timed
endpoint.

Clocks and chains
-----------------

The new registers hang on the fab_clk and core_clk leaves of their twins.
The project's clock report, func at SS (shift for scan_clk):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks, release 1.1
     - Sinks, ECO 1
     - Insertion, ps
     - Skew, ps
   * - core_clk
     - 15,628
     - 15,632
     - 255.9 to 293.1 (254.9 to 293.1)
     - 37.2 (38.2)
   * - fab_clk
     - 440
     - 584
     - 149.9 to 172.6 (147.1 to 152.4)
     - 22.7 (5.3)
   * - scan_clk
     - 17,197
     - 17,345
     - 238.6 to 281.8 (237.6 to 278.6)
     - 43.2 (41.0)

Figures in parentheses are release 1.1's. The four fab_clk leaves that took
the 144 new fab_clk registers are slower by up to 20 ps, which is most of the
skew; it stays under the 80 ps limit. The 16 chains hold 1,073 to 1,075
flops but chain 14 (1,083) and chain 15 (1,213), and the scan shift passes
through every one.

What failed on the way
----------------------

Each was seen on a development build of the ECO and fixed in the scripts
before this run.

- The first edits swept the input ports' own buffers with the old cones, so
  141 pins of the new cones were left undriven. The sign-off structure check
  failed with "141 undriven nets and pins". flow/eco_patch.py now keeps a
  port's buffer when the new cones read it.
- Repair moved 10 start cells by one site to make room for its buffers. The
  start cells are now locked through the whole session and saved unlocked.
- Repair under placement estimates put 48 hold buffers on untouched nets.
  With every untouched net held by dont_touch, the hold slack at FF fell to
  +0.7 ps on the scan input of an entry-0 register: the 140 new registers on
  the fab_clk leaves of their twins delay those leaves (37.6 ps at FF on the
  worst). The nets into the data and scan pins of every register on such a
  leaf are now open to hold repair, which brought the worst hold back to
  +5.7 ps.
- The release's fill step takes the macros' pin-side halo blockages out, so
  the ECO's detailed placement put 166 new cells into the halos, which the
  floorplan check's keep-out item showed. The ECO now puts the blockages
  back for its placement and takes them out before its fill. The new cells
  then moved further (14.5 um at most), and hold repair needed 319 buffers in
  place of 58, most on the entries' inputs from the port.
- The floorplan check read the points of routed wires as pins on a routed
  DEF and stopped. It now reads a net's pins from its connections only, and
  takes ``--final`` for a routed and filled layout, where it skips the halo
  blockages that the fill step removes and leaves fill out of the keep-out
  count.

Not checked or not met
----------------------

- Chain balance: the floorplan check on the ECO's database fails only its
  chain balance item (1,073 to 1,213 flops, mean 1,083.5), the imbalance
  that the plan states. Shift takes 13% longer.
- The figures rest on the SRAMs' typical-only views; DRC ran on a fifth of
  the die's windows as the command does at this size; the kit has no antenna
  rules.
- The bench runs take about 67 s together, over the 40 s that the sign-off
  command asks for all runs; its bench check does not judge the sum.

After this record was first written
-----------------------------------

The run's remaining steps ended at 20:15, by its log. ``make -k
eco_checks`` passed every script on the ECO's database (hold, clock, SLVT
share, four-state reset on RTL and netlist, scan shift); ``make handoff``
wrote the ECO's 15 files and both hand-off checks passed; every selftest
failed on its bad inputs as it must; ``make unit`` passed its five benches;
``make picture`` drew release 1.1's layout. The next release run,
psrx_release_63b309d, carries the clock-leaf fix and supersedes this one.
