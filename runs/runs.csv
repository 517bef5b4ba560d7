run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flowtrial,temporary top,stitched placement,-0.720,-24.57,-0.012,0.098,not routed,3796,22405 cells; flow proven end to end; trial logic misses core_clk by design
psrx_first_place,aa5d4ac,stitched placement,-0.016,-0.028,-0.010,0.099,not routed,22579,127477 cells; func check_setup fails on 16 scan_in and 16 scan_out ports; shift clean
