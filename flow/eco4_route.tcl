# ECO 4: ROUTE THE CHANGED NETS ALONE
# A scratch session from the patched DEF. Every net that keeps its wire is
# held as special wiring, shape for shape, so the router can neither move
# it nor route over it; the changed nets are routed on M2 to M5 only. The
# wires are then spliced into the patched DEF by flow/eco4_splice.py, each
# branch into its net.
source [file dirname [info script]]/corners.tcl
read_def $build/eco4_patched.def

set block [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $build/eco4_nets.txt]]] \n] {
  dict set changed $name 1
}

set it [odb::dbWireShapeItr]
set shape [odb::dbShape]

# BRANCH NETS
# A net that only gains pins keeps its wire. Its new pins go onto a branch
# net whose other end is a block pin laid on the net's own wire: a stretch
# of the straight piece on M2 to M4 nearest the new pins, cut out of the
# held wire with a gap on each side. The branch is routed to it, and once
# spliced its wire lands on the net's unbroken wire.
set gap 54
set stretch 360
set short_stretch 144
set apart 500
set anchor_of [dict create]
set anchor_boxes {}

# Pieces whose branch kept a fault in an earlier round are not taken again.
set excluded {}
if {[file exists $build/eco4_anchor_exclude.txt]} {
  set excluded [split [string trim [read [open $build/eco4_anchor_exclude.txt]]] \n]
}
set branches [open $build/eco4_branch_nets.txt w]
foreach line [split [string trim [read [open $build/eco4_branches.txt]]] \n] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco4_branch_[regsub -all {[^A-Za-z0-9_]} $name _]]
  $branch setSigType [$net getSigType]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [lrange $line 1 end] {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $branch
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  # The nearest straight piece long enough for a stretch and its gaps; a
  # long stretch gives the router more ways in.
  set candidates {}
  $it begin [$net getWire]
  while {[$it next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4}} continue
    set horizontal [expr {[$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin]}]
    set length [expr {$horizontal ? [$shape xMax] - [$shape xMin] : [$shape yMax] - [$shape yMin]}]
    set size [expr {$length >= $stretch + 4 * $gap ? $stretch : $short_stretch}]
    if {$length < $size + 4 * $gap} continue
    if {[list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] in $excluded} continue
    set low [expr {($horizontal ? [$shape xMin] : [$shape yMin]) + 2 * $gap}]
    set high [expr {($horizontal ? [$shape xMax] : [$shape yMax]) - 2 * $gap - $size}]
    set along [expr {min(max(($horizontal ? $x : $y) - $size / 2, $low), $high)}]
    set cx [expr {$horizontal ? $along + $size / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
    set cy [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : $along + $size / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    # Anchors side by side leave their branches little room, so pieces away
    # from the others come first.
    set cost $distance
    foreach other $anchor_boxes {
      if {abs($cx - [lindex $other 0]) < $apart && abs($cy - [lindex $other 1]) < $apart} {
        set cost [expr {$distance + 1000000}]
      }
    }
    lappend candidates [list $cost [[$shape getTechLayer] getName] $horizontal $along $size $cx $cy \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  if {$candidates eq ""} {
    error "ECO 4: $name has no straight piece for a branch"
  }
  set bterm [odb::dbBTerm_create $branch eco4_anchor_[$branch getName]]
  $bterm setIoType INOUT
  set pieces {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 0] {
    lassign $candidate cost layer horizontal along size cx cy x1 y1 x2 y2
    if {$horizontal} {
      set pin_box [list $along $y1 [expr {$along + $size}] $y2]
    } else {
      set pin_box [list $x1 $along $x2 [expr {$along + $size}]]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$pin_box
    $bpin setPlacementStatus FIRM
    lappend anchor_boxes [list $cx $cy]
    lappend pieces [list $layer $horizontal {*}$pin_box $x1 $y1 $x2 $y2]
  }
  dict set anchor_of $name $pieces
  set distance [expr {[lindex [lsort -integer -index 0 $candidates] 0 0] % 1000000}]
  set layer [join [lsort -unique [lmap piece $pieces {lindex $piece 0}]] /]
  puts $branches "[$branch getName] $name $layer [expr {$distance / 1000.0}]"
}
close $branches

# HELD NETS
# An anchor's piece is held in two parts, clear of the stretch.
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "ECO 4: changed net [$net getName] still has a wire"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set pieces [expr {[dict exists $anchor_of [$net getName]] ? [dict get $anchor_of [$net getName]] : ""}]
  $it begin $wire
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      continue
    }
    set layer [$shape getTechLayer]
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set anchor ""
    foreach piece $pieces {
      if {[$layer getName] eq [lindex $piece 0] && $rect eq [lrange $piece 6 9]} {
        set anchor $piece
      }
    }
    if {$anchor ne ""} {
      lassign $anchor - horizontal p1 q1 p2 q2 x1 y1 x2 y2
      if {$horizontal} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$p1 - $gap}] $y2 NONE
        odb::dbSBox_create $swire $layer [expr {$p2 + $gap}] $y1 $x2 $y2 NONE
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$q1 - $gap}] NONE
        odb::dbSBox_create $swire $layer $x1 [expr {$q2 + $gap}] $x2 $y2 NONE
      }
      continue
    }
    odb::dbSBox_create $swire $layer {*}$rect NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO 4: $held nets held as special wiring, [dict size $changed] to route"

