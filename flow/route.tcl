source [file dirname [info script]]/corners.tcl
# A part whose flow orders the chains after the trees starts from that stage.
load_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "7_cts"}]
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
global_route -guide_file $build/8_route.guide -congestion_report_file $build/8_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTES
# Cells that repair adds or moves are routed again at the end of the
# incremental session. Slew and load keep a fifth of their limits in hand,
# since detailed routing took 11 pins over the slew limit without it.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin_route
# A part that repairs the scan steps' hold on extracted wires only
# (shift_hold_on_estimates 0) takes the scan inputs out of this session's
# hold checks: the functional mode times them too, since the flop's SI
# checks do not depend on scan_en. The exception lives in this session only.
set shift_hold_here [expr {![info exists shift_hold_on_estimates] || $shift_hold_on_estimates}]
if {!$shift_hold_here} {
  set_false_path -hold -to [get_pins */SI]
}
repair_timing -hold -hold_margin $hold_margin_route
use_mode shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
# A part that repairs shift hold on extracted wires only
# (shift_hold_on_estimates 0) leaves it to the routed database's repair.
if {$shift_hold_here} {
  repair_timing -hold -hold_margin $hold_margin_route
}
use_mode func
list_hold_buffers $build/hold_buffers.txt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check counts
# nothing; it stays in so that a platform with rules is repaired here.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

write_db $build/8_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $build/8_route_drc.rpt -verbose 1 -spread_off_track

# A second pass starts from the routed wires and clears the few markers that
# the first may leave.
if {[file size $build/8_route_drc.rpt] > 0} {
  detailed_route -output_drc $build/8_route_drc.rpt -verbose 1 -spread_off_track
}
check_antennas -report_file $build/8_route_antenna.rpt

save_stage 8_route
