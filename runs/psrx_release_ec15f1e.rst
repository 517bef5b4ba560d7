Release run of psrx with ECO 2, commit ec15f1e
==============================================

Release 1.3 is release 1.2 with ECO 2: the 16 scan chains restitched on
release 1.2's final database by clock tree and then by clock leaf, and the
buffers that served only the old scan steps taken out (Mezdra-PSRX plan,
ECO 2). The function is unchanged. It was built from a fresh clone of commit
ec15f1e with an empty build folder and a copy of the locked limits beside
it, with nothing changed in the clone during the run. The run took, in this
order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``:
  release 1.1's flow from synthesis to the GDS and the views, ECO 1 on its
  final database, ECO 2 on ECO 1's, the check of both released DEFs by
  SHA-256 (``make release_defs``), the sign-off command with the release
  bars on ECO 2 (signoff/psrx_eco2.toml), and the project's scripts on ECO
  2's database (``make -k eco2_checks eco2_check_floorplan
  eco2_order_selftest``).
- ``make handoff`` (ECO 2's database), ``make check_handoff_sdc
  check_handoff_pins``, ``make -k checks_selftest``, ``make -k
  handoff_selftest check_handoff_sdc_selftest check_handoff_pins_selftest``,
  ``make unit`` and ``make eco2_picture``.

``make signoff`` ran from 04:17 to 05:57 (the builds to 04:52, the sign-off
command to 05:54, then the scripts), and the other steps from 05:57 to
06:09, each with exit 0. A CI run of a later commit shared the machine
during the builds and the first half of the sign-off.

Its runs/signoff.csv held ECO 2's figures from a recording run on a
development build (psrx_eco2_record_ec15f1e in runs/runs.csv), whose final
DEF is the same as this run's. The development build was made at four and
at eight threads with the same DEF.

Final DEFs (SHA-256): release 1.1 a4f9570a..., release 1.2 1ccb55a0...,
both equal to those of their own release runs, which ``make release_defs``
checks; ECO 2 1937f0e6....

Verdict
-------

ECO 2 (signoff/psrx_eco2.toml)::

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         2 of 2 items passed, 4 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 309 s
   PASS  crossings    7 of 7 items passed, 438 s
   PASS  bench        18 of 18 items passed, 600 s
   PASS  placement    4 of 4 items passed, 658 s
   PASS  coverage     11 of 11 items passed, 689 s
   PASS  frozen       7 of 7 items passed, 840 s
   PASS  equiv        6 of 6 items passed, 906 s
   PASS  grid         7 of 7 items passed, 1190 s
   PASS  lvs          7 of 7 items passed, 1198 s
   PASS  power        6 of 6 items passed, 1643 s
   PASS  parasitics   3 of 3 items passed, 2167 s
   PASS  electrical   13 of 13 items passed, 2167 s
   PASS  slack        36 of 36 items passed, 2174 s
   PASS  corners      11 of 11 items passed, 2174 s
   PASS  ir           2 of 2 items passed, 2621 s
   PASS  macros       15 of 15 items passed, 2631 s
   PASS  gatesim      24 of 24 items passed, 2820 s
   PASS  rtl          7 of 7 items passed, 3100 s
   PASS  exceptions   3 of 3 items passed, 3348 s
   PASS  constrained  19 of 19 items passed, 3348 s
   PASS  clocks       19 of 19 items passed, 3349 s
   PASS  sdc          23 of 23 items passed, 3350 s
   PASS  drc          3 of 3 items passed, 3526 s
   PASS  mutants      2 of 2 items passed, 3804 s
   PASS  routing      6 of 6 items passed, 4072 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 464 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_eco2: 32 passed; not applicable: antenna, levels

Release 1.3 is signed off: ECO 2 came out SIGNOFF PASS with the release
bars, with nothing pending. The record check compared the run's figures
with those recorded from the development build and found all 19 within 2%
(the same values: cell area 13,133 um2, power 82.07 mW, setup +69.4 ps,
hold +2.6 ps).

What the ECO changed
--------------------

The scan steps of release 1.2 were timed first, at FF in both modes on the
extracted database. 9,141 of the 17,308 steps within one tree stay on one
clock leaf; they carried 41 buffers, and none needs one (least slack without
buffers +9.3 ps). The other 8,167 pass between two leaves and carried 4,002.
The order (flow/eco2_order.py) then cut the chains west to east at 1,083 to
1,085 flops, took the trees in the scan clock order with the divider's own
tree last, gave each of the twelve passages between trees one of the twelve
lockup latches of the launching tree, and ran through the leaves in short
paths that avoid steps into later-clocked leaves. The edit
(flow/eco2.tcl) took every scan input off its net, removed the buffers that
served only scan inputs, connected the new chains, and repaired slew and
hold on the changed nets alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2
     - ECO 2
   * - Steps within one tree that pass between two leaves
     - 8,167
     - 991
   * - Flop-to-flop wire (Manhattan)
     - 53.8 mm
     - 44.6 mm
   * - Scan inputs that keep their net and wires
     - 
     - 2,385
   * - Start cells removed
     - 
     - 3,923: 3,913 hold buffers and 10 slew buffers (303.8 um2), listed in
       signoff/psrx_eco2.removed.toml
   * - Cells added by repair
     - 
     - 319: 299 hold buffers and 20 slew buffers
   * - Lockup latches
     - 12
     - the same 12, each in place on its own clock net

The frozen check against release 1.2's final DEF:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - 319
     - 3,923 (listed)
     - 0
     - 0
     - 20,275

Ports, placement, clock tree, pins, pin order and outline are kept, with no
change. Logic is not kept: in a trial run of its check it counted 14,879
changes, every flop's SI, latch D and scan_out gate input that takes a new
driver. Equivalence with ECO 1's synthesis (equiv 6 of 6) and with its RTL
(rtl 7 of 7) holds the function, and the scan shift simulation the chains.
The net count rerouted includes every launching flop's output that took a
new scan load.

Prediction against the run
--------------------------

The plan's ECO 2 section gave these predictions from the measurement alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Predicted
     - ECO 2
   * - Hold buffers, scan steps within one clock tree
     - 3,895 (300.6 um2)
     - 214 to 1,260 (limit 974)
     - 255 (19.3 um2)
   * - Hold buffers, scan steps between trees
     - 40
     - up to 40
     - 14
   * - Hold buffers, all
     - 6,593, 3.87% of cell area
     - 1.75% to 2.4%
     - 2,979, 1.86%
   * - Cell area (sign-off), um2
     - 13,413
     - 13,121 to 13,205 (goal 13,188)
     - 13,133
   * - Power at the workload, TT
     - 82.15 mW
     - lower (goal 82.15)
     - 82.07 mW
   * - Chain lengths
     - 1,073 to 1,213
     - 1,083 to 1,085
     - 1,083 to 1,085
   * - Shift cycles a pattern (longest chain)
     - 1,213
     - 1,085
     - 1,085 (10.6% fewer)

The buffer count came out near the low end: the repair found 213 endpoints
under its margin in func and 3 more in shift, close to the 136 steps that the
median offset put under it. Power fell by 0.08 mW only: the removed buffers
sat on scan branches, and their switching follows their flops' outputs,
which change seldom in the workload.

Hold buffers by path class, the project's hold report, before and after:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - ECO 2
   * - SRAM macro pins
     - 1,210
     - 1,224
   * - Ports
     - 584
     - 584
   * - Scan steps within one clock tree
     - 3,895
     - 255
   * - Functional paths within one domain
     - 98
     - 121
   * - Scan steps between trees
     - 40
     - 14
   * - Reset synchronizers
     - 18
     - 18
   * - core_clk to cfg_clk, cfg_clk to core_clk
     - 5, 0
     - 5, 0
   * - Rest
     - 743
     - 758
   * - All
     - 6,593 (529 um2, 3.87%)
     - 2,979 (249 um2, 1.86%)

Of the 299 new hold buffers, 255 went to scan steps within one tree, 14 to
steps between trees, 15 to the SRAM class and 15 to rest. The other moves
between classes are start buffers that were shared with an old scan step
and now take the class of their functional endpoint.

Timing and hold
---------------

Sign-off slack, ps (release 1.2's in parentheses):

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
     - +69.4 (+67.3)
     - +305.9 (+305.9)
     - +344.7 (+344.7)
     - +19.2 (+20.1)
     - +9.5 (+13.6)
     - +2.6 (+5.3)
   * - shift
     - +4,356.9 (+1,561.0)
     - +4,473.6 (+1,611.5)
     - +4,538.7 (+1,638.5)
     - +19.2 (+20.1)
     - +9.5 (+13.6)
     - +2.6 (+5.3)

The worst hold at every corner is now a new scan step between two leaves of
the turbo decoder (at FF u_turbo_decoder.decision_late[1][0] to an SI in
g_siso[2]), which the repair held to its 8 ps margin on placement
estimates and which extraction and the 5% derate bring to +2.6 ps. The
project's hold report, without the derate, reads +17.0 / +11.4 / +5.0 ps at
SS / TT / FF in both modes. ECO 2's worst shift setup path is the half
cycle from lockup latch scan_lockup_11_0 to the next tree's first SI;
release 1.2's worst shift path was not looked at.

Clock slew at TT is 39.9 ps at worst against 60, on a release 1.1 register.
The static drop is VDD 2.28% and VSS 2.38% (16.7 mV), as in release 1.2.

Clocks and chains
-----------------

The project's clock report finds the same sinks as in release 1.2 (core_clk
15,632, cfg_clk 896, fab_clk 584, scan_clk 17,345 in shift) and every
arrival within 0.3 ps of release 1.2's: core_clk 251.6 to 293.2 ps (skew
41.7), cfg_clk 287.2 to 296.2 (9.0), scan_clk 234.3 to 278.6 (44.3) at SS.
It now counts the trees' buffers and inverters from the clock nets: 604 in
func and 634 in shift, as on release 1.2, against 596 and 626 on release
1.1, the difference being ECO 1's eight sibling leaf buffers.

