name,figure,value
psrx,bench_decode_cycles,88745
psrx,cell_area_um2,13327.3
psrx,core_area_um2,66446.1
psrx,die_area_um2,68706.4
psrx,excepted_endpoints,884
psrx,exceptions,16
psrx,hold_slack_ns,0.006399
psrx,max_delays_ns,1
psrx,period_ns,1.111
psrx,power_mw,81.8617
psrx,setup_slack_ns,0.062729
psrx,synth_cells,72811
psrx,timed_endpoints,72083
psrx,wire_length_um,628901