foreach name [dict keys $anchor_of] {
  dict set changed eco4_branch_[regsub -all {[^A-Za-z0-9_]} $name _] 1
}

# ROUTE
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -guide_file $build/eco4_route.guide
detailed_route -output_drc $build/eco4_route_drc.rpt -verbose 1

# A fault between a routed net and any net but the one that its branch
# joins is real. The held nets' cut pieces make faults of their own, which
# the spliced layout does not have. The router starts again from its wires
# while real faults stay, twice at most.
proc real_faults {report} {
  set ::faulty {}
  set count 0
  foreach line [split [read [open $report]] \n] {
    if {![regexp {srcs: (.*)} $line -> sources]} continue
    set nets [regexp -all -inline {net:\S+} $sources]
    set nets [lmap item $nets {string range $item 4 end}]
    set routed [lmap net $nets {expr {[dict exists $::changed $net] ? $net : [continue]}}]
    if {$routed eq ""} continue
    if {[llength $nets] == 2 && [llength $routed] == 1 && [string match eco4_branch_* $routed]} {
      set other [lindex [lsearch -inline -all -not -exact $nets $routed] 0]
      if {$routed eq "eco4_branch_[regsub -all {[^A-Za-z0-9_]} $other _]"} continue
    }
    lappend ::faulty {*}$routed
    incr count
  }
  return $count
}

set round 0
while {[set faults [real_faults $build/eco4_route_drc.rpt]] > 0 && $round < 2} {
  puts "ECO 4: $faults real faults after the route, routing again"
  detailed_route -output_drc $build/eco4_route_drc.rpt -verbose 1
  incr round
}
puts "ECO 4: [real_faults $build/eco4_route_drc.rpt] real faults after the route"

# A branch that keeps a fault gives up its anchor piece for the next round.
set channel [open $build/eco4_anchor_exclude.txt a]
foreach name [dict keys $anchor_of] {
  if {"eco4_branch_[regsub -all {[^A-Za-z0-9_]} $name _]" ni $::faulty} continue
  set piece [lindex [dict get $anchor_of $name] 0]
  puts $channel [list $name [lindex $piece 0] {*}[lrange $piece 6 9]]
  puts "ECO 4: the anchor of $name on [lindex $piece 0] is left out from now on"
}
close $channel

set open 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ERROR ECO 4: $name has no wire"
    incr open
  }
}
puts "ECO 4: $open changed nets without a wire"
write_def $build/eco4_scratch.def