fab_clk's latest sink arrives 14.8 ps later in release 1.2 than in release
1.1 (167.2 against 152.4 ps at SS), and its skew went from 5.3 to 21.4 ps.
The trace at SS in func on release 1.2's extracted database:

- The 30 latest sinks hang on eco1_clkbuf_7 (9), eco1_clkbuf_5 (9) and the
  original clkbuf_leaf_5 (12), which took no new register. The five latest
  (167.2 ps) are new FIFO registers 37 um west of eco1_clkbuf_7.
- Every fab_clk leaf hangs on one M7 trunk, clknet_3_0__f__018369_. ECO 1
  hung five siblings on it, so its loads went from 8 to 13 and its
  capacitance from 31.3 to 47.1 fF. The driver's output slew went from 37.1
  to 53.0 ps and the leaf inputs' from 39.0 to 44.8 ps to 56.0 to 68.9 ps,
  so every branch is 7 to 14 ps later, clkbuf_leaf_5's too (166.1 ps).
- Of the 14.8 ps, the parent driver takes 3.0 ps, the parent net 6.6 ps,
  the slower leaf buffer 3.6 ps and the sibling's longer wire (92 um
  against 51 um for its twin leaf) 1.5 ps.

The siblings carry the latest sinks, but the cause is their load on the
trunk, not their own wire. Narrower siblings (BUFx8 for the three lightly
loaded ones) took the skew to 15.0 ps in a scratch session, but change
cells of the frozen clock tree, and a reroute of the siblings' wires would
gain 1 ps at most. Since 21.4 ps is far inside the 80 ps limit, the tree is
left as it is.

