set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

set domains(func) {core_clk cfg_clk fe_clk fab_clk}
set domains(shift) {scan_clk}
set skew_limit 80.0
set insertion_limit 350.0
set insertion_limits(cfg_clk) 420.0     ;# behind the divide-by-two

# LIBRARIES OF THE CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$files eq ""} {
      error "no $group $vt library for corner $corner"
    }
    read_liberty [lindex $files end]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

set channel [open $report w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "database $::env(DATABASE)"

# TREE
# The tree builder names its cells clkbuf_*. Ideal clocks have no skew or
# insertion to measure, so a database without a tree fails.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  puts $channel "FAIL no clock tree in the database: skew and insertion cannot be measured"
  close $channel
  puts "no clock tree in $::env(DATABASE)"
  exit 1
}
puts $channel "clock tree cells $tree_cells"

set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  puts $channel "parasitics extracted ($spef)"
} else {
  estimate_parasitics -placement
  puts $channel "parasitics placement estimate (no SPEF)"
}

# SINKS
# Rising-edge flops and the SRAMs' clock pins, which hang on the register
# trees. Clock gates and the registers that drive a generated clock are no
# sinks. A pin's latency is the mean of its early and late arrival, so that
# the 5% derates do not count as skew.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only] {
      if {[get_property $start direction] ne "input" || [get_ports -quiet [get_full_name $start]] ne ""} continue
      dict set dividers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}

set faults 0
puts $channel [format "%-10s %6s %10s %10s %10s %8s %8s" clock sinks min_ps max_ps skew_ps skew_max ins_max]
foreach name $domains($mode) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts $channel "FAIL $name: no such clock in mode $mode"
    incr faults
    continue
  }
  set rise [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]
  set low ""
  set high ""
  set sinks 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $dividers [get_full_name $cell]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
      puts $channel "FAIL $name: no arrival at [get_full_name $pin]"
      incr faults
      continue
    }
    set latency [expr {($early + $late) / 2.0 - $rise}]
    if {$low eq "" || $latency < [lindex $low 0]} {
      set low [list $latency [get_full_name $pin]]
    }
    if {$high eq "" || $latency > [lindex $high 0]} {
      set high [list $latency [get_full_name $pin]]
    }
    incr sinks
  }
  if {$sinks == 0} {
    puts $channel "FAIL $name: reaches no register"
    incr faults
    continue
  }
  set insertion_max [expr {[info exists insertion_limits($name)] ? $insertion_limits($name) : $insertion_limit}]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  puts $channel [format "%-10s %6d %10.1f %10.1f %10.1f %8.0f %8.0f" $name $sinks [lindex $low 0] [lindex $high 0] $skew $skew_limit $insertion_max]
  puts $channel "  earliest [lindex $low 1]"
  puts $channel "  latest [lindex $high 1]"
  if {$skew > $skew_limit} {
    puts $channel [format "FAIL %s: skew %.1f ps over %.0f ps" $name $skew $skew_limit]
    incr faults
  }
  if {[lindex $high 0] > $insertion_max} {
    puts $channel [format "FAIL %s: insertion %.1f ps over %.0f ps" $name [lindex $high 0] $insertion_max]
    incr faults
  }
}
puts $channel [expr {$faults ? "CLOCK FAIL" : "CLOCK PASS"}]
close $channel

if {$faults} {
  exit 1
}
