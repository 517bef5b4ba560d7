# ECO 4: DESIGN RULES AROUND THE CHANGE
# The router's own check over the area that the change touches, on one
# database: ECO 3's final one as the start and ECO 4's spliced one. The box
# holds every pin of a changed net and every branch, with 5 um around.
source [file dirname [info script]]/corners.tcl
read_db $::env(DRC_DB)
set block [ord::get_db_block]

# The spliced layout sets the box, and the start is checked in the same one.
set box ""
if {[file exists $build/eco4_drc_box.txt]} {
  set box [string trim [read [open $build/eco4_drc_box.txt]]]
}
foreach line [split [string trim [read [open $build/eco4_nets.txt]]] \n] {
  lappend names $line
}
foreach line [split [string trim [read [open $build/eco4_branches.txt]]] \n] {
  lappend names [lindex $line 0]
}
foreach name [expr {$box eq "" ? $names : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$b xMin])}] [expr {min($y1, [$b yMin])}] \
        [expr {max($x2, [$b xMax])}] [expr {max($y2, [$b yMax])}]]
    }
  }
}
if {![file exists $build/eco4_drc_box.txt]} {
  lassign $box x1 y1 x2 y2
  set margin 5000
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set channel [open $build/eco4_drc_box.txt w]
  puts $channel $box
  close $channel
}
puts "ECO 4 DRC box: $box"
drt::check_drc -box $box -output_file $::env(DRC_REPORT)
puts "ECO 4 DRC: [regexp -all {violation type} [read [open $::env(DRC_REPORT)]]] violations in the box"
