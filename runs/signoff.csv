name,figure,value
psrx,bench_decode_cycles,99302
psrx,bench_decode_cycles_fast,88745
psrx,cell_area_um2,13327.3
psrx,core_area_um2,66446.1
psrx,die_area_um2,68706.4
psrx,excepted_endpoints,886
psrx,exceptions,16
psrx,hold_slack_ns,0.005266
psrx,max_delays_ns,1
psrx,period_ns,1.111
psrx,power_mw,81.9576
psrx,setup_slack_ns,0.039028
psrx,synth_cells,73115
psrx,timed_endpoints,72093
psrx,wire_length_um,640845
