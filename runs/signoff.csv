name,figure,value
psrx,bench_decode_cycles,99302
psrx,bench_decode_cycles_fast,88745
psrx,cell_area_um2,13321.1
psrx,core_area_um2,66446.1
psrx,die_area_um2,68706.4
psrx,excepted_endpoints,880
psrx,exceptions,16
psrx,hold_slack_ns,0.005349
psrx,max_delays_ns,1
psrx,period_ns,1.111
psrx,power_mw,82.0303
psrx,setup_slack_ns,0.068351
psrx,synth_cells,72919
psrx,timed_endpoints,72083
psrx,wire_length_um,626710
psrx_17,bench_decode_cycles,89540
psrx_17,bench_decode_cycles_fast,88745
psrx_17,bench_si_cycles_per_beat,16.45
psrx_17,bench_si_cycles_per_beat_code_block_0,30.3
psrx_17,cell_area_um2,13430.9
psrx_17,core_area_um2,66446.1
psrx_17,die_area_um2,68706.4
psrx_17,excepted_endpoints,896
psrx_17,exceptions,18
psrx_17,hold_slack_ns,0.005598
psrx_17,max_delays_ns,1.951
psrx_17,period_ns,1.111
psrx_17,power_mw,82.5537
psrx_17,setup_slack_ns,0.057531
psrx_17,synth_cells,74477
psrx_17,timed_endpoints,73637
psrx_17,wire_length_um,637338
psrx_18,bench_decode_cycles,89540
psrx_18,bench_decode_cycles_fast,88745
psrx_18,bench_si_cycles_per_beat,16.45
psrx_18,bench_si_cycles_per_beat_code_block_0,30.3
psrx_18,cell_area_um2,13439.2
psrx_18,core_area_um2,66446.1
psrx_18,die_area_um2,68706.4
psrx_18,excepted_endpoints,900
psrx_18,exceptions,18
psrx_18,hold_slack_ns,0.002521
psrx_18,max_delays_ns,1.951
psrx_18,period_ns,1.111
psrx_18,power_mw,82.4207
psrx_18,setup_slack_ns,0.069598
psrx_18,synth_cells,75362
psrx_18,timed_endpoints,74083
psrx_18,wire_length_um,647065
psrx_1g,bench_decode_cycles,88084
psrx_1g,bench_decode_cycles_fast,87279
psrx_1g,bench_si_cycles_per_beat,16.45
psrx_1g,bench_si_cycles_per_beat_code_block_0,30.3
psrx_1g,cell_area_um2,13213.4
psrx_1g,core_area_um2,66446.1
psrx_1g,die_area_um2,68706.4
psrx_1g,excepted_endpoints,888
psrx_1g,exceptions,16
psrx_1g,hold_slack_ns,0.005878
psrx_1g,max_delays_ns,1.84
psrx_1g,period_ns,1
psrx_1g,power_mw,90.5737
psrx_1g,setup_slack_ns,0.033167
psrx_1g,synth_cells,74116
psrx_1g,timed_endpoints,72671
psrx_1g,wire_length_um,632799
psrx_1g_17,bench_decode_cycles,88084
psrx_1g_17,bench_decode_cycles_fast,87279
psrx_1g_17,bench_si_cycles_per_beat,16.45
psrx_1g_17,bench_si_cycles_per_beat_code_block_0,30.3
psrx_1g_17,cell_area_um2,13599.9
psrx_1g_17,core_area_um2,66446.1
psrx_1g_17,die_area_um2,68706.4
psrx_1g_17,excepted_endpoints,896
psrx_1g_17,exceptions,18
psrx_1g_17,hold_slack_ns,0.005225
psrx_1g_17,max_delays_ns,1.84
psrx_1g_17,period_ns,1
psrx_1g_17,power_mw,91.4603
psrx_1g_17,setup_slack_ns,0.035071
psrx_1g_17,synth_cells,75162
psrx_1g_17,timed_endpoints,73645
psrx_1g_17,wire_length_um,649965
psrx_1g_18,bench_decode_cycles,88084
psrx_1g_18,bench_decode_cycles_fast,87279
psrx_1g_18,bench_si_cycles_per_beat,16.45
psrx_1g_18,bench_si_cycles_per_beat_code_block_0,30.3
psrx_1g_18,cell_area_um2,13776.9
psrx_1g_18,core_area_um2,66446.1
psrx_1g_18,die_area_um2,68706.4
psrx_1g_18,excepted_endpoints,900
psrx_1g_18,exceptions,18
psrx_1g_18,hold_slack_ns,0.005805
psrx_1g_18,max_delays_ns,1.84
psrx_1g_18,period_ns,1
psrx_1g_18,power_mw,91.5173
psrx_1g_18,setup_slack_ns,0.071221
psrx_1g_18,synth_cells,75713
psrx_1g_18,timed_endpoints,74091
psrx_1g_18,wire_length_um,656649
psrx_1g_metal,bench_decode_cycles,88084
psrx_1g_metal,bench_decode_cycles_fast,87279
psrx_1g_metal,bench_si_cycles_per_beat,16.45
psrx_1g_metal,bench_si_cycles_per_beat_code_block_0,30.3
psrx_1g_metal,cell_area_um2,13398.8
psrx_1g_metal,core_area_um2,66446.1
psrx_1g_metal,die_area_um2,68706.4
psrx_1g_metal,excepted_endpoints,888
psrx_1g_metal,exceptions,16
psrx_1g_metal,hold_slack_ns,0.005878
psrx_1g_metal,max_delays_ns,1.84
psrx_1g_metal,period_ns,1
psrx_1g_metal,power_mw,90.5769
psrx_1g_metal,setup_slack_ns,0.033166
psrx_1g_metal,synth_cells,73978
psrx_1g_metal,timed_endpoints,72679
psrx_1g_metal,wire_length_um,634041
psrx_1g_spares,bench_decode_cycles,88084
psrx_1g_spares,bench_decode_cycles_fast,87279
psrx_1g_spares,bench_si_cycles_per_beat,16.45
psrx_1g_spares,bench_si_cycles_per_beat_code_block_0,30.3
psrx_1g_spares,cell_area_um2,13398.8
psrx_1g_spares,core_area_um2,66446.1
psrx_1g_spares,die_area_um2,68706.4
psrx_1g_spares,excepted_endpoints,888
psrx_1g_spares,exceptions,16
psrx_1g_spares,hold_slack_ns,0.005878
psrx_1g_spares,max_delays_ns,1.84
psrx_1g_spares,period_ns,1
psrx_1g_spares,power_mw,90.575
psrx_1g_spares,setup_slack_ns,0.033166
psrx_1g_spares,synth_cells,74116
psrx_1g_spares,timed_endpoints,72671
psrx_1g_spares,wire_length_um,633703
psrx_eco1,bench_decode_cycles,89540
psrx_eco1,bench_decode_cycles_fast,88745
psrx_eco1,bench_si_cycles_per_beat,16.45
psrx_eco1,bench_si_cycles_per_beat_code_block_0,30.3
psrx_eco1,cell_area_um2,13413
psrx_eco1,core_area_um2,66446.1
psrx_eco1,die_area_um2,68706.4
psrx_eco1,excepted_endpoints,888
psrx_eco1,exceptions,16
psrx_eco1,hold_slack_ns,0.005349
psrx_eco1,max_delays_ns,1
psrx_eco1,period_ns,1.111
psrx_eco1,power_mw,82.1486
psrx_eco1,setup_slack_ns,0.067301
psrx_eco1,synth_cells,74754
psrx_eco1,timed_endpoints,72675
psrx_eco1,wire_length_um,656779
psrx_eco2,bench_decode_cycles,89540
psrx_eco2,bench_decode_cycles_fast,88745
psrx_eco2,bench_si_cycles_per_beat,16.45
psrx_eco2,bench_si_cycles_per_beat_code_block_0,30.3
psrx_eco2,cell_area_um2,13133.4
psrx_eco2,core_area_um2,66446.1
psrx_eco2,die_area_um2,68706.4
psrx_eco2,excepted_endpoints,888
psrx_eco2,exceptions,16
psrx_eco2,hold_slack_ns,0.002574
psrx_eco2,max_delays_ns,1
psrx_eco2,period_ns,1.111
psrx_eco2,power_mw,82.0726
psrx_eco2,setup_slack_ns,0.069408
psrx_eco2,synth_cells,74754
psrx_eco2,timed_endpoints,72675
psrx_eco2,wire_length_um,652378
