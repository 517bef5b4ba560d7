source [file dirname [info script]]/corners.tcl
load_stage 9_fill
set ::clock_tree_built 1

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
save_stage 9_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build/9_final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef

# CONSTRAINTS
# As in sign-off and the hand-off constraints, each mode's constraints are
# read after the parasitics, since the port budgets take their reference
# registers from the extracted tree; the parasitics are then read again for
# the loads that the constraints set. Shift goes first: its constraints hold
# no exception, while those of the functional mode stay in the session
# after its clocks are deleted.
read_spef $build/9_final.spef
read_constraints shift
read_spef $build/9_final.spef

# TIMING
# Worst slack of each corner, from the worst path of every group.
proc worst_slack {corner delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set report [open $build/9_final_timing.rpt w]
puts $report [format "%-6s %-5s %10s %10s" mode corner setup_ps hold_ps]
foreach mode {shift func} {
  if {$mode eq "func"} {
    read_spef $build/9_final.spef
    use_mode func
    read_spef $build/9_final.spef
  }
  foreach corner {slow fast} {
    puts $report [format "%-6s %-5s %10s %10s" $mode $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  sta::redirect_string_begin
  report_tns -max
  report_tns -min
  puts $report [string trim [sta::redirect_string_end]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $build/9_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded > $build/9_final_hold.rpt
