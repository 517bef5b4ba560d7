# SETUP PATHS
# Every setup endpoint of a database whose worst path has less slack than
# SLACK_LIMIT_PS, one line each: slack, start and end pins, their cells'
# masters, the launch and capture clocks. scripts/setup_classes.py groups
# the lines by unit and class. A measurement, not a check: it reads the
# constraints that SDC_FUNC or SDC_SHIFT names and changes none of them.
#
# Environment: DATABASE, SPEF (or empty for placement estimates), CORNER,
# MODE, SDC_FUNC, SDC_SHIFT, PLATFORM_DIR, MACRO_NAMES, THREADS, REPORT,
# SLACK_LIMIT_PS (in the constraints' unit, ps).
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set limit $::env(SLACK_LIMIT_PS)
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

# A database with a clock tree is timed with propagated clocks and, when
# given, extracted parasitics; a placed one with ideal clocks and the
# placement estimate, as the flow's placed timing report does.
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
set spef $::env(SPEF)

# PARASITICS
# Sign-off extracts the final layout again with an extractor of its own. The
# flow's 9_final.spef holds 8% more wire capacitance, and timed on it the
# grade's worst setup endpoint lay 8 ps under sign-off's, so figures that
# stand beside sign-off's come from its parasitics file
# (OUT/parasitics/CORNER.spef). Such a file is read only if that run's report
# lists the DEF of this database with its present hash.
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "no parasitics file $spef"
  }
  set channel [open $spef]
  set head [read $channel 2000]
  close $channel
  if {![regexp {^\*SPEF } $head] || ![regexp -line {^\*DESIGN "?([^"\s]+)"?} $head -> design]} {
    error "$spef has no SPEF header"
  }
  if {$design ne [[ord::get_db_block] getName]} {
    error "$spef describes $design, the database holds [[ord::get_db_block] getName]"
  }
  set program unknown
  regexp -line {^\*PROGRAM "?([^"]*)"?} $head -> program
  set run [file dirname [file dirname [file normalize $spef]]]
  if {[file isfile $run/report.json]} {
    set def [file rootname $::env(DATABASE)].def
    set hash [lindex [exec sha256sum $def] 0]
    set channel [open $run/report.json]
    set report [read $channel]
    close $channel
    if {[string first "\"$def\": \"$hash\"" $report] < 0} {
      error "$run did not sign off $def as it is now; its parasitics belong to another layout"
    }
    set parasitics "sign-off extraction $spef"
  } else {
    set parasitics "flow extraction $spef ($program), not sign-off's"
  }
  read_spef $spef
}

# CONSTRAINTS
# The parasitics come first, since the port budgets take their reference
# registers from the extracted tree, and again after the constraints for the
# loads that they set. The derates are those of the constraints.
read_sdc $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$tree} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
if {$spef ne ""} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$partial > 0} {
    error "$spef leaves $partial drivers partly without parasitics; it is not this layout's"
  }
} else {
  source [file dirname [info script]]/../flow/settings.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc cell_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return [list port -]
  }
  return [list [get_full_name $cell] [get_property $cell ref_name]]
}

set channel [open $::env(REPORT) w]
puts $channel "# mode $mode, corner $corner, clocks [expr {$tree ? "propagated" : "ideal"}], parasitics $parasitics, slack below $limit ps"
puts $channel "# worst_setup_ns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $channel "slack_ps\tstart_pin\tstart_cell\tstart_master\tend_pin\tend_cell\tend_master\tlaunch\tcapture\tpoints"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $limit] {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  lassign [cell_of $start] start_cell start_master
  lassign [cell_of $end] end_cell end_master
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      set name [get_full_name $cell]
      if {[lindex $cells end] ne $name} {
        lappend cells $name
      }
    }
  }
  puts $channel [join [list [format %.1f $slack] [get_full_name $start] $start_cell $start_master \
    [get_full_name $end] $end_cell $end_master $launch $capture [llength $cells]] \t]
  incr count
}
close $channel
puts "SETUP PATHS $mode $corner: $count endpoints below $limit ps"
