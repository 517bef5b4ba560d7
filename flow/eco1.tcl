source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILL OUT
# The fill goes back after routing, on every site that the new cells leave.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO: $fillers fillers taken out"

# HALOS
# The pin-side blockages of the floorplan went before the release's fill.
# They come back for the ECO's placement, so that no new cell takes the room
# kept for the macros' pin wires, and go again before its fill.
set dbu [$block getDefUnits]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set cap_width [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]
set inner [expr {round(($macro_halo_back + $cap_width + $site_width) * $dbu)}]
set outer [expr {round($macro_halo_pin * $dbu)}]
set end [expr {round($macro_halo_end * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $outer}] [expr {[$box yMin] - $end}] \
      [expr {[$box xMin] - $inner}] [expr {[$box yMax] + $end}]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMax] + $inner}] [expr {[$box yMin] - $end}] \
      [expr {[$box xMax] + $outer}] [expr {[$box yMax] + $end}]
  }
}

# START CELLS
# Start cells stay locked through the edits and repairs, so that neither the
# repairs nor the detailed placer moves one; a stage is saved unlocked.
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst isDoNotTouch]]
}

proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start([$inst getName])] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc save_unlocked {name} {
  lock_start_cells PLACED
  save_stage $name
  lock_start_cells LOCKED
}

lock_start_cells LOCKED

global_route -start_incremental

# EDIT COMMANDS
# The edit list names registers and ports; every net is found from them.
set touched {}
set added {}
set leaves {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The database keeps brackets in instance names escaped, as a netlist
# writes them, so that a bracket is never read as a bus index.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# An input port's own buffer stays its only load.
proc eco_input_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_register_net {name pin} {
  [[find_inst $name] findITerm $pin] getNet
}

proc eco_add_cell {name master args} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

# A new register takes its twin's clock leaf and scan enable, and goes into
# the chain behind its predecessor: the predecessor's scan load moves to the
# new register's output.
proc eco_add_register {name master twin predecessor {load ""} {load_pin ""}} {
  set twin_inst [find_inst $twin]
  set leaf [[$twin_inst findITerm CLK] getNet]
  lappend ::leaves $leaf
  set output [eco_net [escaped "${name}_QN"]]
  set previous [eco_register_net $predecessor QN]
  set inst [eco_add_cell [escaped $name] $master \
    CLK [[$twin_inst findITerm CLK] getNet] \
    SE [[$twin_inst findITerm SE] getNet] \
    SI $previous QN $output]
  lappend ::leaf_sinks([$leaf getName]) $inst
  if {$load ne ""} {
    set scan_load [[find_inst $load] findITerm $load_pin]
  } else {
    set scan_load $::scan_load($predecessor)
  }
  if {[$scan_load getNet] ne $previous} {
    error "ECO: the scan load of $predecessor is not on its output"
  }
  $scan_load disconnect
  $scan_load connect $output
  set ::scan_load($name) $scan_load
  touch $previous
}

proc eco_drive_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc eco_drive_output {port net} {
  set port_net [[$::block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] findITerm A]
    }
  }
  touch [$buffer getNet]
  $buffer disconnect
  $buffer connect $net
}

proc eco_remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::emptied $net
      touch $net
    }
  }
  odb::dbInst_destroy $inst
}

set emptied {}
source $::env(ECO_EDITS)

# Nets left with neither pins nor ports go with their wires.
set nets_removed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
# CLOCK LEAVES
# A leaf that takes new registers on top of its own would miss the clock
# slew limit, so each such leaf gets a sibling buffer of its own master on
# the same parent net, placed on it, which drives the new registers.
set siblings {}
foreach name [array names leaf_sinks] {
  set leaf [$block findNet $name]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set sibling_name eco1_clkbuf_[llength $siblings]
  set output [odb::dbNet_create $block ${sibling_name}_net]
  $output setSigType CLOCK
  set sibling [eco_add_cell $sibling_name [[$leaf_buffer getMaster] getName] A $parent Y $output]
  $sibling setLocation {*}[$leaf_buffer getLocation]
  $sibling setPlacementStatus PLACED
  foreach register $leaf_sinks($name) {
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect $output
  }
  touch $leaf
  lappend siblings $sibling
}

global_connect
puts "ECO: [llength $added] cells added, [llength $siblings] clock leaves split, $nets_removed nets removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells it connects to, a few
# passes for cells that only reach other new cells, and the detailed placer
# then takes the nearest free sites. Start cells are locked meanwhile.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      foreach box [$bterm getBPins] {
        set shape [lindex [$box getBoxes] 0]
        incr sum_x [$shape xMin]
        incr sum_y [$shape yMin]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_new_cells {cells} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      if {[string match eco1_clkbuf_* [$inst getName]]} continue
      set centre [neighbour_centre $inst]
      if {$centre ne ""} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      error "ECO: [$inst getName] reaches no placed cell"
    }
  }
}

proc place_added {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![info exists ::start([$inst getName])]} {
      lappend cells $inst
    }
  }
  detailed_placement
  check_placement
  return $cells
}

place_new_cells $added
place_added
save_unlocked eco1_1_edit

# REPAIR
# Start cells keep their sizes and untouched nets their wires: only new cells
# are sized, and buffers go on the touched nets alone. Margins are those of
# the release's own ECO.
set kept {}
foreach name [array names start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# Registers on a clock leaf that took new sinks see a later clock, so the
# nets into their data and scan pins are open to hold repair too.
set released $touched
foreach net [lsort -unique $leaves] {
  foreach iterm [$net getITerms] {
    foreach pin {D SI} {
      set data [[$iterm getInst] findITerm $pin]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        dict set released [[$data getNet] getName] 1
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $released [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 8
use_mode shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 8
use_mode func
foreach inst $kept {
  $inst setDoNotTouch [lindex $start([$inst getName]) 2]
}
foreach net $held {
  $net setDoNotTouch 0
}
set placed_cells [place_added]
list_hold_buffers $build/hold_buffers.txt
save_unlocked eco1_2_repair

# WIRES OF TOUCHED NETS
# Nets of new cells and nets whose pins changed lose their wires, so that
# the incremental router connects them again.
foreach inst $placed_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: [llength $placed_cells] cells added in all, $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $build/eco1_3_route_drc.rpt -verbose 1 -spread_off_track
if {[file size $build/eco1_3_route_drc.rpt] > 0} {
  detailed_route -output_drc $build/eco1_3_route_drc.rpt -verbose 1 -spread_off_track
}

lock_start_cells PLACED
save_stage eco1_3_route
