# ECO 4: CONNECTIONS ON RELEASE 1.5
# The edits that flow/eco4_map.py wrote connect spares and nothing else: no
# cell is placed, moved, resized, added or removed. New nets and nets that
# lose a pin lose their wire and are routed again whole; a net that only
# gains pins keeps its wire and gets a branch to them.
source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]

# LAYER VALUES
# The database carries the resistance and capacitance that the flow gave
# each layer; a database read from the spliced DEF starts from the LEF's,
# so they are written out for it.
set channel [open $build/eco4_layer_rc.tcl w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  puts $channel "[list set layer [list [$layer getName]]]"
  puts $channel "\[\[ord::get_db_tech\] findLayer \$layer\] setResistance [$layer getResistance]"
  puts $channel "\[\[ord::get_db_tech\] findLayer \$layer\] setCapacitance [$layer getCapacitance]"
}
close $channel

set changed [dict create]
set gained [dict create]
set cells_before [llength [$block getInsts]]

# Names come from the netlist; the database keeps a bus bit's brackets
# escaped, as the DEF writes them.
proc pin_of {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO 4: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO 4: no pin $inst_name/$pin_name"
  }
  return $iterm
}

# A spare that the change uses is no longer dont_touch.
proc eco4_take {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    error "ECO 4: $inst_name is no dont_touch spare"
  }
  $inst setDoNotTouch 0
}

proc eco4_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO 4: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::changed $name 1
}

proc eco4_connect {inst_name pin_name net_name} {
  set iterm [pin_of $inst_name $pin_name]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO 4: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend ::gained $net_name "$inst_name $pin_name"
}

# A port tie's net, left with the tie alone once its buffer is taken.
proc eco4_drop_net {net_name} {
  set net [$::block findNet $net_name]
  if {[llength [$net getITerms]] != 1} {
    error "ECO 4: $net_name still has loads"
  }
  [lindex [$net getITerms] 0] disconnect
  dict unset ::changed $net_name
  odb::dbNet_destroy $net
}

source $::env(ECO_EDITS)

if {[llength [$block getInsts]] != $cells_before} {
  error "ECO 4: the cell count changed"
}

# WIRES OF CHANGED NETS
set channel [open $build/eco4_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel

# BRANCHES
# One line a net that only gains pins: the net, then each new pin.
set channel [open $build/eco4_branches.txt w]
foreach name [lsort [dict keys $gained]] {
  if {[dict exists $changed $name]} continue
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "ECO 4: $name gains pins but has no wire"
  }
  puts $channel [concat [list $name] [dict get $gained $name]]
}
close $channel
puts "ECO 4: [dict size $changed] nets to route again, [llength [split [string trim [read [open $build/eco4_branches.txt]]] \n]] to branch"
write_db $build/eco4_patched.odb
write_def $build/eco4_patched.def
