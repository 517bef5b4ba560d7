set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

set channel [open $report w]
puts $channel "corner $corner"

proc fail {message} {
  puts $::channel "FAIL $message"
  puts $::channel "CFG_CLK_OUT FAIL"
  close $::channel
  puts "cfg_clk_out: $message"
  exit 1
}

# Early and late arrival of a clock's rising edge at a pin, or an empty list
# when the timer gives none for that edge.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# INPUTS
# Every figure needs extracted parasitics, so a missing SPEF fails like a
# missing database.
set database $::env(DATABASE)
set constraints $::env(SDC_FUNC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach {what file} [list database $database constraints $constraints parasitics $spef] {
  if {$file eq ""} {
    fail "no $what file given"
  }
  if {![file isfile $file]} {
    fail "$what file $file is missing"
  }
  puts $channel "$what $file"
}

# LIBRARIES OF THE CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$files eq ""} {
      fail "no $group $vt library for corner $corner"
    }
    read_liberty [lindex $files end]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef

# REFERENCE EDGE
foreach name {core_clk cfg_clk cfg_clk_out} {
  if {[get_clocks -quiet $name] eq ""} {
    fail "no clock $name in the constraints"
  }
}
foreach name {core_clk cfg_clk_out} {
  if {[get_ports -quiet $name] eq ""} {
    fail "no port $name in the database"
  }
}
set reference [rise_arrival [sta::get_port_pin [get_ports core_clk]] core_clk]
if {$reference eq ""} {
  fail "no arrival of core_clk at the core_clk port"
}
lassign $reference reference_early reference_late
puts $channel [format "reference core_clk port rise, %.1f ps early, %.1f ps late" $reference_early $reference_late]

# DIVIDED CLOCK AT ITS SOURCE
# The timer takes a generated clock that its master does not reach as ideal,
# with its edge at time zero, and still gives arrivals. Each clock must
# therefore arrive later than the one it is generated from.
set cfg_clk [get_clocks cfg_clk]
set source [lindex [get_property $cfg_clk sources] 0]
set divided [rise_arrival $source cfg_clk]
if {$divided eq ""} {
  fail "no arrival of cfg_clk at its source [get_full_name $source]"
}
if {[lindex $divided 0] <= $reference_early || [lindex $divided 1] <= $reference_late} {
  fail "cfg_clk at its source [get_full_name $source] is no later than core_clk at its port, so it is not timed through the divider"
}
puts $channel [format "cfg_clk at its source %s, %.1f ps early, %.1f ps late" [get_full_name $source] \
  [expr {[lindex $divided 0] - $reference_early}] [expr {[lindex $divided 1] - $reference_late}]]

# FORWARDED CLOCK AT THE PORT
set port [rise_arrival [sta::get_port_pin [get_ports cfg_clk_out]] cfg_clk_out]
if {$port eq ""} {
  fail "no arrival of cfg_clk_out at the cfg_clk_out port"
}
if {[lindex $port 0] <= [lindex $divided 0] || [lindex $port 1] <= [lindex $divided 1]} {
  fail "cfg_clk_out at its port is no later than cfg_clk at [get_full_name $source], so it is not timed through the tree"
}
set port_early [expr {[lindex $port 0] - $reference_early}]
set port_late [expr {[lindex $port 1] - $reference_late}]

# CFG_CLK REGISTERS
# Rising-edge flops, as the port budgets count them. A register's arrival is
# the mean of its early and late arrival, so the derates cancel. Macros and
# registers that drive a clock are no sinks of the tree.
set sequential [llength [all_registers -clock $cfg_clk -cells]]
set latches [llength [all_registers -clock $cfg_clk -level_sensitive -cells]]
set macros 0
set sum 0.0
set count 0
set low ""
set high ""
foreach pin [all_registers -rise_clock $cfg_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  set arrival [rise_arrival $pin cfg_clk]
  if {$arrival eq ""} {
    fail "no arrival of cfg_clk at [get_full_name $pin]"
  }
  set time [expr {([lindex $arrival 0] - $reference_early + [lindex $arrival 1] - $reference_late) / 2.0}]
  set sum [expr {$sum + $time}]
  incr count
  if {$low eq "" || $time < [lindex $low 0]} {
    set low [list $time [get_full_name $pin]]
  }
  if {$high eq "" || $time > [lindex $high 0]} {
    set high [list $time [get_full_name $pin]]
  }
}
if {$count == 0} {
  fail "cfg_clk reaches no register"
}
set mean [expr {$sum / $count}]
puts $channel "cfg_clk registers $count of $sequential sequential cells, with $latches latches and $macros macros left out"
puts $channel "  earliest [lindex $low 1]"
puts $channel "  latest [lindex $high 1]"

# FIGURES
# Times in ps from the rising edge at the core_clk port.
puts $channel [format "%-7s %10s %10s %10s %10s %10s %10s %10s" corner port_early port_late mean min max lag_early lag_late]
puts $channel [format "%-7s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner $port_early $port_late \
  $mean [lindex $low 0] [lindex $high 0] [expr {$port_early - $mean}] [expr {$port_late - $mean}]]
puts $channel "CFG_CLK_OUT PASS"
close $channel
