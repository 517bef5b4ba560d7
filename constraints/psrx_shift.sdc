# Scan shift mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# MODE
# Every clock multiplexer selects scan_clk and every scan flop takes its scan
# input, so scan_clk is the only clock.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORTS
# Every port is timed against scan_clk in shift, the functional clocks aside.
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 3000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs
