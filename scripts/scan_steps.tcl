# SCAN STEPS
# One line for each scan step of a routed database, in one mode and corner:
# the launching and capturing flop, their clock trees and leaves, the cells
# between the launching output and the SI pin, and the hold slack at SI with
# those cells and, estimated, without them. A measurement for the plan of the
# chain order, not a check.
#
# Environment: DATABASE, SPEF, CORNER, MODE, SDC_FUNC, SDC_SHIFT, PLATFORM_DIR,
# MACRO_NAMES, THREADS, REPORT.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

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
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# An unrouted database (SPEF empty) is timed on placement estimates, with
# the clock wires on M5 as the flow estimates them.
if {$::env(SPEF) eq ""} {
  source [file dirname [info script]]/../flow/settings.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
} else {
  if {![file exists $::env(SPEF)]} {
    error "no parasitics file $::env(SPEF)"
  }
  read_spef $::env(SPEF)
}

# A flop's tree is the cell at the root of its clock net, reached back
# through buffers, inverters and clock gates; its leaf is its clock net.
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set root_of($net) $root
  return $root
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every path into a scan input, the least slack for each.
set paths [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] \
  -group_path_count 100000000 -endpoint_path_count 1]
set channel [open $::env(REPORT) w]
puts $channel "# scan steps, mode $mode, corner $corner, database $::env(DATABASE)"
puts $channel [join {to from from_tree to_tree from_leaf to_leaf same_leaf cells cell_names
  slack_ps path_ps launch_clock_ps capture_clock_ps slack_without_ps from_x from_y to_x to_y} "\t"]
set count 0
foreach path_end $paths {
  set end_pin [get_property $path_end endpoint]
  set to_cell [get_cells -of_objects $end_pin]
  set to_inst [sta::sta_to_db_inst $to_cell]
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  if {[get_ports -quiet [get_full_name $start_pin]] ne ""} continue
  set from_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
  # The launching output is the second point: the first is the clock pin.
  # Path points give times in the constraints' unit, path ends in seconds.
  set launch_clock [sta::time_ui_sta [get_property $first arrival]]
  set output_arrival [sta::time_ui_sta [get_property [lindex $points 1] arrival]]
  set end_arrival [sta::time_ui_sta [get_property [lindex $points end] arrival]]
  set slack [$path_end slack]
  set capture_clock [$path_end target_clk_delay]

  # Cells between the launching output and SI, walked back from SI.
  set names {}
  set net [[$to_inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$inst eq $from_inst} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    lappend names [$inst getName]
    set net [$input getNet]
  }
  set from_leaf [[$from_inst findITerm CLK] getNet]
  set to_leaf [[$to_inst findITerm CLK] getNet]
  lassign [$from_inst getLocation] from_x from_y
  lassign [$to_inst getLocation] to_x to_y
  set path_delay [expr {$end_arrival - $output_arrival}]
  puts $channel [join [list [$to_inst getName] [$from_inst getName] \
    [clock_root $from_leaf] [clock_root $to_leaf] [$from_leaf getName] [$to_leaf getName] \
    [expr {$from_leaf eq $to_leaf}] [llength $names] [expr {$names eq "" ? "-" : [join $names ,]}] \
    [format %.2f [expr {$slack * 1e12}]] [format %.2f [expr {$path_delay * 1e12}]] \
    [format %.2f [expr {$launch_clock * 1e12}]] [format %.2f [expr {$capture_clock * 1e12}]] \
    [format %.2f [expr {($slack - $path_delay) * 1e12}]] \
    $from_x $from_y $to_x $to_y] "\t"]
  incr count
}
puts $channel "# end of steps: $count"
close $channel
puts "SCAN STEPS $count written to $::env(REPORT)"
