# Mezdra-PSRX

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
frequency-domain resource elements of one 10 MHz carrier from two receive
antennas, estimates and equalizes the channel, despreads each SC-FDMA symbol,
demaps and descrambles the soft bits, rate-dematches them with HARQ combining
and turbo-decodes up to three code blocks of 6,144 bits with eight
iterations. It is one flat block, `psrx`, in ASAP7 with nine SRAM macros,
at 900 MHz and in a 1 GHz speed grade.

Two parts are built from this checkout, with the same outline, pins and pin
order: the 900 MHz part and the 1 GHz speed grade.

- **Release 1.8 of both parts is signed off** (commit dd215d2, release run
  psrx_release_dd215d2): SIGNOFF PASS with the release bars, 31 checks for
  the 900 MHz part and 32 for the grade, nothing pending. It repairs two
  more faults of the RTL in both parts. The symbols of a subframe that
  ended at the front end while fab_so held them were taken by the fourth
  subframe after it, and with two combined subframes dropped during one
  decode, the first one's packet (0, 0) was left for a later transport
  block (doc/interface.rst and doc/plan.rst say what the block now does).
  The repair goes in as a second pair of patches (eco/rtl_repair2.patch,
  eco/tb_repair2.patch) with a test for each, and both parts are laid out
  afresh with release 1.7's flow in release 1.3's outline and pins. The
  release run took a fresh clone of dd215d2 through `make signoff`, which
  builds both parts and signs each off with the release bars, side by side,
  and then made both hand-offs; its record is
  [runs/psrx_release_dd215d2.rst](runs/psrx_release_dd215d2.rst).
- Release 1.7 (commit ef5bf8b, release run psrx_release_ef5bf8b, record
  [runs/psrx_release_ef5bf8b.rst](runs/psrx_release_ef5bf8b.rst)) is
  replaced by release 1.8, which keeps its seven repairs: subframes lost
  after a cut subframe, a late reset or a dropped subframe, a stale
  soft-bit packet taken by a later transport block, a report lost when two
  follow closely, descriptor words and DROP_COUNT that their resets left
  wrong, and decode = 0 subframes that ended in error without a report
  (eco/rtl_repair.patch, eco/tb_repair.patch). The grade keeps its SLVERR
  responses, in the RTL, and ECO 3's 155 spare clusters, and the 900 MHz
  part's core_clk crossings stay bounded to 951 ps. The first release run
  of release 1.7, at 662c059
  ([runs/psrx_release_662c059.rst](runs/psrx_release_662c059.rst)), failed
  the grade's rtl check, which passed alone on the same database and in the
  second run; the cause was not traced.
- Releases 1.1 to 1.6 (the 900 MHz part's releases 1.1 to 1.3, the grade's
  1.4, its spares 1.5 and its metal-only ECO 1.6) were replaced by release
  1.7. Their flows stay in the tree, outside `make signoff` and CI, and give
  their released DEFs at commit d90ded8; release 1.7's gives its own at
  adcca98 (see Building and testing). Their figures below come from their
  own release runs.

The commits after dd215d2 add the release run's record, its pictures and
documents; they change no input of either database or of the sign-off
command's checks.

![Routed layout of release 1.8, the 1 GHz grade](runs/psrx_1g_18_route.png)

*Routing metals M2 (blue) to M7 (magenta) of the grade's GDS of release 1.8
from run psrx_release_dd215d2 (`make psrx_1g_18_picture`). The floorplan
is release 1.3's: the front end and its RE and CE memories in the west, the
IDFT memories in the middle, the turbo decoder's four memories in the east;
the black areas are the macros. runs/psrx_18_route.png shows the 900 MHz
part's.*

## Targets and results, release 1.8

Every figure comes from the release run psrx_release_dd215d2 (commit
dd215d2): the sign-off command's reports on each part
(signoff/psrx_18.toml with the 900 MHz part's locked limits,
signoff/psrx.limits.toml, and signoff/psrx_1g_18.toml with the grade's,
signoff/psrx_1g.limits.toml), the project's scripts that `make signoff`
runs on each database, and the hand-off steps after it; the repairs' runs
without their RTL patches come from CI (see Building and testing). The last
column gives release 1.7's figure (900 MHz / grade), from run
psrx_release_ef5bf8b. Every figure through an SRAM rests on its
typical-only view and is an estimate.

| Target | Limit | 900 MHz part, release 1.8 | 1 GHz grade, release 1.8 | Release 1.7 | Source | State |
|---|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 31 passed (frozen, antenna and levels N/A) | SIGNOFF PASS, 32 passed (antenna and levels N/A) | SIGNOFF PASS, 31 / 32 passed | sign-off | met |
| The second repair's two tests | each fails without the RTL patch and passes with it, on both parts | 2 of 2 fail without it; the bench 18 of 18 with it | 2 of 2 fail without it; 18 of 18 with it | | `make repair2_runs_before` in CI, sign-off bench | met |
| The first repair's seven tests | as above | 7 of 7 fail without the first repair; pass with both | 7 of 7; pass with both | 7 of 7 | `make repair_runs_before` in CI, sign-off bench | met |
| Planted faults | caught by their named tests | 5 of 5 (ECO 1's and both repairs' two each) | 6 of 6 (with ECO 4's) | 3 of 3 / 4 of 4 | sign-off faults | met |
| Decode time of the worst-case subframe, slowest HARQ memory | at most 100,000 core_clk cycles; ECO 1's goal 95,000 | 89,540 (88,745 answering at once) | 88,084 (87,279) | the same | bench, sign-off goals | met |
| Soft-bit input rate, code blocks 1 and 2 | the plan's 16 core_clk cycles a beat, bound 16.5 | 16.45 | 16.45 | 16.45 / 16.45 | bench | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +69.6 / +244.3 / +293.7 ps; shift +1,555.0 ps at SS | func +71.2 / +243.0 / +284.2 ps; shift +1,566.9 ps | +57.5 / +35.1 ps at SS | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | +18.2 / +10.0 / +2.5 ps | +17.3 / +11.6 / +5.8 ps | +5.6 / +5.2 ps at FF | sign-off slack | met |
| Core_clk crossings into and out of fe_clk and fab_clk | the period less twice the 80 ps skew target | 951 ps | 840 ps | the same | constraints, sign-off exceptions | met |
| Hold buffers | at most 10% of cell area | 3,342, 275.2 um2, 2.01% | 4,022, 330.3 um2, 2.38% | 1.89% / 2.26% | hold report | met |
| Hold buffers on scan steps within one clock tree | at most 255 | 148 | 200 | 131 / 145 | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 34.3, cfg_clk 5.2, fe_clk 8.4, fab_clk 4.0; scan_clk in shift 54.9 | SS: core_clk 50.4, cfg_clk 7.3, fe_clk 6.0, fab_clk 3.2; scan_clk 53.4 | core_clk 46.9 / 44.6 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk) | SS: core_clk 275.7, cfg_clk 290.6, fe_clk 164.6, fab_clk 155.6; scan_clk 278.8 | SS: core_clk 291.2, cfg_clk 282.1, fe_clk 163.4, fab_clk 159.6; scan_clk 276.3 | core_clk 297.0 / 285.1 | clock report | met |
| SLVT share | at most 25% of cells | 6.31% | 8.67% | 6.79% / 7.61% | vt report | met |
| Static IR drop | at most 3% per rail | 2.18% (15.2 mV) | 2.76% (19.3 mV) | 2.31% / 2.53% | sign-off ir | met |
| Power at the workload, TT | reported | 82.42 mW | 91.52 mW | 82.55 / 91.46 mW | sign-off power | reported |
| Cell area, placed cells | reported | 13,439 um2, 84,266 cells | 13,777 um2 (with the spares), 87,353 cells | 13,430.9 um2, 83,626 / 13,599.9 um2, 86,083 | sign-off size, placement | reported |
| Equivalence | proved | equiv 6 of 6; rtl 7 of 7 (463 of 54,646 compare points on random runs) | equiv 6 of 6; rtl 7 of 7 (506 of 54,649) | the same checks | sign-off equiv and rtl | met |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 in control | 96.1% of lines, 98.0% of branches; 28 of 30, 16 of 20 | 96.1%, 98.0%; 28 of 30, 16 of 20 | 96.1% / 98.0%; 27 of 30, 16 of 20 | sign-off | met |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (55,217 stock markers); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13; clock slew 40.4 ps | the same (56,661 stock markers); clock slew 37.7 ps | the same | sign-off | met |
| Outline, pins, pin order | release 1.3's | 618 pins fixed where release 1.3 has them (floorplan check), outline 293.166 x 234.360 um | the same; ECO 3's frozen check against the grade's own layout 8 of 8 | the same | floorplan check, sign-off frozen | met |
| Released views equal the rebuilt ones | equal | views/psrx_18/ | views/psrx_1g_18/, spare list included | | sign-off rebuilt | met |
| Hand-off constraints and pins | within 1 ps of the flow, pins equal | 0.00 ps at SS and FF in both modes; 618 pins equal | 0.00 ps at SS and FF in both modes; 618 pins equal | the same | check_handoff_sdc, check_handoff_pins | met |
| Four-state reset simulation, RTL and netlist; scan shift | no control output unknown; every pattern back | reset passes on RTL and netlist; 16 chains of 1,105 to 1,106 flops, all pass | passes; 16 chains of 1,105 to 1,106 flops, all pass; the 155 spare flops on none | pass | project checks | met |

