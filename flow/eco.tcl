source [file dirname [info script]]/corners.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Worst setup and hold slack of both modes on freshly extracted wires. The
# session is left in functional mode.
proc routed_slack {} {
  set worst {}
  foreach mode {shift func} {
    use_mode $mode
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_en]
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO %s setup %.2f ps hold %.2f ps" $mode $setup $hold]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc eco_round {round} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # REPAIR
  # Repair sees the extracted wires. Margins are a little wider than on the
  # global routes, since the ECO's own wires come on top.
  global_route -start_incremental
  repair_timing -setup -setup_margin $::setup_margin_routed -skip_pin_swap
  repair_timing -hold -hold_margin $::hold_margin_routed
  use_mode shift
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin_routed
  use_mode func
  list_hold_buffers $::build/hold_buffers.txt
  detailed_placement

  # WIRES OF CHANGED CELLS
  # Nets of every added, moved or resized cell lose their wires, so that the
  # router connects them again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [lindex $placed($name) 0] eq [$inst getLocation]
        && [lindex $placed($name) 1] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: [llength [$block getInsts]] cells, [array size placed] before, [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::build/8_eco_drc.rpt -verbose 1 -spread_off_track
  if {[file size $::build/8_eco_drc.rpt] > 0} {
    detailed_route -output_drc $::build/8_eco_drc.rpt -verbose 1 -spread_off_track
  }
}

# ROUNDS
# Cells that detailed placement moves and the new wires can take a few ps
# from a repaired path, so a second round follows where the first leaves a
# miss in either mode.
set slack [routed_slack]
for {set round 1} {$round <= 2 && $slack < 0.5} {incr round} {
  eco_round $round
  set slack [routed_slack]
}
puts [format "ECO worst slack %.2f ps after [expr {$round - 1}] rounds" $slack]

save_stage 8_eco
