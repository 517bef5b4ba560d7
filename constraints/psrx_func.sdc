# Functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# MODE
# Scan is off in functional operation: the clock multiplexers pass the
# functional clocks and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CORE_CLK
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# CFG_CLK
# Defined on the buffer after the divider register, since the tree builder
# cannot take a generated clock on the register's own output.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clock_reset.u_divider_buffer.u_buffer/Y]
set_clock_uncertainty -setup 67 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# The forwarded clock that the AXI4-Lite master uses.
create_generated_clock -name cfg_clk_out -source [get_pins u_clock_reset.u_divider_buffer.u_buffer/Y] -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 67 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk_out]

# FE_CLK
create_clock -name fe_clk -period 8138 [get_ports fe_clk]
set_clock_uncertainty -setup 245 [get_clocks fe_clk]
set_clock_uncertainty -hold 10 [get_clocks fe_clk]

# FAB_CLK
create_clock -name fab_clk -period 1876 [get_ports fab_clk]
set_clock_uncertainty -setup 57 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# FRONT-END PORT
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 3300 [get_ports {fe_re_valid fe_re_data[*] fe_re_symbol fe_re_subframe}]
set_input_delay {*}$fe_outside -min 0 [get_ports {fe_re_valid fe_re_data[*] fe_re_symbol fe_re_subframe}]

# FABRIC PORTS
set fab_inputs [get_ports {fab_so_tready fab_si_tvalid fab_si_tdata[*] fab_si_tkeep[*] fab_si_tlast fab_si_tuser[*] fab_db_tready}]
set fab_outputs [get_ports {fab_so_tvalid fab_so_tdata[*] fab_so_tkeep[*] fab_so_tlast fab_so_tuser[*] fab_si_tready fab_db_tvalid fab_db_tdata[*] fab_db_tkeep[*] fab_db_tlast fab_db_tuser[*]}]
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 845 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 845 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# AXI4-LITE PORT
# The master sits across the die on cfg_clk_out, a leaf of the cfg_clk tree
# at the mean arrival of the cfg_clk registers.
set cfg_inputs [get_ports {cfg_axi_awvalid cfg_axi_awaddr[*] cfg_axi_wvalid cfg_axi_wdata[*] cfg_axi_wstrb[*] cfg_axi_bready cfg_axi_arvalid cfg_axi_araddr[*] cfg_axi_rready}]
set cfg_outputs [get_ports {cfg_axi_awready cfg_axi_wready cfg_axi_bvalid cfg_axi_bresp[*] cfg_axi_arready cfg_axi_rvalid cfg_axi_rdata[*] cfg_axi_rresp[*] cfg_irq}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 1110 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1110 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# RESETS
# Asserted and released at any time outside, and taken in by two-flop
# synchronizers, so only a bound on the wire to the first stage applies.
set reset_ports [get_ports {core_rst_n cfg_rst_n fe_rst_n fab_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# SCAN PORTS
# The chains carry no functional data, but the ports keep a small budget
# against core_clk so that every endpoint stays timed; a chain head or tail
# in another domain falls under the crossing bounds below.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# FRONT END TO CORE
# Gray pointers and reset handshakes through two-flop synchronizers, and FIFO
# words read only after their pointer has been synchronized: bounded to one
# core_clk period so that a pointer's bits arrive within one capture edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# FRONT END TO CFG
# The dropped-RE count crosses as a Gray count through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks cfg_clk]

# FABRIC AND CORE
# The three fabric FIFOs, as for the front end, bounded to one core_clk
# period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