## Earlier releases

### Targets and results, release 1.7

Every figure comes from the release run psrx_release_ef5bf8b (commit
ef5bf8b): the sign-off command's reports on each part
(signoff/psrx_17.toml with the 900 MHz part's locked limits,
signoff/psrx.limits.toml, and signoff/psrx_1g_17.toml with the grade's,
signoff/psrx_1g.limits.toml), the project's scripts that `make signoff`
runs on each database, and the hand-off steps after it. The last column
gives release 1.3's figure (900 MHz) and release 1.6's (grade), from runs
psrx_release_ec15f1e and psrx_release_15596e3. Every figure through an
SRAM rests on its typical-only view and is an estimate.

| Target | Limit | 900 MHz part, release 1.7 | 1 GHz grade, release 1.7 | Release 1.3 / release 1.6 | Source | State |
|---|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 31 passed (frozen, antenna and levels N/A) | SIGNOFF PASS, 32 passed (antenna and levels N/A) | SIGNOFF PASS, 32 passed / the same | sign-off | met |
| The repair's seven tests | each fails without the RTL repair and passes with it, on both parts | 7 of 7 fail without it; the bench 18 of 18 with it | 7 of 7 fail without it; 18 of 18 with it | | `make repair_runs_before`, sign-off bench | met |
| Planted faults | caught by their named tests | 3 of 3 (ECO 1's and the repair's two) | 4 of 4 (ECO 1's, ECO 4's and the repair's two) | 1 of 1 / 2 of 2 | sign-off faults | met |
| Decode time of the worst-case subframe, slowest HARQ memory | at most 100,000 core_clk cycles; ECO 1's goal 95,000 | 89,540 (88,745 answering at once) | 88,084 (87,279) | 89,540 / 88,084 | bench, sign-off goals | met |
| Soft-bit input rate, code blocks 1 and 2 | the plan's 16 core_clk cycles a beat, bound 16.5 | 16.45 | 16.45 | 16.45 / 16.45 | bench | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +57.5 / +282.2 / +325.5 ps; shift +1,548.9 ps at SS | func +35.1 / +234.2 / +272.5 ps; shift +1,553.5 ps | +69.4 ps / +33.2 ps at SS | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | +22.8 / +13.3 / +5.6 ps | +23.6 / +12.5 / +5.2 ps | +19.2 / +9.5 / +2.6 ps; +24.1 / +14.1 / +5.9 ps | sign-off slack | met |
| Core_clk crossings into and out of fe_clk and fab_clk | the period less twice the 80 ps skew target | 951 ps | 840 ps | 1,000 ps / 840 ps | constraints, sign-off exceptions | met |
| Hold buffers | at most 10% of cell area | 3,058, 258.4 um2, 1.89% | 3,697, 309.2 um2, 2.26% | 1.86% / 1.71% | hold report | met |
| Hold buffers on scan steps within one clock tree | at most 255 | 131 | 145 | 255 / 150 | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 46.9, cfg_clk 9.5, fe_clk 4.5, fab_clk 4.4; scan_clk in shift 62.2 | SS: core_clk 44.6, cfg_clk 7.0, fe_clk 3.2, fab_clk 3.4; scan_clk 58.0 | core_clk 41.7, scan_clk 44.3 / 43.3, 50.2 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk) | SS: core_clk 297.0, cfg_clk 298.8, fe_clk 174.9, fab_clk 156.0; scan_clk 295.2 | SS: core_clk 285.1, cfg_clk 299.5, fe_clk 165.8, fab_clk 161.1; scan_clk 281.6 | core_clk 293.2 / 281.7 | clock report | met |
| SLVT share | at most 25% of cells | 6.79% | 7.61% | 6.41% / 7.74% | vt report | met |
| Static IR drop | at most 3% per rail | 2.31% (16.2 mV) | 2.53% (17.7 mV) | 2.38% / 2.515% | sign-off ir | met |
| Power at the workload, TT | reported | 82.55 mW | 91.46 mW | 82.07 / 90.58 mW | sign-off power | reported |
| Cell area, placed cells | reported | 13,430.9 um2, 83,626 cells | 13,599.9 um2 (with the spares), 86,083 cells | 13,133 um2, 82,268 / 13,398.8 um2, 84,480 | sign-off size, placement | reported |
| Equivalence | proved | equiv 6 of 6; rtl 7 of 7 | equiv 6 of 6; rtl 7 of 7 (605 of 54,418 compare points on random runs) | the same | sign-off equiv and rtl | met |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 in control | 96.1% of lines, 98.0% of branches; 27 of 30, 16 of 20 | 96.1%, 98.0%; 27 of 30, 16 of 20 | 96.3% / 98.3%; 28 of 30, 16 of 20 | sign-off; survivor 11 proved to change no output (`make mutant_proofs`) | met |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (53,951 stock markers); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13; clock slew 41.8 ps | the same (55,383 stock markers); clock slew 39.2 ps | the same | sign-off | met |
| Outline, pins, pin order | release 1.3's | 618 pins fixed where release 1.3 has them (floorplan check), outline 293.166 x 234.360 um | the same; ECO 3's frozen check against the grade's own layout 8 of 8 | | floorplan check, sign-off frozen | met |
| Released views equal the rebuilt ones | equal | views/psrx_17/ | views/psrx_1g_17/, spare list included | | sign-off rebuilt | met |
| Hand-off constraints and pins | within 1 ps of the flow, pins equal | 0.00 ps at SS and FF in both modes; 618 pins equal | 0.00 ps at SS and FF in both modes; 618 pins equal | | check_handoff_sdc, check_handoff_pins | met |
| Four-state reset simulation, RTL and netlist; scan shift | no control output unknown; every pattern back | reset passes on RTL and netlist; 16 chains of 1,098 to 1,100 flops, all pass | passes; 16 chains of 1,098 to 1,099 flops, all pass; the 155 spare flops on none | pass / pass | project checks | met |

