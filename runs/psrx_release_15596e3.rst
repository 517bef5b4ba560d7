Release run of psrx_1g_metal, ECO 4 on the 1 GHz grade, commit 15596e3
=======================================================================

Release 1.6 is release 1.5 with one functional change made in metal alone:
the configuration port answers SLVERR (2'b10) on bresp or rresp to an
address that no register holds (Mezdra-PSRX interface, Configuration port;
Mezdra-PSRX plan, Spare cells and metal-only ECO). Fourteen spare gates and
one spare flop of release 1.5 are connected, and only the changed nets are
routed, with every other net held. It was built from a fresh clone of
commit 15596e3 with an empty build folder and the locked limits beside it,
with nothing changed in the clone during the run. The run took, in this
order:

- ``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``: the
  six databases (release 1.1's flow, ECO 1, ECO 2, the grade, ECO 3 and ECO
  4, with ECO 4's patched source and its synthesis), the check of the final
  DEFs of releases 1.1 to 1.5 by SHA-256 (``make release_defs``), the
  sign-off command with the release bars on ECO 4
  (signoff/psrx_1g_metal.toml), and the project's scripts on its database
  (``make -k psrx_1g_metal_signoff_checks``).
- ``make -k psrx_1g_metal_handoff_checks psrx_1g_metal_handoff_selftest
  psrx_1g_metal_picture``.

The run went from 01:26 to 02:29, and the hand-off steps and the picture
to 02:31, each with exit 0. Release 1.5's release run shared the machine
until 01:35, and one-core development runs after it. runs/signoff.csv held ECO 4's figures from a recording run on
a development build with the same DEF (psrx_1g_metal_record_0c71f12 in
runs/runs.csv).

Final DEFs (SHA-256), each equal to runs/release_defs.sha256: release 1.1
a4f9570a..., release 1.2 1ccb55a0..., release 1.3 1937f0e6..., release 1.4
fc697d06..., release 1.5 e3407b16...; ECO 4's is e65b6fd2..., equal to the
recording run's.

Verdict
-------

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 187 s
   PASS  design       14 of 14 items passed, 259 s
   PASS  bench        18 of 18 items passed, 338 s
   PASS  frozen       16 of 16 items passed, 374 s
   PASS  coverage     11 of 11 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  placement    4 of 4 items passed, 591 s
   PASS  equiv        6 of 6 items passed, 810 s
   PASS  parasitics   3 of 3 items passed, 907 s
   PASS  electrical   13 of 13 items passed, 908 s
   PASS  slack        36 of 36 items passed, 910 s
   PASS  corners      11 of 11 items passed, 911 s
   PASS  power        6 of 6 items passed, 1102 s
   PASS  grid         7 of 7 items passed, 1292 s
   PASS  gatesim      24 of 24 items passed, 1559 s
   PASS  exceptions   3 of 3 items passed, 1670 s
   PASS  constrained  19 of 19 items passed, 1670 s
   PASS  clocks       19 of 19 items passed, 1671 s
   PASS  ir           2 of 2 items passed, 1671 s
   PASS  sdc          23 of 23 items passed, 1672 s
   PASS  macros       15 of 15 items passed, 1739 s
   PASS  rtl          7 of 7 items passed, 1804 s
   PASS  routing      6 of 6 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2097 s
   PASS  mutants      2 of 2 items passed, 2253 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 264 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_1g_metal: 32 passed; not applicable: antenna, levels

Release 1.6 is signed off.

Function
--------

- The bench with the bench patch passed 18 of 18 items at 1.000 ns. Its
  AXI4-Lite driver compares every response with the one that the register
  map gives, and the register test (over_limit) writes and reads each
  address that one decoded bit alone leaves unmapped.
- Faults 2 of 2: ECO 4's (address[3] left out of the decode) is caught by
  over_limit, ECO 1's (the read select held on entry 0) by two_entries.
- Equivalence against the synthesis of the patched copy: 17,338 of 17,338
  registers' next states, the spare flop among them, 296 of 296 outputs.
  The RTL comparison: 16,831 of 17,335 registers proved, the rest on 64
  random runs of 20,000 cycles with no difference, as in release 1.4.
- Structure allows constant outputs on bresp[0] and rresp[0] only.
- Coverage 96.3% of lines and 98.3% of branches; mutants 28 of 30, 16 of 20
  in control, the same survivors as release 1.4.

Spares used
-----------

Five clusters, all within 30 um of the slave's flops (the mapping, gate by
gate, is views/psrx_1g_metal/eco4_mapping.tsv):

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - Gates
   * - NAND2x1
     - 5
     - w_hi_a, w_hi_b, w_hi, w_lo_a, r_clear
   * - NOR2x1
     - 4
     - w_hi_c, w_ok, bresp1, rresp1
   * - AOI22x1
     - 3
     - w_lo, r_ok (each with B2 left on its tie-high), r_next
   * - INVx1
     - 2
     - w_lo_b, r_d
   * - SDFHx1
     - 1
     - spare_c147_sdfh, the held read answer
   * - TIEHIx1
     - 2
     - spare_c147_tiehi and spare_c150_tiehi, which still hold w_lo's and
       r_ok's B2

17 cells and 1.76 um2 left the spare list: 1,533 spares and 183.5 um2
stay. The flop joined cfg_clk's leaf clknet_leaf_10__018569_ and chain
scan step rdata[9] to rdata[14], all three on that leaf. The port ties of
bresp[1] and rresp[1] stay placed and unconnected; the frozen netlist item
counts them as the 2 cells removed, and base_layers finds 0 changes.

Nets and masks
--------------

- Routed again whole: 25 nets, the 15 new ones, 9 tie nets of the used
  clusters and the chain step that the flop splits. Given a branch: 19
  nets that only gain a pin, the clock leaf and the scan enable among
  them; the farthest from their new pins were those of the cfg reset
  (23.7 um to the stretch of its wire), bvalid (19.5 um) and
  write_address[11] (18.6 um). Sign-off counts 46 nets rerouted,
  these and the two port tie nets that went.
- The scratch route needed two rounds: in the first, three faults stayed
  on the branches of write_address[5] and arvalid & arready, whose
  stretches were then left out.
- The router's check over the changed area (145.6 to 208.3 um by -2.8 to
  19.3 um): 0 faults in release 1.5, 0 after the change. A first
  development splice had left a short between the branch of
  write_address[5] and a neighbour on M3, and this check failed on it
  (``ECO 4 DRC: 0 in the start, 1 after the change``); the rounds came
  from that.
- Masks, from ``make psrx_1g_metal_change`` on the development build's GDS
  of the same DEF (runs/psrx_1g_metal_change.txt and
  runs/psrx_1g_metal_change.png):

  .. list-table::
     :header-rows: 1

     * - Layer
       - Added um2 (shapes)
       - Removed um2 (shapes)
     * - V1
       - 0.019 (60)
       - 0.015 (47)
     * - M2
       - 0.597 (80)
       - 0.216 (56)
     * - V2
       - 0.042 (130)
       - 0.016 (48)
     * - M3
       - 1.100 (115)
       - 0.313 (30)
     * - V3
       - 0.050 (116)
       - 0.009 (20)
     * - M4
       - 5.340 (94)
       - 0.166 (8)
     * - M5
       - 1.531 (39)
       - 0.043 (1)
     * - V4
       - 0.045 (78)
       - 0.001 (2)

  Eight masks change. M1, every base layer, M6 to M9 and V5 to V9 are
  equal, which the sign-off command's frozen base_layers and layers items
  also find.

Timing
------

Sign-off, release 1.5 (run psrx_release_a0dde93) against release 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup, func, SS / TT / FF
     - +33.2 / +174.2 / +222.8 ps
     - +33.2 / +175.4 / +223.5 ps
   * - Setup, shift, SS
     - +1,553.3 ps
     - +1,553.3 ps
   * - Hold, both modes, SS / TT / FF
     - +24.1 / +14.1 / +5.9 ps
     - +24.1 / +14.1 / +5.9 ps
   * - bresp[1] output, setup at SS / hold at FF
     - (constant)
     - +425.0 / +92.4 ps
   * - rresp[1] output, setup at SS / hold at FF
     - (constant)
     - +587.2 / +80.8 ps
   * - The spare flop's D, setup at SS / hold at FF
     - 
     - +508.5 ps (from arvalid) / +36.3 ps (from araddr[5])
   * - Scan steps into and out of the spare flop, hold at FF
     - 
     - +20.4 and +26.5 ps
   * - Power at the workload, TT
     - 90.575 mW
     - 90.577 mW
   * - IR drop, worst rail
     - 2.515%
     - 2.515%

