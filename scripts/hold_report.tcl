set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNER
# Where the kit ships two dates of one library, the later one is read. The
# macros have one typical view, which serves every corner.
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

# CLOCKS
# The tree builder names its cells clkbuf_*; without them the clocks stay
# ideal, and the report says so.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated ($tree_cells tree cells)"
} else {
  set clocks "ideal (no clock tree in the database)"
}

# PARASITICS
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate (no SPEF)"
}

# HOLD BUFFER AREA
# Hold buffers are those that the flow lists, one name a line, or else the
# cells that the hold repair names hold<N>. Fill and decap are no standard
# cells here; taps are, as the floorplan counts them.
set hold_names {}
set listed [expr {[info exists ::env(HOLD_BUFFER_LIST)] && [file exists $::env(HOLD_BUFFER_LIST)]}]
if {$listed} {
  set channel [open $::env(HOLD_BUFFER_LIST)]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set hold_names $name 1
    }
  }
  close $channel
  set hold_source "list $::env(HOLD_BUFFER_LIST)"
} else {
  set hold_source "names hold<N>"
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set units [expr {double([$block getDefUnits])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {$listed ? [dict exists $hold_names $name] : [regexp {^hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$listed && $hold_count != [dict size $hold_names]} {
  error "[expr {[dict size $hold_names] - $hold_count}] listed hold buffers are not in the database"
}

# HOLD SLACK
set worst_hold [sta::worst_slack_cmd min]
set total_hold [sta::total_negative_slack_cmd min]
set failing [sta::endpoint_violation_count min]

set channel [open $report w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "database $::env(DATABASE)"
puts $channel "clocks $clocks"
puts $channel "parasitics $parasitics"
puts $channel [format "worst_hold_ns %.4f" [expr {$worst_hold * 1e9}]]
puts $channel [format "tns_hold_ns %.4f" [expr {$total_hold * 1e9}]]
puts $channel "hold_failing_endpoints $failing"
puts $channel "hold_buffers $hold_count ($hold_source)"
puts $channel [format "hold_buffer_area_um2 %.3f" $hold_area]
puts $channel [format "std_cell_area_um2 %.3f" $cell_area]
puts $channel "end_of_figures"
close $channel

report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 4 >> $report
