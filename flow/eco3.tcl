# ECO 3: SPARE CELLS IN THE BASE LAYERS
# On release 1.4's final database: the fillers go, the spare clusters that
# flow/eco3_spares.py placed on free sites are created with their tie nets,
# each constant output's buffer gets a tie of its own, and the new and
# changed nets are routed incrementally. No start cell moves: every start
# cell is locked while the router runs, and the stage stops if one has moved.
source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILL OUT
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO 3: $fillers fillers taken out"

# START CELLS
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

set touched [dict create]
set spares {}

proc new_inst {name master x y orient} {
  set m [$::db findMaster $master]
  if {$m eq "NULL"} {
    error "ECO 3: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO 3: $name exists already"
  }
  set inst [odb::dbInst_create $::block $m $name]
  # The generator gives the DEF's names of the row orientations.
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_of {path} {
  set slash [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO 3: no instance for $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO 3: no pin $path"
  }
  return $iterm
}

# A spare cell: placed where the generator found its free site; dont_touch
# once its tie nets are connected.
proc spare_cell {name master x y orient} {
  lappend ::spares [new_inst $name $master $x $y $orient]
}

# A cluster's tie net: the tie's output and the inputs that it holds.
proc spare_tie {net_name driver loads} {
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType SIGNAL
  [pin_of $driver] connect $net
  foreach load $loads {
    [pin_of $load] connect $net
  }
  dict set ::touched $net_name 1
}

# A constant output's buffer: its input leaves the shared tie net for a tie
# of its own beside it.
proc port_tie {name master x y orient buffer} {
  set tie [new_inst $name $master $x $y $orient]
  set input [[$::block findInst $buffer] findITerm A]
  set old [$input getNet]
  $input disconnect
  dict set ::touched [$old getName] 1
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType SIGNAL
  [$tie findITerm L] connect $net
  $input connect $net
  dict set ::touched [$net getName] 1
  puts "ECO 3: $buffer now on [$net getName], left [$old getName]"
}

source $::env(ECO_EDITS)
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_connect
check_placement -verbose
puts "ECO 3: [llength $spares] spare cells"

# WIRES
# Nets whose pins changed lose their wires; the new nets have none yet.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO 3: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $build/eco3_route_drc.rpt -verbose 1 -spread_off_track
if {[file size $build/eco3_route_drc.rpt] > 0} {
  detailed_route -output_drc $build/eco3_route_drc.rpt -verbose 1 -spread_off_track
}

# NO START CELL MOVED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} continue
  lassign $start($name) location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "ERROR ECO 3: start cell $name moved"
    incr moved
  }
  $inst setPlacementStatus $status
}
puts "ECO 3: $moved start cells moved"
save_stage eco3_route
