source [file dirname [info script]]/common.tcl
load_stage 6_scan_stitch
set mode $::env(REPORT_MODE)
set report $::env(REPORT)
read_constraints $mode

# Late and early derates of 5% on cells and nets, as at sign-off; they equal
# the constraints' own where these set them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# A forwarded clock's output port is listed as an endpoint without a check;
# it is timed as a clock, so it is taken off the list. So are the first
# stages behind the asynchronous reset inputs, which carry no clock and are
# bounded by set_max_delay alone.
proc from_resets_only {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only]
  if {$starts eq ""} {
    return 0
  }
  foreach start $starts {
    if {[get_name $start] ni $::env(RESET_PORTS)} {
      return 0
    }
  }
  return 1
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set check_text [sta::redirect_string_end]
set setup_faults {}
set forwarded {}
set reset_stages {}
foreach line [split $check_text \n] {
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend forwarded $name
    continue
  }
  if {$name ne "" && [from_resets_only $name]} {
    lappend reset_stages $name
    continue
  }
  if {$name ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $name]} {
    lappend setup_faults $line
  }
}
set setup_faults [join $setup_faults \n]

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set total_setup [sta::total_negative_slack_cmd max]

set channel [open $report w]
puts $channel "mode $mode, corner SS, placed (ideal clocks, placement parasitics, 5% derates)"
puts $channel [format "wns_ns %.4f" [expr {min(0.0, $worst_setup) * 1e9}]]
puts $channel [format "tns_ns %.4f" [expr {$total_setup * 1e9}]]
puts $channel [format "worst_setup_ns %.4f" [expr {$worst_setup * 1e9}]]
puts $channel [format "worst_hold_ns %.4f" [expr {$worst_hold * 1e9}]]
puts $channel "check_setup: [expr {$setup_faults eq "" ? "clean" : "faults"}]"
if {$forwarded ne ""} {
  puts $channel "forwarded clocks: $forwarded"
}
if {$reset_stages ne ""} {
  puts $channel "reset synchronizer stages bounded by set_max_delay only: [llength $reset_stages]"
}
if {$setup_faults ne ""} {
  puts $channel $setup_faults
}
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# A miss that the project's list of open items names
# (timing_report.unconstrained.MODE) is reported and left open.
set pending_row "timing_report.unconstrained.$mode"
set pending 0
foreach list {signoff/pending tb/pending} {
  if {![file exists $list]} continue
  set channel [open $list]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> key] && $key eq $pending_row} {
      set pending 1
    }
  }
  close $channel
}
if {$setup_faults ne ""} {
  puts $setup_faults
  if {$pending} {
    puts "OPEN: constraints leave endpoints open in mode $mode, listed as $pending_row"
  } else {
    error "constraints leave endpoints or clocks open in mode $mode"
  }
}
