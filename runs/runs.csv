run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flowtrial,temporary top,stitched placement,-0.720,-24.57,-0.012,0.098,not routed,3796,22405 cells; flow proven end to end; trial logic misses core_clk by design
psrx_first_place,aa5d4ac,stitched placement,-0.016,-0.028,-0.010,0.099,not routed,22579,127477 cells; func check_setup fails on 16 scan_in and 16 scan_out ports; shift clean
psrx_scan_ports_moved,aa5d4ac + constraints 4c772d4,stitched placement,-0.106,-0.231,-0.013,0.099,not routed,22577,scan ports timed in func and moved under the chain ends; one chain ends on a synchronizer's first stage
psrx_scan_stages,aa5d4ac + constraints 4c772d4,stitched placement,-0.125,-0.300,-0.013,0.099,not routed,22577,synchronizer stages kept together through the inverter; scan_out port buffers drive long wires
psrx_scan_ports_after,aa5d4ac + constraints 4c772d4,stitched placement,-0.029,-0.079,-0.013,0.099,not routed,22577,scan_out port buffers removed; worst paths still at the scan ports
psrx_ci_dry_run,124fd26,stitched placement,-0.066,-2.024,-0.012,0.099,not routed,17203,93965 cells after the units' area work; fresh clone; flow 1 min 56 s on 4 threads; worst paths at scan_out of fab-domain chain tails
psrx_pairs_before,ea1e29e,stitched placement,-0.013,-0.088,-0.013,0.099,not routed,13422,"76178 cells; extrinsic X fails the floorplan check, Y open"
psrx_pairs_after,ea1e29e,stitched placement,-0.008,-0.028,-0.013,0.099,not routed,13422,LLR and extrinsic facing pairs; floorplan check passes
psrx_backend_trial,placement of the first flow build,routed and filled,0.048,0.000,-0.053,0,1,23772,151172 cells; scratch run on the 16:49 placement; shift hold misses at the four reset synchronizers; one M4 spacing marker between the back-to-back extrinsic macros
psrx_backend_signoff,d8d9a79 with uncommitted SISO edits,routed and filled,0.029,0.000,-0.013,0,0,13912,"92282 cells; func SS setup +29 ps and FF hold +5.8 ps; the flow reads -13 ps of shift hold at cfg_clk_out, where sign-off passes; 13026 hold buffers (7.7% of cell area)"
psrx_place_f9a0014,f9a0014,stitched placement,-0.038,-0.099,-0.013,0.099,not routed,12806,73140 cells synthesized and 77442 placed at W 12; fresh clone through .ci/run; meets the 5% rule in func; worst path a fabric-to-core FIFO word through the HARQ unpacker
psrx_route_e12b1c9,e12b1c9,routed and filled,0.044,0.000,0.005,0,0,not measured,first routed database from a commit; flow report func SS +43.6 ps; scan_clk skew 259 ps at the cfg_clk divider; its sign-off run was stopped after the structure and crossings checks
psrx_signoff_35f39c0,35f39c0,routed and filled,0.045,0.000,0.005,0,M6.W.2 138,13338,full sign-off: 26 checks pass; IR 4.25% VDD and 7.64% VSS; M6.W.2 at the M5-M8 via stacks; clock targets met
psrx_signoff_e0c7eb4,e0c7eb4,routed and filled,0.098,0.000,0.006,0,0,13366,full sign-off: 27 checks pass; IR 3.14% VDD and 3.47% VSS at the IDFT memories; 85781 placed cells; 6974 hold buffers (4.06%)
psrx_signoff_49ec1bd,49ec1bd,routed and filled,0.063,0.000,0.006,0,0,13327,full sign-off: SIGNOFF PASS with 28 checks; IR 2.08% VDD and 2.27% VSS; 85435 placed cells; 6766 hold buffers (4.06%)
psrx_signoff_a91df40,a91df40,routed and filled,0.039,0.000,0.005,0,0,13327,full sign-off with --record: 28 checks pass and electrical fails (scan_en tree slew 339 ps at SS; core_clk meets two multiplexers with no buffer); decode_cycles 99302 at the slowest HARQ memory; IR 2.54% VDD and 2.26% VSS
psrx_check_bf8c111,bf8c111,routed and filled,0.061,0.000,0.007,0,not run,not measured,electrical and slack only after the scan_en slew repair and the kept core_clk root buffer: both pass
psrx_release_e49c548,e49c548,routed and filled,0.061,0.000,0.007,0,0,13305,release run from a fresh clone: make signoff with the release bars gives SIGNOFF PASS with 30 checks; make handoff and both hand-off checks pass; every selftest and make unit pass; IR 2.55% VDD and 2.26% VSS; 84991 placed cells; 6362 hold buffers (3.81%); 89.5 min
psrx_signoff_ea26060,ea26060,routed and filled,0.068,0.000,0.005,0,0,13321,full sign-off with --record after the soft-bit expectation fix: SIGNOFF PASS with 30 checks (faults 2 of 2); record renewed for the setup slack; IR 2.29% VDD and 2.39% VSS; 85285 placed cells; 6655 hold buffers (3.97%)
psrx_release_6052ca8,6052ca8,routed and filled,0.068,0.000,0.005,0,0,13321,release run from a fresh clone: make signoff with the release bars gives SIGNOFF PASS with 31 checks (faults 3 of 3); make handoff and both hand-off checks pass; every selftest and make unit pass; IR 2.29% VDD and 2.39% VSS; 85285 placed cells; 6655 hold buffers (3.97%); 81.4 min
psrx_eco1_record_e3d418c,e3d418c,ECO 1 routed and filled,0.067,0.000,0.005,0,0,13412,development build of the ECO with sign-off --record: SIGNOFF FAIL with 30 passed and clocks failed (clock slew 62.7 ps at TT on 15 new registers' clock pins against 60); first record of psrx_eco1; decode_cycles 89540; 85880 placed cells
psrx_release_e3d418c,e3d418c,ECO 1 routed and filled,0.067,0.000,0.005,0,0,13412,"release run from a fresh clone of 769f37e brought to e3d418c before its ECO stages were rebuilt: release 1.1 SIGNOFF PASS with 31 checks and its DEF unchanged; ECO SIGNOFF FAIL with 30 passed, clocks (slew) and record (no figures yet) failed; hand-off steps not run by the time of writing"
psrx_eco1_record_63b309d,63b309d,ECO 1 routed and filled,0.067,0.000,0.005,0,0,13413,"development build of the ECO with the clock-leaf fix, sign-off --record: SIGNOFF PASS with 31 checks (record written, not compared); clock slew 39.6 ps at TT; 1900 cells added; 4072 nets rerouted; final DEF equal to the release run's"
psrx_release_63b309d,63b309d,ECO 1 routed and filled,0.067,0.000,0.005,0,0,13413,release run from a fresh clone: release 1.1 SIGNOFF PASS with 31 checks and its DEF unchanged; ECO SIGNOFF PASS with 32 checks and nothing pending; make handoff and both hand-off checks pass; project scripts pass on both databases
psrx_eco2_record_ec15f1e,ec15f1e,ECO 2 routed and filled,0.069,0.000,0.003,0,0,13133,"development build of ECO 2 on release 1.2's final database, the same DEF at four and eight threads, sign-off --record: SIGNOFF PASS with 31 checks (record written, not compared); 3923 cells removed, 319 added, 20275 nets rerouted; 255 hold buffers on scan steps within one tree against 3895; chains 1083 to 1085; power 82.07 mW"
psrx_release_ec15f1e,ec15f1e,ECO 2 routed and filled,0.069,0.000,0.003,0,0,13133,"release run from a fresh clone: releases 1.1 and 1.2 rebuilt with their released DEFs (SHA-256 checked); ECO 2 SIGNOFF PASS with 32 checks and nothing pending; make handoff (17 files) and both hand-off checks pass; project scripts pass on ECO 2's database, chain balance included; every selftest fails on its bad inputs"
psrx_1g_dev_8a4dcc2,8a4dcc2,1 GHz grade routed and filled,0.042,0.000,0.008,0,0,13474,"development build of the grade with the synchronizer-only follower rule: 148 hold buffers on scan steps within one tree (310 in the build before, limit 255); all project checks pass; not signed off (a development sign-off failed clocks: scan_lockup_8_1 at 110 ps of slew at TT, and the hand-off's shift constraints missed the flow's by 4 ps); flow's final report, not sign-off"
psrx_1g_record_780cc5f,780cc5f,1 GHz grade routed and filled,0.033,0.000,0.006,0,0,13213,"development build of the flow of 0a55c8a (moved latches at their launching flops; its settings file then also held a hand-off setting that no stage reads, removed before 780cc5f), sign-off --record, figures committed in 780cc5f: SIGNOFF PASS with 31 checks (record written, not compared); 150 hold buffers on scan steps within one tree; power 90.57 mW; final DEF equal to the release run's"
psrx_release_74e75c3,74e75c3,1 GHz grade routed and filled,0.033,0.000,0.006,0,0,13213,"release run of release 1.4 from a fresh clone: releases 1.1, 1.2 and 1.3 rebuilt with their released DEFs (SHA-256 checked); the grade SIGNOFF PASS with 32 checks and nothing pending, record 19 of 19; project scripts pass on its database; make psrx_1g_handoff (16 files) and both hand-off checks pass; HARQ probe 88,084 and 89,482 cycles; every selftest fails on its bad inputs"
psrx_1g_spares_record_87b4764,87b4764,ECO 3 routed and filled,0.033,0.000,0.006,0,0,13399,"development build of ECO 3 from the flow of 87b4764 (eight threads; the same DEF e3407b16... at four), sign-off --record, figures committed in 0c71f12: SIGNOFF FAIL on frozen only, its clock_tree and logic items taking the 155 spare flops as added registers, which the configuration then listed under except (a frozen-only run passed); 30 other checks passed"
psrx_1g_metal_record_0c71f12,0c71f12,ECO 4 routed and spliced,0.033,0.000,0.006,0,0,13399,"development build of ECO 4 from the flow of 0c71f12, sign-off --record, figures committed in 15596e3: SIGNOFF PASS with 31 checks (record written, not compared); the database was then read again with release 1.5's layer values, which changed the flow's extraction and views but not the DEF (e65b6fd2...)"
psrx_release_a0dde93,a0dde93,ECO 3 routed and filled,0.033,0.000,0.006,0,0,13399,"release run of release 1.5 from a fresh clone: releases 1.1 to 1.4 rebuilt with their released DEFs and ECO 3's equal to the recording run's (SHA-256 checked); ECO 3 SIGNOFF PASS with 32 checks and nothing pending, record 19 of 19; project scripts pass with the spare list and the spare selftest fails on five bad lists; make psrx_1g_spares_handoff (17 files, the spare list among them) and both hand-off checks pass"
psrx_release_15596e3,15596e3,ECO 4 routed and spliced,0.033,0.000,0.006,0,0,13399,"release run of release 1.6 from a fresh clone: the six databases built, releases 1.1 to 1.5 with their released DEFs (SHA-256 checked) and ECO 4's equal to the recording run's; ECO 4 SIGNOFF PASS with 32 checks and nothing pending, record 19 of 19, faults 2 of 2; 15 cells of 5 clusters used, 46 nets rerouted, eight masks changed (V1 to V4, M2 to M5); project scripts pass and the spare and mapping selftests fail on their bad inputs; make psrx_1g_metal_handoff (18 files) and both hand-off checks pass"
psrx_release_662c059,662c059,release 1.7 both parts routed and filled,0.058/0.035,0.000,0.006/0.005,0,0,13431/13600,"release run of release 1.7 from a clone brought to 662c059 before the repair was built: psrx_17 SIGNOFF PASS with 31 checks and nothing pending, record 19 of 19, faults 3 of 3; psrx_1g_17 SIGNOFF FAIL with 31 passed and rtl failed (1,166 registers unpaired by name), the rtl check alone on the same database then 7 of 7; project scripts pass on both databases; hand-offs checked on the development build of the same DEFs"
psrx_release_ef5bf8b,ef5bf8b,release 1.7 both parts routed and filled,0.058/0.035,0.000,0.006/0.005,0,0,13431/13600,"second release run of release 1.7 from a fresh clone of ef5bf8b with nothing else on the machine: psrx_17 SIGNOFF PASS with 31 checks, psrx_1g_17 SIGNOFF PASS with 32 checks, nothing pending, record 19 of 19 on both, faults 3 of 3 and 4 of 4; final DEFs equal the first run's; project scripts pass on both databases; hand-offs made and checked in the release clone"
psrx_release_dd215d2,dd215d2,release 1.8 both parts routed and filled,0.070/0.071,0.000,0.003/0.006,0,0,13439/13777,"release run of release 1.8 (second repair of the RTL) from a fresh clone of dd215d2: psrx_18 SIGNOFF PASS with 31 checks, psrx_1g_18 SIGNOFF PASS with 32 checks, nothing pending, record 19 of 19 on both, faults 5 of 5 and 6 of 6; final DEFs equal the recording build's; project scripts pass on both databases; hand-offs made and checked in the release clone"
