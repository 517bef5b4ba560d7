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