### Targets and results, release 1.6 (ECO 4 on the 1 GHz grade)

Every figure in the third column comes from the release run
psrx_release_15596e3 (commit 15596e3): the sign-off command's report on ECO
4 (signoff/psrx_1g_metal.toml, with the grade's locked limits,
signoff/psrx_1g.limits.toml), the project's scripts that `make signoff`
runs on its database (`make psrx_1g_metal_signoff_checks`), and the
hand-off steps after it. The fourth column is release 1.4's, from run
psrx_release_74e75c3. Release 1.5's figures, in its run record, equal
release 1.4's wherever the spares do not count. Every figure through an
SRAM rests on its typical-only view and is an estimate.

| Target | Limit | Measured, release 1.6 | Release 1.4 | Source | State |
|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 passed (antenna and levels N/A) | SIGNOFF PASS, 32 passed | sign-off | met |
| Releases 1.1 to 1.5 rebuilt from the same checkout | final DEFs equal to their release runs' | a4f9570a..., 1ccb55a0..., 1937f0e6..., fc697d06..., e3407b16..., equal; ECO 4's e65b6fd2... | 1.1 to 1.3 equal | `make release_defs` | met |
| Metal only, against release 1.5 | base layers (cells, places, fill), ports, pins, pin order, outline, M6 to M9 and V5 to V9 unchanged; clock tree but one sink | frozen 16 of 16: 0 cells added, moved or resized; the two port ties that went unconnected count as removed from the netlist; 1 sink added (listed); 46 nets rerouted | | sign-off frozen | met |
| Masks changed | M1 to M5 and V1 to V4 at most | eight: V1, M2, V2, M3, V3, M4, V4, M5; M1 equal | | `make psrx_1g_metal_change` | met |
| SLVERR on unmapped addresses | the interface specification's map, every access judged | bench 18 of 18 with the bench patch; faults 2 of 2 (address[3] left out, caught by over_limit; ECO 1's fault by two_entries) | | sign-off bench and faults | met |
| Equivalence | proved | equiv 6 of 6 against the synthesis of the patched copy (17,338 registers, the spare flop among them); rtl 7 of 7, 504 of 53,590 points on random cycles | rtl 7 of 7 | sign-off equiv and rtl | met |
| Spares used | in metal alone, within about 40 um of the logic | 15 cells of 5 clusters (5 NAND2, 4 NOR2, 3 AOI22, 2 INV, 1 SDFH) and 2 ties, 1.76 um2, all within 30 um of the slave | | views/psrx_1g_metal/eco4_mapping.tsv | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +33.2 / +175.4 / +223.5 ps; shift +1,553.3 ps at SS; bresp[1] +425.0 ps, rresp[1] +587.2 ps | func +33.2 / +174.2 / +222.8 ps; shift +1,555.7 ps | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off +24.1 / +14.1 / +5.9 ps; the new flop's D +36.3 ps at FF; hold report +25.8 / +15.1 / +6.5 ps in func, +4.0 ps at FF in shift | the same in sign-off; hold report +2.5 ps at FF in shift | sign-off slack, hold report | met |
| Hold buffers | at most 10% of cell area | 2,795, 230.1 um2, 1.71%, spares left out | 2,795, 1.71% | hold report | met |
| Hold buffers on scan steps within one clock tree | at most 255 | 150 | 150 | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 43.3, cfg_clk 12.4, fe_clk 4.9, fab_clk 3.6; scan_clk in shift 50.2 | 43.3, 12.4, 4.9, 3.6; 47.9 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk) | SS: core_clk 281.7, cfg_clk 289.0, fe_clk 168.4, fab_clk 165.1; scan_clk 271.6 | 281.7, 285.1, 168.3, 165.1; 269.3 | clock report | met |
| Clock slew at the registers | at most 60 ps | 42.2 ps | 42.2 ps | sign-off clocks | met |
| SLVT share | at most 25% of cells | 7.74% | 7.74% | vt report | met |
| Static IR drop | at most 3% per rail | 2.515% (17.6 mV) | 2.52% (17.6 mV) | sign-off ir | met |
| Decode time of the worst-case subframe | at most 100,000 core_clk cycles; the grade's goal 95,000 | 88,084 (87,279 with the memory answering at once) | 88,084 | bench, sign-off goals | met |
| Power at the workload, TT | reported | 90.58 mW | 90.57 mW | sign-off power | reported |
| Cell area | reported | 13,398.8 um2 with 1,533 spares (183.5 um2); 84,480 placed cells | 13,213 um2; 82,927 | sign-off size, placement | reported |
| Utilization of the core, final database | reported | 57.51% without the spares, 57.78% with them; 56.23% at the floorplan | 56.23% at the floorplan; 57.50% in release 1.5 without its spares | floorplan check | reported |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (56,203 stock markers); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13, every switching port behind a buffer | the same (55,704 markers) | sign-off | met |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 in control | 96.3% of lines, 98.3% of branches; 28 of 30, 16 of 20 | the same | sign-off | met |
| Released views equal the rebuilt ones | equal | LEF, Liberty, spare list and mapping in views/psrx_1g_metal/ | views/psrx_1g/ | sign-off rebuilt | met |
| Hand-off constraints and pins | within 1 ps of the flow, pins equal | 0.00 ps at SS and FF in both modes; pins equal | within 0.05 ps | check_handoff_sdc, check_handoff_pins | met |
| Four-state reset simulation, RTL and netlist | no control output unknown | passes, on ECO 4's RTL | passes | make psrx_1g_metal_checks | met |
| Scan shift through every chain, with the scan description | every pattern back, every flop in its place | 16 chains of 1,083 to 1,084 flops (the spare flop in one of them), all pass; 154 spare flops on none | 1,083 to 1,084 | make psrx_1g_metal_checks | met |
| Spare list in every script | listed spares left out, a spare on a chain or clock, or an unlisted SDFH off the chains, fails | passes; the selftest fails on five bad lists, the mapping's on a bvalid of the other polarity and a list without a NAND2 | | psrx_1g_metal_spares_selftest, psrx_1g_metal_map_selftest | met |

### Targets and results, release 1.4 (1 GHz grade)

