# ECO 4: THE SPLICED DEF AS A DATABASE
# The fill of release 1.5 stays: no cell moved, so the spliced layout is
# the stage before the final one.
source [file dirname [info script]]/corners.tcl
read_def $build/eco4_routed.def
source $build/eco4_layer_rc.tcl

# The spares that stay keep dont_touch, which the DEF does not carry.
set block [ord::get_db_block]
set count 0
foreach line [split [read [open $::env(SPARE_LIST)]] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
  set inst [$block findInst [lindex [split $line \t] 0]]
  if {$inst eq "NULL"} {
    error "ECO 4: listed spare [lindex [split $line \t] 0] is not in the layout"
  }
  $inst setDoNotTouch 1
  incr count
}
puts "ECO 4: $count spares dont_touch"
save_stage 9_fill