The hold delay that the cluster's buffer would give was not needed. By
class, on the flow's extraction of each database (``make
psrx_1g_metal_paths``), every class of setup endpoints below +100 ps keeps
its count and worst slack (IDFT +24.4 ps, equalizer +28.0, the SISO
recursion +74.6, the dematcher +53.4, SRAM pins +93.6; 240 endpoints in
func, none in shift).

The project's clock report at SS finds cfg_clk at 276.6 to 289.0 ps,
against 272.7 to 285.1 ps in release 1.5, skew 12.4 ps in both; the other
domains are unchanged and scan_clk's skew is 50.2 ps against 47.9. In the
flow's extraction the cfg_clk tree's root net rose from 0.93 to 1.55 fF,
and 391 nets that ECO 4 did not route changed by more than 0.5%. We take
this for coupling to the new wires, which we did not trace net by net;
sign-off's own extraction finds setup and hold unchanged.

Project scripts
---------------

``make psrx_1g_metal_signoff_checks`` passed: the hold report (HOLD PASS,
worst +25.8 / +15.1 / +6.5 ps in func, +4.0 ps at FF in shift, 2,795 hold
buffers, 1.71%, 150 on scan steps within one tree), the clock report in all
six sessions with 17,356 register clock pins (one more than release 1.5),
the SLVT share (7.74%), the four-state reset simulation on ECO 4's RTL and
netlist, the scan description and the shift through all 16 chains (1,083
to 1,084 flops, 17,337 scan flops on a chain, 154 spare flops on none), the
floorplan check with ECO 4's list (utilization 57.51% of the core without
the spares and 57.78% with them), the spare selftest (five bad lists), the
mapping's selftest (a bvalid of the other polarity and a list without a
NAND2 each stop it), the pins against release 1.3's DEF, both parts'
constraints, and the setup paths by class.

Hand-off
--------

``make psrx_1g_metal_handoff`` wrote 18 files, release 1.5's 17 with ECO
4's spare list and its mapping (psrx_eco4_mapping.tsv); its manifest is
runs/psrx_release_15596e3_manifest.txt. check_handoff_sdc found every
figure within 0.00 ps of the flow's at SS and FF in both modes (the export
now loads SS and FF, as the flow does), and check_handoff_pins every pin
equal. Every selftest failed on its bad inputs.

Layout picture: runs/psrx_1g_metal_route.png (``make
psrx_1g_metal_picture``).

Predictions
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run
   * - Spares used
     - 14 gates and the flop in five clusters, 1.7 um2 with two ties
     - the same, 1.76 um2
   * - Setup at SS, func
     - within 5 ps; new port paths over 500 ps
     - 0.0 ps; +425.0 and +587.2 ps
   * - Hold at FF
     - the new read path above +5 ps
     - +36.3 ps, no hold delay needed
   * - Nets routed again
     - about 45 on M2 to M5, 19 as branches
     - 46, 19 as branches; eight masks, V1 to V4 and M2 to M5
   * - Utilization
     - unchanged
     - 57.78% with the spares, as release 1.5

What failed on the way
----------------------

- A branch landed first on the pin of a cell that its own net already
  reached: with the net's wire held, the pin had no access point
  (DRT-0073). Branches now land on a cut-out stretch of the net's wire.
- The database read from the spliced DEF lacked the layers' resistance and
  capacitance that the flow's database carries, so the flow's extraction
  read core_clk paths 2 to 3 ps slow. It now takes release 1.5's values;
  the DEF did not change.
- The hold report failed once on the two ties that still hold an input of
  a used gate; ECO 4's spare list now drops them.

Not checked
-----------

- Antenna: the kit has no rules.
- DRC is judged on 144 of the die's 720 windows; the router's own check
  covered the changed area whole.
- The GDS comparison ran on the development build's GDS, whose DEF equals
  the release run's; it was not run on the release run's GDS.
