Release run of psrx with ECO 1, commit 63b309d
==============================================

Release 1.2 is release 1.1 with ECO 1, a second entry in the soft-bit input
FIFO, made on the routed database of release 1.1 (Mezdra-PSRX plan, ECO 1).
It was built from a fresh clone of commit 63b309d with an empty build folder
and a copy of the locked limits beside it, with nothing changed in the clone
during the run. The run took, in this order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``, 20:37
  to 23:35: release 1.1's flow from synthesis to the GDS and the views, the
  ECO (``make eco``) on its final database, the sign-off command with the
  release bars on release 1.1 (signoff/psrx.toml, 20:48 to 22:10), the
  project's scripts on its database, the sign-off command with the release
  bars on the ECO (signoff/psrx_eco1.toml, 22:12 to 23:23), and the
  project's scripts on the ECO's database (``make -k eco_checks``). Exit 0.
- ``make handoff`` (the ECO's database), ``make check_handoff_sdc
  check_handoff_pins``, ``make -k checks_selftest``, ``make -k
  handoff_selftest check_handoff_sdc_selftest check_handoff_pins_selftest``,
  ``make unit`` and ``make picture``, 23:35 to 23:47, each with exit 0
  (results below).

Commit 63b309d holds the clock-leaf fix of c3c63b5, which the previous
release run (psrx_release_e3d418c) lacked, and the ECO's views rebuilt from
a development build with that fix. Its runs/signoff.csv held the ECO's
figures from before the fix; the record check compared this run's figures
with those and passed (every figure within 2%; setup 67.3 against 67.2 ps,
power 82.15 against 82.10 mW). The figures of this run were recorded after
it (commit d8a5d81, from a recording run on a development build of 63b309d
whose final DEF equals this run's).

Final DEFs (SHA-256): release 1.1 a4f9570a..., the same as in release 1.1's
own release run (psrx_release_6052ca8); ECO 1 1ccb55a0..., the same as the
development build of 63b309d.

Verdicts
--------

Release 1.1 (signoff/psrx.toml)::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  lock         2 of 2 items passed, 4 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 119 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 255 s
   PASS  crossings    7 of 7 items passed, 382 s
   PASS  coverage     11 of 11 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 964 s
   PASS  lvs          7 of 7 items passed, 1098 s
   PASS  placement    4 of 4 items passed, 1294 s
   PASS  grid         7 of 7 items passed, 1766 s
   PASS  electrical   13 of 13 items passed, 2338 s
   PASS  parasitics   3 of 3 items passed, 2341 s
   PASS  slack        36 of 36 items passed, 2347 s
   PASS  corners      11 of 11 items passed, 2347 s
   PASS  gatesim      22 of 22 items passed, 2649 s
   PASS  power        6 of 6 items passed, 2938 s
   PASS  macros       15 of 15 items passed, 3041 s
   PASS  rtl          7 of 7 items passed, 3336 s
   PASS  ir           2 of 2 items passed, 3487 s
   PASS  constrained  19 of 19 items passed, 3839 s
   PASS  exceptions   3 of 3 items passed, 3839 s
   PASS  clocks       19 of 19 items passed, 3839 s
   PASS  sdc          23 of 23 items passed, 3840 s
   PASS  drc          3 of 3 items passed, 4206 s
   PASS  routing      6 of 6 items passed, 4371 s
   PASS  mutants      2 of 2 items passed, 4534 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 346 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psrx: 31 passed; not applicable: frozen, antenna, levels

ECO 1 (signoff/psrx_eco1.toml)::

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  lock         1 of 1 items passed, 4 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 140 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 432 s
   PASS  bench        18 of 18 items passed, 602 s
   PASS  placement    4 of 4 items passed, 639 s
   PASS  frozen       6 of 6 items passed, 679 s
   PASS  grid         7 of 7 items passed, 735 s
   PASS  coverage     11 of 11 items passed, 984 s
   PASS  crossings    7 of 7 items passed, 1129 s
   PASS  equiv        6 of 6 items passed, 1312 s
   PASS  lvs          7 of 7 items passed, 1666 s
   PASS  parasitics   3 of 3 items passed, 1884 s
   PASS  electrical   13 of 13 items passed, 1885 s
   PASS  slack        36 of 36 items passed, 1892 s
   PASS  corners      11 of 11 items passed, 1892 s
   PASS  power        6 of 6 items passed, 2278 s
   PASS  gatesim      24 of 24 items passed, 2460 s
   PASS  macros       15 of 15 items passed, 2902 s
   PASS  ir           2 of 2 items passed, 3140 s
   PASS  rtl          7 of 7 items passed, 3465 s
   PASS  exceptions   3 of 3 items passed, 3605 s
   PASS  constrained  19 of 19 items passed, 3606 s
   PASS  clocks       19 of 19 items passed, 3606 s
   PASS  sdc          23 of 23 items passed, 3607 s
   PASS  drc          3 of 3 items passed, 3899 s
   PASS  routing      6 of 6 items passed, 4151 s
   PASS  mutants      2 of 2 items passed, 4263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 529 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_eco1: 32 passed; not applicable: antenna, levels

Release 1.2 is signed off: both configurations came out SIGNOFF PASS with
the release bars, with nothing pending. The clock slew that failed in run
psrx_release_e3d418c (62.7 ps at TT on 15 new registers' clock pins) is now
39.6 ps at worst, on a register of release 1.1 (u_frontend.u_equalizer), and
no new register's clock pin is the worst.

What the ECO changed
--------------------

The patched RTL gives the soft-bit input FIFO a depth of two in place of
one. Its synthesis (the ECO's reference netlist, ``build/psrx_eco1/1_synth.v``)
pairs with the routed netlist of release 1.1 register by register, and
flow/eco_patch.py writes the edits from the two: every register input whose
fan-in cone reaches a register of the FIFO's entries, pointers or pointer
synchronizers takes that cone from the new synthesis, the new registers
follow their twins, and the old cones that then drive nothing are removed.
Each of the eight clock leaves that takes new registers gets a sibling
buffer of its own master on the same parent net, which drives the new
registers, so that no leaf drives more than the tree builder sized it for.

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
   * - Sibling clock-leaf buffers (five on fab_clk leaves, driving 4 to 56
       new registers each; three on core_clk leaves, driving 1 or 2)
     - 8
   * - Start cells removed (old cones)
     - 1,313
   * - Cells added by repair
     - 321: 303 hold buffers, 16 slew buffers and 5 timing buffers, less 3
       that repair took out again

The frozen check's figures against release 1.1's final DEF (run
psrx_release_e3d418c's in parentheses, before the leaf fix):

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - 1,900 (1,908)
     - 1,313 (listed in signoff/psrx_eco1.removed.toml)
     - 0
     - 0
     - 4,072 (4,062)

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
   * - Core_clk cycles a beat, code blocks 1 and 2 (worst packet)
     - 22.33 (ECO bench on release 1.1's RTL)
     - 16
     - 16.45 (bound 16.5)
   * - Core_clk cycles a beat, code block 0 (worst packet)
     - 29.70 and 30.87 (release RTL)
     - about 30
     - 30.3 (bound 32)

The goal of the ECO, at most 95,000 cycles, is met by 5,460 cycles, and the
requirement of 100,000 by 10,460. The layout fix changed no RTL, so these
figures equal those of run psrx_release_e3d418c.

Timing and hold
---------------

Sign-off slack of the ECO's database, ps (release 1.1's of this run in
parentheses):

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
     - +67.3 (+68.4)
     - +305.9 (+305.9)
     - +344.7 (+344.8)
     - +20.1 (+20.1)
     - +13.6 (+13.6)
     - +5.3 (+5.3)
   * - shift
     - +1,561.0 (+1,561.8)
     - +1,611.5 (+1,611.0)
     - +1,638.5 (+1,638.6)
     - +20.1 (+20.1)
     - +13.6 (+13.6)
     - +5.3 (+5.3)

Power at the workload is 82.15 mW at TT (82.03 mW in release 1.1), and the
worst static drop 2.38% (16.7 mV on VSS; VDD 2.29%), as in release 1.1.
Clock slew at TT is 39.6 ps at worst against 60, and the clock pins are 17,348.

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
     - 584
   * - Scan steps within one clock tree
     - 3,889
     - 3,895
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
     - 743
   * - All
     - 6,655 (539 um2, 3.97%)
     - 6,593 (529 um2, 3.87%)

The worst hold slack in the report is +18.9 / +13.2 / +5.5 ps at SS / TT /
FF in both modes. The port class lost 76 buffers net: the old cones took the
release's hold buffers on the entry's inputs from fab_si with them, and the
new cones got their own, most of the 303 that hold repair added. The rest
class holds only shift paths between two trees, which sign-off times because
every tree hangs on scan_clk there, and buffers on scan_en that reach no
timed endpoint.

Clocks and chains
-----------------

The project's clock report, func at SS (shift for scan_clk), with release
1.1's figures of run psrx_release_6052ca8 in parentheses:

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
     - 251.8 to 293.1 (254.9 to 293.1)
     - 41.3 (38.2)
   * - fab_clk
     - 440
     - 584
     - 145.8 to 167.2 (147.1 to 152.4)
     - 21.4 (5.3)
   * - scan_clk
     - 17,197
     - 17,345
     - 234.5 to 278.6 (237.6 to 278.6)
     - 44.1 (41.0)

cfg_clk (896 sinks, 9.1 ps) and fe_clk (232 sinks, 4.4 ps) are as in release
1.1. fab_clk's latest sink arrives 14.8 ps later than in release 1.1 (167.2
against 152.4 ps), which is most of its skew of 21.4 ps, under the 80 ps
limit; which leaves carry the latest sinks was not looked into. The report's line "clock
tree cells" counts cells named clkbuf_* and so reads 583, without the eight
sibling buffers (eco1_clkbuf_*); the sinks and arrivals above are traced
through them.

The 16 chains hold 1,073 to 1,075 flops but chain 14 (1,083) and chain 15
(1,213), and the scan shift passes through every one. SLVT takes 6.15% of
the 85,872 standard cells (limit 25%). The four-state reset simulation
passes on the patched RTL and on its synthesized netlist.

Hand-off and the other steps
----------------------------

- ``make handoff``: 15 files in build/psrx_eco1/handoff, manifest of commit
  63b309d with a clean work tree, every SHA-256 verified.
- ``make check_handoff_sdc``: CHECK PASS; the exported constraints give the
  flow's slack within 0.6 ps at SS and FF in both modes.
- ``make check_handoff_pins``: CHECK PASS; 618 signal pins equal in the
  netlist, DEF, LEF and the three Liberty files (418 east on M4, 148 south
  on M5, 52 west on M4).
- ``make -k checks_selftest`` and ``make -k handoff_selftest
  check_handoff_sdc_selftest check_handoff_pins_selftest``: every script
  failed on each of its bad inputs as it must (exit 0, 23:40 to 23:44).
- ``make unit``: backend, frontend, idft, infra and turbo benches pass
  (23:44 to 23:46). ``make picture`` drew release 1.1's layout.
- Run in the same clone after the run: ``make eco_picture`` drew the ECO's
  GDS (runs/psrx_eco1_route.png), and ``make eco_check_floorplan`` passed
  every item but chain_balance (lengths 1,073 to 1,213, mean 1,083.5), the
  stated imbalance below.

Not checked or not met
----------------------

- Chain balance: the new registers follow their twins, so chain 15 is 138
  flops longer than the others' mean; the plan states this imbalance, and
  the project's floorplan check on the ECO's database fails its chain
  balance item at this spread. Shift takes 13% longer.
- The figures rest on the SRAMs' typical-only views; DRC ran on a fifth of
  the die's windows as the command does at this size; the kit has no
  antenna rules.
- The RTL comparison of the ECO's final netlist rests on 64 random runs of
  20,000 cycles (no difference) for the 484 of its 17,326 registers' next
  states that the proof did not settle; the proof against the ECO's
  synthesized netlist is complete (17,337 of 17,337).
- The bench runs take about 67 s together, over the 40 s that the sign-off
  command asks for all runs; its bench check does not judge the sum.