Chains after ECO 2 (release 1.2's in parentheses): 1,083 to 1,085 flops
(1,073 to 1,213), twelve lockup latches (twelve). make eco2_check_floorplan
passes every item, chain_balance included (lengths 1,083 to 1,085, mean
1,083.5). The scan shift passes through all 16 chains on the final netlist
with every flop in its place by the chain list and by the scan description.

Project scripts and hand-off
----------------------------

The project's scripts on ECO 2's database, in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - hold_report
     - HOLD PASS: +17.0 / +11.4 / +5.0 ps at SS / TT / FF in both modes;
       2,979 hold buffers, 249.1 um2, 1.86% of 13,393 um2; class of scan
       steps within one clock tree 255 buffers (limit 974)
   * - clock_report
     - CLOCK PASS in all six sessions, sinks and arrivals as above
   * - vt_report
     - VT PASS, SLVT 6.41% (release 1.2: 6.15%; the removed buffers were RVT)
   * - reset_sim
     - PASS on ECO 1's patched RTL and on its synthesized netlist
   * - scan_description
     - SCAN DESCRIPTION PASS: 16 chains, 17,336 flops, 12 lockup latches,
       each chain equal to the chain list
   * - scan_shift
     - PASS: every chain returns its pattern after its length, and every
       flop holds its place by the chain list and by the scan description
   * - eco2_check_floorplan
     - CHECK_FLOORPLAN PASS, chain_balance included (1,083 to 1,085)
   * - eco2_order_selftest
     - the order stops on both planted bad inputs

The hand-off (``make handoff``) holds 17 files: release 1.2's 15, the scan
description and the manifest. check_handoff_sdc passed (the exported
constraints give the flow's slack within 0.53 ps in both modes) and
check_handoff_pins passed (618 signal pins equal in the netlist, DEF, LEF
and Liberty files). ``make -k checks_selftest`` saw every script fail on
its bad inputs (hold report six, clock report four, vt report two, reset
one, scan description three, scan shift three), and so did the hand-off
selftests (readback and manifest, check_handoff_sdc four, check_handoff_pins
four). ``make unit`` passed, and ``make eco2_picture`` drew
runs/psrx_eco2_route.png.

What was not run or not judged
------------------------------

- The steps into and out of the twelve latches, from the scan_in ports and
  to the scan_out gates (56) were not measured before the order; the repair
  and sign-off cover them.
- DRC is judged on 144 of the die's 720 windows, as the sign-off command does
  at this size, and its 57,063 markers lie in rules that stock blocks break
  too. The kit has no antenna rules.
- SRAM timing and power rest on typical-only views and the plan's macro
  powers.
- The bench runs took 57 s together, over the 40 s that the sign-off
  command asks for.