Every figure below comes from the release run psrx_release_74e75c3 (commit
74e75c3): the sign-off command's report on the grade (signoff/psrx_1g.toml,
with the locked limits of the grade, signoff/psrx_1g.limits.toml) and the
project's scripts that `make signoff` runs on its database (`make
psrx_1g_signoff_checks`), and the hand-off steps after it. The last column
gives release 1.3's figure at 900 MHz, from run psrx_release_ec15f1e.
Every figure through an SRAM rests on its typical-only view and is an
estimate.

| Target | Limit | Measured, release 1.4 at 1 GHz | Release 1.3 at 900 MHz | Source | State |
|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 passed (antenna and levels N/A) | SIGNOFF PASS, 32 passed | sign-off, signoff/psrx_1g.toml | met |
| Releases 1.1, 1.2 and 1.3 rebuilt from the same checkout | final DEFs equal to their release runs' | a4f9570a..., 1ccb55a0..., 1937f0e6..., equal (`make release_defs`) | | sha256sum against runs/release_defs.sha256 | met |
| Outline, pins, pin order | release 1.3's | frozen ports, pins, pin order and outline against release 1.3's final DEF: 4 of 4; 618 pins fixed where release 1.3 has them (`make psrx_1g_pins_check`) | | sign-off frozen, pins check | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +33.2 ps at SS (+174.2 TT, +222.8 FF) at 1.000 ns; shift +1,555.7 ps at SS | func +69.4 ps at SS at 1.111 ns | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off: +24.1 / +14.1 / +5.9 ps at SS / TT / FF, both modes; hold report: +25.8 / +15.1 / +6.5 ps in func, +2.5 ps at FF in shift (a port) | sign-off +19.2 / +9.5 / +2.6 ps | sign-off slack, hold report | met |
| Hold buffers | at most 10% of cell area | 2,795 cells, 230.1 um2, 1.71% | 2,979, 249 um2, 1.86% | hold report | met |
| Hold buffers on scan steps within one clock tree | at most 255 | 150 | 255 | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 43.3, cfg_clk 12.4, fe_clk 4.9, fab_clk 3.6; scan_clk in shift 47.9 | core_clk 41.7, cfg_clk 9.0, fe_clk 4.4, fab_clk 21.4; scan_clk 44.3 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk), scan_clk included | SS: core_clk 281.7, cfg_clk 285.1, fe_clk 168.3, fab_clk 165.1; scan_clk 269.3 | core_clk 293.2, cfg_clk 296.2, fe_clk 173.0, fab_clk 167.2; scan_clk 278.6 | clock report | met |
| Clock slew at the registers | at most 60 ps | 42.2 ps | 39.9 ps | sign-off clocks | met |
| SLVT share | at most 25% of cells | 7.74% | 6.41% | vt report | met |
| Static IR drop, macro powers scaled to 1 GHz | at most 3% per rail | 2.52% (17.6 mV), worst rail | 2.38% (16.7 mV) | sign-off ir | met |
| Decode time of the worst-case subframe | at most 100,000 core_clk cycles; the grade's goal 95,000 | 88,084 with the HARQ memory at the grade's 9.6 us (87,279 answering at once); probe at the 900 MHz part's 10.67 us: 89,482 | 89,540 at 10.67 us | bench, sign-off goals; `make psrx_1g_harq_probe` | met |
| Soft-bit input rate, code blocks 1 and 2 | the plan's 16 core_clk cycles a beat, bound 16.5 | 16.45 worst packet | 16.45 | bench run workload | met |
| Power at the workload, TT | reported beside the 900 MHz part | 90.57 mW, of which 66.8 mW the SRAMs at their scaled powers | 82.07 mW | sign-off power | reported |
| Cell area | reported | 13,213 um2; 82,927 placed standard cells | 13,133 um2; 82,268 | sign-off size, placement | reported |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (55,704 stock markers); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13; parasitics 3 of 3 | the same | sign-off | met |
| Coverage | 90% of lines and branches | 96.3% of lines, 98.3% of branches | same | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | same | sign-off mutants | met |
| Planted faults | caught by their named tests | ECO 1's read select held on entry 0, caught (faults 1 of 1); the order's and the probe reader's selftests fail on their bad inputs | | sign-off faults, selftests | met |
| Equivalence | proved | equiv 6 of 6 against the grade's synthesis; rtl 7 of 7 | same | sign-off equiv and rtl | met |
| Released views equal the rebuilt ones | equal | LEF and Liberty at SS, TT and FF in views/psrx_1g/ | views/eco2/ | sign-off rebuilt | met |
| Hand-off constraints and pins | within 1 ps of the flow, pins equal | both modes within 0.05 ps of the flow; 618 pins equal | within 0.53 ps | check_handoff_sdc, check_handoff_pins | met |
| Four-state reset simulation, RTL and netlist | no control output unknown | passes | passes | make psrx_1g_checks | met |
| Scan shift through every chain, with the scan description | every pattern back, every flop in its place | 16 chains of 1,083 to 1,084 flops, all pass | 1,083 to 1,085 | make psrx_1g_checks | met |
| Floorplan and scan targets on the final layout | every item, chain balance included | all pass; utilization 56.23% against the grade's 56.24% | all pass | make psrx_1g_check_floorplan | met |

The worst setup paths by class, before (release 1.3's database at 1.000 ns)
and after (the grade), are in the run record; what limited the grade was
the hold-buffer limit on scan steps within one tree, not setup.

### Targets and results, release 1.3 (900 MHz)

Every figure below comes from the release run psrx_release_ec15f1e (commit
ec15f1e): the sign-off command's report on ECO 2 (signoff/psrx_eco2.toml)
and the project's scripts that `make signoff` then ran on its database
(`make eco2_checks eco2_check_floorplan`; `make signoff` now signs off the
grade, and `make signoff_all` each part). The last column gives release 1.2's
figure where ECO 2 moved it, from run psrx_release_63b309d. Every figure
through an SRAM rests on its typical-only view and is an estimate.

| Target | Limit | Measured, release 1.3 | Release 1.2 | Source | State |
|---|---|---|---|---|---|
| Sign-off verdict with the release bars | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 passed (antenna and levels N/A) | SIGNOFF PASS, 32 passed | sign-off, signoff/psrx_eco2.toml | met |
| Releases 1.1 and 1.2 rebuilt from the same checkout | final DEFs equal to their release runs' | a4f9570a... and 1ccb55a0..., equal (`make release_defs`) | | sha256sum against runs/release_defs.sha256 | met |
| Frozen against release 1.2's final database | ports, placement, clock tree, pins, pin order, outline unchanged | 319 cells added, 3,923 removed (listed), 0 resized, 0 moved, 20,275 nets rerouted; 7 of 7 | | sign-off frozen | met |
| Cell area, ECO 2's goal | at most 13,188 um2 | 13,133 um2 | 13,413 um2 | sign-off goals | met |
| Power at the workload, TT, ECO 2's goal | at most 82.15 mW | 82.07 mW, of which about 60 mW are the SRAMs | 82.15 mW | sign-off power, goals | met |
| Hold buffers on scan steps within one clock tree | at most 974 | 255 (19.3 um2) | 3,895 (300.6 um2) | hold report | met |
| Scan chain lengths | within 2 flops of each other | 1,083 to 1,085; 1,085 shift cycles a pattern | 1,073 to 1,213 | chain list, floorplan check | met |
| Decode time of the worst-case subframe, at the slowest HARQ memory that the interface allows | at most 100,000 core_clk cycles; ECO 1's goal at most 95,000 | 89,540 (88,745 with the HARQ memory answering at once) | same | bench runs workload and workload_fast, sign-off goals | met |
| Soft-bit input rate, code blocks 1 and 2 | the plan's 16 core_clk cycles a beat, bound 16.5 | 16.45 worst packet | same | bench run workload | met |
| Setup, both modes, SS, TT and FF, 5% OCV | not negative | func +69.4 ps at SS (+305.9 TT, +344.7 FF); shift +4,356.9 ps at SS | func +67.3 / +305.9 / +344.7 ps | sign-off slack | met |
| Hold, both modes, SS, TT and FF | not negative | sign-off: +19.2 / +9.5 / +2.6 ps at SS / TT / FF, both modes; hold report: +17.0 / +11.4 / +5.0 ps | sign-off +20.1 / +13.6 / +5.3 ps | sign-off slack, hold report | met |
| Hold buffers | at most 10% of cell area | 2,979 cells, 249 um2, 1.86% | 6,593, 529 um2, 3.87% | hold report | met |
| Clock skew per domain | at most 80 ps | SS: core_clk 41.7, cfg_clk 9.0, fe_clk 4.4, fab_clk 21.4; scan_clk in shift 44.3 | core_clk 41.3, scan_clk 44.1 | clock report | met |
| Clock insertion | at most 350 ps (420 ps cfg_clk), scan_clk included | SS: core_clk 293.2, cfg_clk 296.2, fe_clk 173.0, fab_clk 167.2; scan_clk 278.6 | the same within 0.3 ps | clock report | met |
| Clock slew at the registers | at most 60 ps | 39.9 ps at TT, 0 of 17,348 clock pins over | 39.6 ps | sign-off clocks | met |
| Static IR drop | at most 3% per rail | VDD 2.28%, VSS 2.38% (16.7 mV) | VDD 2.29%, VSS 2.38% | sign-off ir | met |
| DRC, LVS, routing, grid, electrical | sign-off | DRC: no rule beyond the stock blocks' (57,063 stock markers); LVS 7 of 7; routing 6 of 6; grid 7 of 7; electrical 13 of 13; parasitics 3 of 3 | the same, 56,767 stock markers | sign-off | met |
| Coverage | 90% of lines and branches | 96.3% of lines, 98.3% of branches | same | sign-off coverage | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | same | sign-off mutants | met |
| Planted faults | caught by their named tests | faults 1 of 1 (ECO 1's read select held on entry 0, caught by two_entries); ECO 2's faults in the selftests of the scan description, scan shift and chain order | | sign-off faults, `make checks_selftest eco2_order_selftest` | met |
| Equivalence | proved | equiv 6 of 6 against ECO 1's synthesis; rtl 7 of 7, 482 of 53,563 compare points on 20,000 random cycles | 484 of 53,563 | sign-off equiv and rtl | met, with that gap |
| Released views equal the rebuilt ones | equal, Liberty within 1% | LEF and Liberty at SS, TT and FF in views/eco2/ equal | views/eco1/ | sign-off rebuilt | met |
| Hand-off constraints, pins and scan description | within 1 ps of the flow, pins equal to the netlist and floorplan, chains equal to the netlist | constraints within 0.53 ps of the flow in both modes, 618 pins equal, scan description equal to the final netlist flop by flop (CHECK PASS, scan PASS) | | check_handoff_sdc, check_handoff_pins, scan shift | met |
| Outline, pins | die area at most 68,707 um2, 1.25:1 | unchanged: 293.166 x 234.360 um, 68,706 um2 | same | sign-off goals, frozen | met |
| Placed instances (taps and fill excluded) | about 50,000 | 82,268 standard cells and 9 macros (74,754 synthesized) | 85,872 | sign-off placement and size | over the estimate |
| SLVT share | at most 25% of cells | 6.41% | 6.15% | vt report | met |
| Four-state reset simulation, RTL and netlist | no control output unknown | passes | passes | make eco2_checks | met |
| Scan shift through every chain, final netlist, 100 MHz | every pattern back, every flop in its place | 16 chains of 1,083 to 1,085 flops, all pass, every flop in its place by the chain list and the scan description | chain lengths only | make eco2_checks | met |
| Floorplan and scan targets on the final layout | every item | all pass, chain balance included | chain balance failed | make eco2_check_floorplan | met |

## Hand-off

`make psrx_18_handoff` and `make psrx_1g_18_handoff` write release 1.8's
hand-offs, `build/psrx_18/handoff/` and `build/psrx_1g_18_spares/handoff/`:
the routed database (ODB and DEF), the merged GDS, the LEF, Liberty at SS,
TT and FF, the final netlist, the parasitics, the constraints of each mode
standing alone, the hold and clock reports, the scan description and
MANIFEST.txt, and for the grade its spare list. The release run
psrx_release_dd215d2 made both in its clone, each with a manifest that names
commit dd215d2 and a clean work tree, and both hand-off checks passed on
both parts (constraints read back alone within 0.00 ps of the flow at SS
and FF in both modes, 618 pins equal). Their LEF, Liberty and the spare
list are committed in [views/psrx_18/](views/psrx_18/) and
[views/psrx_1g_18/](views/psrx_1g_18/); the LEF is release 1.7's.
[doc/integration.rst](doc/integration.rst), "Release 1.8", says what they
change for the top. Release 1.7's hand-offs were made the same way in run
psrx_release_ef5bf8b, with their views in views/psrx_17/ and
views/psrx_1g_17/. The earlier releases' hand-offs follow.

`make psrx_1g_metal_handoff` writes release 1.6's hand-off,
`build/psrx_1g_metal/handoff/`: the 16 files of release 1.4's below, from
ECO 4's database, with the spare list (`psrx_spares.tsv`: each spare's
instance, type, place, cluster and nearest unit) and ECO 4's mapping, gate
by gate (`psrx_eco4_mapping.tsv`). `make psrx_1g_spares_handoff` writes
release 1.5's with its spare list. In runs psrx_release_15596e3 and
psrx_release_a0dde93 both hand-off checks passed on them and every
selftest failed on its bad inputs; their manifests are
runs/psrx_release_15596e3_manifest.txt and
runs/psrx_release_a0dde93_manifest.txt. Their LEF, Liberty and spare lists
are committed in [views/psrx_1g_metal/](views/psrx_1g_metal/) and
[views/psrx_1g_spares/](views/psrx_1g_spares/), and
[doc/integration.rst](doc/integration.rst), "Spare cells and the
metal-only ECO", says what they change for the top: the spares, the
responses, the views, one chain one flop longer, and the masks. The
constraints by mode are now exported with SS and FF loaded, as the flow's
final report loads them (release 1.5's hand-off, from an earlier commit,
still loaded SS, TT and FF, and agreed with the flow within 0.05 ps).

Release 1.3's hand-off was made again from its own database as hand-off
1.3.1 (`make handoff_131_checks`): the database unchanged, its
constraints exported and read back on it, both checks passing (shift
0.00 ps from the flow, against 2.19 ps with the three-corner export). Its
record, with what differs from the hand-off first released, is
[runs/psrx_handoff_1.3.1.rst](runs/psrx_handoff_1.3.1.rst).

`make psrx_1g_handoff` writes the 1 GHz grade's hand-off,
`build/psrx_1g/handoff/`, with the same files as release 1.3's below, from
the grade's database and with its own constraints; `make
psrx_1g_handoff_checks` checks it and `make psrx_1g_handoff_selftest` shows
both checks and the hand-off's own selftest failing on their bad inputs
(the bad period is 900 ps, neither part's). In run psrx_release_74e75c3
both checks passed on it. Its LEF and Liberty are also in
[views/psrx_1g/](views/psrx_1g/), and
[doc/integration.rst](doc/integration.rst), "1 GHz speed grade", says what
differs from the 900 MHz part for the top: clock periods, cfg_clk_out at
500 MHz, timing views, clock trees and the HARQ bounds in time. Before the
grade, every hand-off exported and read back its constraints on release
1.1's database; they now use the handed-off database (the integration notes
give what that means for releases 1.2 and 1.3).

`make handoff`, after `make signoff`, writes one folder from ECO 2's
database, `build/psrx_eco2/handoff/`, that chip integration takes as it is:
the routed database (ODB and DEF), the merged GDS, the LEF, Liberty at SS,
TT and FF, the final netlist, the parasitics at each corner, the
constraints of each mode standing alone, the hold and clock reports, the
scan description (`psrx.scandef`) and MANIFEST.txt with the commit, the flow
stage and the SHA-256 of every file: release 1.2's 15 files and the scan
description. The scan description is DEF's SCANCHAINS section, traced from
the final database: each chain's ports, its flops in shift order, its
lockup latches in place, and for each segment between latches the clock
tree, the functional clock, scan_clk and the capturing edge. The scan shift
simulation checks it against the final netlist, flop by flop. In run
psrx_release_ec15f1e both hand-off checks passed on it. The LEF and the
Liberty files are also committed in [views/eco2/](views/eco2/), and the
sign-off command checks that they equal the views built from the checkout.
ECO 2 keeps the outline, the pins and their order, and every kept cell's
place, so the LEF's outline and pins are release 1.2's.
[doc/integration.rst](doc/integration.rst) gives the integration notes, with
what release 1.3 changes at the top.

Releases 1.1 and 1.2 stay buildable from the same checkout, since ECO 2
changes none of their scripts or inputs. `make signoff` builds release
1.1's database in `build/psrx/` and ECO 1's in `build/psrx_eco1/` on the way
to ECO 2, and `make release_defs` holds their final DEFs to those of their
release runs. `make signoff_all` signs off all three configurations
(signoff/psrx.toml, signoff/psrx_eco1.toml, signoff/psrx_eco2.toml), one
after another, with the project's scripts on each database; the release run
of 1.3 used `make signoff`. `make handoff HB=build/psrx_eco1` writes release
1.2's hand-off and `make handoff HB=build/psrx` release 1.1's; their views
are in [views/eco1/](views/eco1/) and [views/](views/), and their run
records are [runs/psrx_release_63b309d.rst](runs/psrx_release_63b309d.rst)
and [runs/psrx_release_6052ca8.rst](runs/psrx_release_6052ca8.rst).

## What is closed and what is open

Closed in release 1.8:

- Two faults of the RTL, repaired in eco/rtl_repair2.patch on both parts'
  copies, each with a test of the bench patch eco/tb_repair2.patch that
  fails on both parts without that RTL patch (`make repair2_runs_before`)
  and passes with it:
  - the symbols of a subframe that ended at the front end while fab_so held
    them were taken by the fourth subframe after it, whose two-bit number
    they carried, and ended its reception early (held_symbols). The flush of
    a dropped subframe now marks its symbols in the IDFT and its beats in
    the demapper, the demapper drops a marked symbol that it has not begun
    and demaps a begun one for fab_so alone, the next subframe takes the
    dropped one's number again, and a reception context whose subframe was
    dropped owns no beats;
  - with two combined subframes dropped during one decode, the first one's
    packet (0, 0) ended a later transport block with cause 2, since the
    scheduler kept one stale tag (stale_drops). It now keeps nine.
- The same fault with X a decode = 0 subframe received in full, in place of
  one that ends with an error, was run as a scratch probe of the bench on
  the 900 MHz part: it fails before the repair (Z's code block 0 decoded
  before Z's last data symbol, all bytes zero) and passes after it. The
  probe is not in the committed bench.
- Two planted faults of the second repair (the flush wired to neither the
  IDFT nor the demapper, every drop taking the first stale tag entry) are
  caught by the faults check on both parts, with the earlier ones.
- The interface specification and the plan say what the block does with an
  ended subframe's values and with the packet (0, 0) of every dropped
  combined subframe, and that with more than two subframes ending in error
  during one decode the order of their reports is free; the overrun item of
  the interface's Order where requests meet parses again.
- Both parts laid out afresh from the repaired RTL with release 1.7's flow,
  and signed off with the release bars in the release run
  psrx_release_dd215d2, with both hand-offs made and checked in its clone.

Open in release 1.8:

- Mutants: 28 of 30 over all modules and 16 of 20 in control, on both
  parts, above the bars of 26 and 14. The draw is release 1.1's again; its
  survivors 4, 23 and 107 in the dematcher are caught by the back-end unit
  bench only, and 94, 105 and 108 are argued to show at no port (testbench
  README of the patched copy, Mutant check).
- The nine stale tags rest on a count, not a proof: seven reports can wait,
  and at most two drops fall within the 15 cycles after a report. A
  simulation assertion reports an overflow; no test drops more than two
  combined subframes during one decode.
- A dropped subframe's number is given again on the argument that the IDFT
  and the demapper hold values of at most two subframes received in full;
  it is reasoned from the pipeline, not proved.
- held_symbols' pass with fab_so held from data symbol 6 passes without the
  repair on both parts; only the pass held from data symbol 7 fails
  without it. The tests stand in the bench's own cases for several
  descriptors of the failing sequences and keep the cases' SNR of 10 to
  17 dB in place of 30 dB; in stale_drops the stand-in for A decodes
  faster, so B1's packet begins 14.7 us (900 MHz) and 6.4 us (grade)
  before A's last code block leaves (tb/README.rst in the patched copy).
- Hold at FF has +2.5 ps on the 900 MHz part, on a scan step inside the
  demapper (release 1.7: +5.6 ps, release 1.3: +2.6 ps); it is met, and
  is the least margin of any release of that part.
- With more than two subframes ending in error during one decode, the
  order of their reports among themselves and against the decoding
  transport block is free, and none is lost; the interface specification,
  the plan and the integration notes say so. A reception in error keeps its
  context while two reports wait.
- The stale packet (0, 0) of a dropped subframe is discarded only until 15
  core cycles after the drop's report, and only while no subframe of the
  same tag has started; a HARQ memory that begins it later leaves it held,
  as the interface specification says.
- REs dropped in the first five fe_clk cycles after the cfg domain leaves a
  core reset are not counted in DROP_COUNT.
- The bench runs the repairs' nine tests behind earlier tests in the same
  runs, since the sign-off command takes twelve runs at most; the runs
  take 44 s together, over the command's 40 s, as before.
- On the grade, cut_subframe's second case and reset_in_flight's
  fabric-reset case pass without the first repair too, since at 1 GHz the
  last symbol is demapped before the next strobe; each run still fails
  without that repair on its other cases.
- The scheduler refuses a subframe with overrun when it starts while two
  receptions are open and neither is in error. No test reaches that case
  without an overrun of the RE buffer first, and no proof shows it
  unreachable.
- The first release run of release 1.7 (psrx_release_662c059) failed the
  grade's rtl check, which passed alone on that database and in the second
  release run (psrx_release_ef5bf8b). Why the first run failed was not
  traced.
- Release 1.2's hand-off was not made again; releases 1.4 to 1.7 are
  replaced by release 1.8 and their hand-offs are not made again.
- The two parts are signed off side by side, against the machine's advice of
  one sign-off at a time; their memory, sampled every two minutes, peaked at
  36 GB of 47 GB in the release run psrx_release_dd215d2.

Closed in release 1.7:

- Seven faults of the RTL, repaired in eco/rtl_repair.patch on both parts'
  copies, each with a test of the bench patch eco/tb_repair.patch that fails
  on both parts without the RTL repair (`make repair_runs_before`) and
  passes with it:
  - a subframe that meets a reception still open in the scheduler, or one
    whose reception ended in error while another transport block decodes,
    is no longer dropped with overrun: the scheduler holds two reception
    contexts (cut_subframe);
  - the symbols of a reception that a reset or an error ended are dropped
    by their subframe number and never taken as the next subframe's
    (reset_in_flight);
  - the packet (0, 0) of a combined subframe dropped before it was taken,
    and the rest of a packet that a core reset cut, are discarded, so no
    packet is left for a later transport block (stranded_packet);
  - reports a core cycle apart each reach TB_STATUS, in the order their
    subframes started, through a report queue in the scheduler and one in
    the configuration block (report_pair);
  - cfg_rst_n and power-up clear the descriptor words, and the register
    table gives every register's reset value (descriptor_reset);
  - a front-end reset leaves DROP_COUNT as it is, and the count crosses
    only in Gray steps (drop_count_reset);
  - a decode = 0 subframe that ends with an error is reported with its tag
    and cause (undecoded_errors).
- Two planted faults of the repair (the descriptor words left by the cfg
  reset, no stale tag kept) are caught by the sign-off command's faults
  check, with ECO 1's and, on the grade, ECO 4's.
- The 900 MHz part's crossings into and out of core_clk are bounded to
  951 ps, the core_clk period less twice the 80 ps skew target, derived
  once in the constraints' template for both parts (the grade's stays
  840 ps).
- The crossing waivers of every sign-off configuration give true reasons,
  and the two new level crossings of the drop count are listed.
- The interface specification and the plan say what the repaired block
  does, and the interface note's false sentence on malformed subframes and
  its gaps are closed (doc/interface.rst).
- Both parts are laid out afresh with the grade's stages in release 1.3's
  outline and pins; the grade carries ECO 3's 155 spare clusters, and its
  SLVERR responses are in the RTL, so ECO 4's metal change is not needed.
- Both parts signed off with the release bars in the release run
  psrx_release_ef5bf8b, and both hand-offs made and checked in its clone.

Closed before:

- Spare cells and a metal-only ECO on the grade, releases 1.5 and 1.6
  (doc/plan.rst, "Spare cells and metal-only ECO"). The plan's section
  gives the cluster, the count and pitch, the port buffers, the spare list,
  the decode and its mapping, the masks and the predictions; it was
  reviewed on the requirements and the plan alone, with thirteen findings
  and MO-01 to MO-06, each with its check or run (doc/design_review.rst,
  "Review of the spare cells and the metal-only ECO").
- ECO 3 (`make psrx_1g_spares`): 155 clusters of x1 gates in the regular
  Vt, a BUFx2 and the design's SDFHx1, each with its own ties, on a 17 um
  grid and around the configuration port's slave; no start cell moved; the
  three constant outputs that shared bresp[0]'s tie got one each. The
  grade already had a BUFx2 on each constant output, so MO-01's bare ties
  did not occur; what it needed was a tie per buffer.
- ECO 4 (`make psrx_1g_metal`): RTL and bench patches in eco/ onto ECO 1's
  copy, the patched copy synthesized for the reference, the decode mapped
  onto named spares by flow/eco4_map.py from the nets that it finds by
  function and polarity, new nets routed whole and nets that only gain a
  pin given a branch, in a scratch session with every other net held as
  special wiring, spliced into the patched DEF and checked by the router
  against release 1.5 over the changed area. No cell is placed, moved,
  resized, added or removed.
- Every project script that counts cells by class leaves out exactly the
  listed spares and fails on a bad list (`make psrx_1g_spares_selftest`).
- The project's setup script read +24.4 ps where sign-off read +33.2 ps on
  release 1.4: the flow's extraction holds 8% more capacitance than
  sign-off's. The script now times on sign-off's parasitics when given them
  (+32.8 ps), and `make psrx_1g_paths` gives them (doc/plan.rst, "Setup of
  the project's script against sign-off"). It stops on a missing, headless
  or foreign SPEF.
- Hand-off 1.3.1, and the export of the constraints with the flow's
  corners (see Hand-off).
- CI runs the grade's early check on its placed DEF and the order's
  selftest.
- `make signoff` builds the six databases, holds releases 1.1 to 1.5 to
  their final DEFs, signs off ECO 4 and runs its scripts; `make
  psrx_1g_spares_signoff` does so for release 1.5, and `make signoff_all`
  signs off all six configurations.

- The 1 GHz speed grade, release 1.4 (doc/plan.rst, "1 GHz speed grade"):
  release 1.3 was timed at the grade's periods by class before any work
  (runs/psrx_1g_measure.rst: 125 endpoints failing, worst -47.6 ps); the
  plan's section gives the closure plan, constraints, floorplan and
  prediction, and was reviewed on the requirements and the plan alone, with
  thirteen findings and SG-01 to SG-05, each with its check or run
  (doc/design_review.rst, "Review of the 1 GHz speed grade"). Both parts'
  functional constraints come from one template (`make sdc_parts_check`);
  the grade's FIFO crossings are bounded to 840 ps. `make psrx_1g` builds
  the grade from ECO 1's patched copy at 1.000 ns with every pin fixed from
  release 1.3's final DEF, orders the chains by clock tree and leaf after
  the trees, and repairs the scan steps' hold on extracted wires. Setup
  closed in the implementation: no RTL change was needed.
- The hold buffers on scan steps within one tree: 150 against the limit of
  255, after four builds (430, 441 and 310 before). Every step that needed
  one passed between two clock leaves, and the rule that kept every flop
  that feeds only another flop's D right behind it made 261 such steps,
  mostly in delay lines; the grade keeps that rule for synchronizers only
  (doc/plan.rst, State of the grade).
- A lockup latch that the grade's order moves onto another leaf now stands
  at its launching flop; left in place it took 110 ps of clock slew in a
  development sign-off.
- Hand-off: the constraints by mode are exported and read back on the
  handed-off database; before, every hand-off used release 1.1's.
- For release 1.4, `make signoff` built four databases and signed off the
  grade; after its release run, runs/release_defs.sha256 also held the
  grade's final DEF (fc697d06...).
- The hold report prints the tree cells counted from the clock nets.

- ECO 2 (doc/plan.rst, ECO 2): every scan step of release 1.2 was measured
  at FF in both modes before the order was set (`make eco2_measure`); the
  plan's section gives the figures and the predictions, and was reviewed on
  the requirements and the plan alone, with ten findings and their fixes
  (doc/design_review.rst, E2-01 to E2-10). `make eco2` orders the chains by
  clock tree and leaf (flow/eco2_order.py), restitches them on release 1.2's
  final database, takes out the 3,923 buffers that served only the old scan
  steps, repairs slew and hold on the changed nets alone, and routes them
  incrementally, then fill, GDS and views. No start cell moves, the clock
  tree and the twelve lockup latches stay, and no latch is added. The run
  record compares the predictions with the run.
- ECO 2's sign-off configuration (signoff/psrx_eco2.toml) includes the same
  locked limits, uses ECO 1's patched design, bench and synthesis, freezes
  ports, placement, clock tree, pins, pin order and outline against release
  1.2's final DEF with the removed cells listed (logic is not kept, with its
  reason), and has its own goals of 13,188 um2 of cell area and 82.15 mW.
- The project's scripts on ECO 2's database: the hold report by class with
  the limit of 974 buffers on scan steps within one clock tree, the clock
  report (sinks unchanged, arrivals within 0.3 ps), the SLVT share, the
  reset simulation, the scan shift with every flop's place checked against
  the chain list and the scan description, and the floorplan check with
  `--final`, which now passes chain balance. Each new check fails on its
  planted bad inputs, among them a chain step across two trees without its
  lockup latch and a chain list with two flops out of order.
- The clock report counts the trees' buffers and inverters from the clock
  nets: 604 on release 1.2 and 596 on release 1.1 in func, eight more for
  ECO 1's sibling leaf buffers.
- fab_clk's later arrival in release 1.2 (14.8 ps, skew 21.4 ps) was traced:
  the siblings carry the latest sinks, but the cause is their load on the
  one fab_clk trunk, which slows every leaf. The only cheap fix found,
  narrower siblings, changes cells of the frozen tree, so the tree is left
  as it is, well inside the 80 ps limit (run record, Clocks and chains).
- Release 1.3's hand-off added the scan description, and its `make
  signoff` built the three databases, checked releases 1.1 and 1.2 by
  SHA-256, signed off ECO 2 and ran its scripts.
- Everything closed in releases 1.1 and 1.2: the specification, the RTL,
  the testbench and unit benches, the planted faults, the flow from RTL to
  GDS, ECO 1 and its bench patch, the hand-off and its checks, and the
  project's scripts, each seen to fail on a bad input.

Open from earlier releases (their figures and scripts; the items that
releases 1.7 and 1.8 close or replace are marked by the lists above):

- Release 1.2's hand-off was not made again with the export's fixes;
  release 1.3's was, as hand-off 1.3.1. Release 1.4's and 1.5's released
  hand-offs were exported with SS, TT and FF loaded; a hand-off made now
  refers two port budgets to other registers of the same arrival (the
  hand-off 1.3.1 record lists the change on release 1.4).
- The spare cluster is 1.196 um2, not the architecture's 0.99 um2, because
  the flow bars the xp sizes that the estimate assumed; with 155 clusters
  the spares are 1.40% of the cell area against about 1%. The spare flop is
  the design's SDFHx1 in the low Vt, not the regular one, since the flow
  reads only that sequential library.
- ECO 4's new wires moved the flow's extraction of 391 nets that it did not
  route, by coupling as we read it; cfg_clk arrives 3.9 ps later in the
  project's clock report. Sign-off's setup and hold are unchanged.
- The setup script still reads up to 13 ps under sign-off on some
  slow-edge paths, and `make psrx_1g_measure` still times release 1.3 on
  the flow's extraction.
- The grade's worst hold in sign-off is +5.9 ps at FF, in all three of its
  releases.
- Antenna effects of the ECO wires are not checked: the kit has no rules.
- The GDS comparison of ECO 4 ran on the development build's GDS of the
  same DEF, not on the release run's; it takes nine minutes on one core and
  is not part of `make signoff`.
- The grade's cell area, 13,213 um2, came in below the plan's predicted
  13,300 to 13,800 um2, and its power, 90.57 mW, inside the predicted 88 to
  92 mW; the run record compares every prediction. The order's predicted
  slack of a scan step, from leaf arrivals on placement estimates, was seen
  to say nothing of its routed slack; the grade does not rely on it.
- Size: 82,268 placed standard cells (82,927 in the grade) against the planned 50,000, with W at
  its smallest; the plan's Size section gives the count by unit for release
  1.1.
- ECO 1's edits copy whole fan-in cones (1,423 cells), since synthesis
  merged the read select into the back end's input cones.
- Mutants: the sign-off check, which runs the top-level testbench only,
  catches 28 of 30 over all modules and 16 of 20 in control logic, with the
  same survivors as release 1.1 (tb/README.rst).
- The figures rest on the SRAMs' typical-only views and the plan's macro
  powers, DRC is judged on a fifth of the die's windows as the command does
  at this size, and the kit has no antenna rules (doc/integration.rst).
- The RTL comparison with the final netlist rests on 20,000 random cycles
  for 482 of its 53,563 compare points instead of a proof; the proof of the
  final netlist against the synthesized one is complete.
- The bench counts decode_cycles with a period of 1.111 ns while its clock
  runs at 1.112 ns (1 ps resolution), so the figure reads about 90 cycles
  high. The bench runs take about 57 s together, over the 40 s that the
  sign-off command asks for.
- The sustained rate leaves 0.05 cycles of its 16.5-cycle bound. The probe
  of the core side (`make eco_probe_si`, tb/README.rst) puts the loss in the
  dematcher's input walker; why its read-modify-write stage holds more in
  the second packet was not traced.
- ECO 2's worst hold is +2.6 ps at FF in sign-off, on a new scan step
  between two leaves, against +5.3 ps in release 1.2: the repair's 8 ps
  margin on placement estimates leaves less after extraction and the 5%
  derate.
- The steps into and out of the lockup latches, from the scan_in ports and
  to the scan_out gates were not in ECO 2's measurement; repair and sign-off
  cover them.
- ECO 2's power fell by 0.08 mW only, against a prediction that gave a
  direction but no figure.
- Decoding margin at high code rates: k2048 (one code block of 2,048 at K / E
  of 0.79) decodes on the RTL from 9 dB, where the floating-point reference
  receiver decodes from 5 dB. Most of the loss is the short SISO window
  (doc/plan.rst, Size). No target covers decoding sensitivity, and W stays
  at 12 for size.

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

It works on release 1.8. It runs the sign-off command's lock, design, bench,
coverage and mutants checks on the 900 MHz part's patched copy
(signoff/psrx_18.toml), then, side by side, that part's synthesis through
scan stitching with the timing report at placement, the equivalence check of
the stitched netlist against the RTL, the sign-off command's early check on
the placed DEF, the floorplan check on it and its selftest (a moved scan
pin), the unit benches, the grade's lock, design and bench checks, each
repair's tests on both parts' copies without that repair's RTL patch, each
of which must fail (`make repair_runs_before repair2_runs_before`), the
check of both parts' generated constraints with its selftest, the HARQ probe
reader's selftest and the grade's early check, and last the scan order's
selftest on the grade's clock-tree stage. The proof of release 1.7's
surviving mutant 11 (`make mutant_proofs mutant_proofs_selftest`) is no
longer in CI, since release 1.8's draw does not hold that mutant. A fresh
clone of commit 4b4317c took 25.8 minutes through `.ci/run` with four
threads and an empty HOME, alone on the machine.

    make signoff

rebuilds release 1.8 from a clean checkout (flow/release.mk): each part's
patched copy (ECO 1's patch, ECO 4's for the grade, and both repairs'
patches in eco/), its layout to GDS and views (`make psrx_18`, `make
psrx_1g_18`, the grade with ECO 3's spares on its final database), then the
sign-off command on each part (signoff/psrx_18.toml,
signoff/psrx_1g_18.toml) and the project's scripts on each database (`make
psrx_18_signoff_checks psrx_1g_18_signoff_checks`: hold report by path
class, clock trees, SLVT share, four-state reset simulation, scan
description and scan shift, the floorplan check with `--final` and release
1.3's pins, the grade's spare list and its selftest, the generated
constraints). `SIGNOFF_FLAGS=--release` gives the release bars. The two
parts are signed off side by side, with SIGNOFF_CORES cores each. `make
psrx_18_handoff` and `make psrx_1g_18_handoff` write the hand-offs, and the
`_handoff_checks` and `_handoff_selftest` targets check them and show the
checks failing on bad inputs. `make release_18_views` copies the built views
into views/psrx_18/ and views/psrx_1g_18/, which the sign-off command holds
to the build.

Release 1.7's build is flow/release17.mk with signoff/psrx_17.toml and
signoff/psrx_1g_17.toml at commit adcca98, where `make signoff` built and
signed it off; at this commit its patches and configurations stay in the
tree, and flow/release.mk builds release 1.8 from the same patches and the
second repair's (eco/rtl_repair2.patch, eco/tb_repair2.patch).

The flows of releases 1.1 to 1.6 (release 1.1's stages, ECO 1 to ECO 4,
hand-off 1.3.1) stay in the tree (flow/eco*.mk, flow/handoff_131.mk, the
earlier sign-off configurations and views) but outside `make signoff` and
CI. Their inputs have changed since (the crossing bound in the constraints,
the reasons in the sign-off configurations), so they give their released
final DEFs at commit d90ded8, where `make signoff` built all six databases
and `make release_defs` held releases 1.1 to 1.5 to runs/release_defs.sha256.
`make signoff_release16` and `make signoff_all` still name them.

Build output goes to build/, which is best made a link to a cache folder;
every result is rebuilt from the committed files, with four threads unless
THREADS says otherwise (results repeat exactly at a fixed thread count).

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools, which tools/ names and describes (tools/README.rst), the
open tools OpenROAD, Verilator and KLayout, SymbiYosys with Yosys and
Yices for the mutant proof, Python 3 with NumPy for the reference model, and the sign-off command `signoff`, whose verdict alone
decides sign-off.
