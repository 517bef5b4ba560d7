set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# HAND-OFF NETLIST, CONSTRAINTS AND PARASITICS
# The constraints are read as they are handed over, with nothing sourced
# before them, and ahead of the parasitics, whose loads they would override.
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# WORST SLACK
# Taken as the flow's final report takes it: the worst path of every group.
proc worst_slack {delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 1 -format end
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay path in the report"
  }
  return $worst
}

set channel [open $report w]
puts $channel "corner $corner"
puts $channel "mode $::env(MODE)"
puts $channel "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
puts $channel "setup_ps [worst_slack max]"
puts $channel "hold_ps [worst_slack min]"
puts $channel "end_of_figures"
close $channel
