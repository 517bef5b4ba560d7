source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_START_DB)

# RESTITCH BEFORE ROUTING
# The 1 GHz grade runs this script as a stage of its flow, on the database
# whose clock trees are built and not yet routed (ECO_ROUTED=0): it then
# saves its steps under the names that ECO_STAGE gives, keeps the repair's
# own names for new cells, and leaves the wires to the routing stage.
set routed [expr {![info exists ::env(ECO_ROUTED)] || $::env(ECO_ROUTED)}]
set stage_prefix [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco2"}]
set ::clock_tree_built 1
read_constraints func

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
puts "ECO: $fillers fillers taken out"

# HALOS
# The pin-side blockages of the floorplan come back while cells are placed,
# as in ECO 1, and go again before the fill. An unrouted database still has
# them.
set dbu [$block getDefUnits]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set cap_width [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]
set inner [expr {round(($macro_halo_back + $cap_width + $site_width) * $dbu)}]
set outer [expr {round($macro_halo_pin * $dbu)}]
set end [expr {round($macro_halo_end * $dbu)}]
foreach inst [expr {[llength [$block getBlockages]] ? {} : [$block getInsts]}] {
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
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst isDoNotTouch]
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
if {$routed} {
  global_route -start_incremental
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SCAN LOADS
# A scan load is a flop's SI, a lockup latch's D or a scan_out gate's input.
# A buffer serves only scan steps when every load of its output is a scan
# load or another such buffer. Buffers behind a scan_in port stay: they
# hold the port's step, which the chain's first flop still takes.
proc is_scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set name [[$iterm getInst] getName]
  expr {($pin eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]])
        || ($pin eq "D" && [string match scan_lockup_* $name])
        || ($pin eq "A" && [string match scan_out_gate_* $name])}
}

proc fed_by_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_only {inst} {
  global scan_only_of
  if {[info exists scan_only_of($inst)]} {
    return $scan_only_of($inst)
  }
  set result 0
  set master [[$inst getMaster] getName]
  set input [$inst findITerm A]
  if {[regexp {^(BUF|HB)} $master] && $input ne "NULL" && [$input getNet] ne "NULL"
      && ![fed_by_port [$input getNet]]} {
    set net [[output_of $inst] getNet]
    set result [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
    foreach iterm [expr {$result ? [$net getITerms] : {}}] {
      if {![$iterm isInputSignal]} continue
      if {![is_scan_load $iterm] && ![scan_only [$iterm getInst]]} {
        set result 0
        break
      }
    }
  }
  set scan_only_of($inst) $result
  return $result
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# OLD STEPS OUT
# Every scan load leaves its net; the buffers that served only scan steps
# go, and so do nets left without pins.
set scan_loads {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_scan_load $iterm]} {
      lappend scan_loads $iterm
    }
  }
}
set removed [dict create]
foreach iterm $scan_loads {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![scan_only [$driver getInst]] || [dict exists $removed [$driver getInst]]} break
    dict set removed [$driver getInst] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set removed [dict keys $removed]
# A scan load whose net stays the same keeps the net's wires, so that the
# divider's output, which is cfg_clk's source and ends chain 7 as before,
# is not routed again.
proc load_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set emptied {}
set scan_load_names [lmap iterm $scan_loads { load_name $iterm }]
foreach iterm $scan_loads {
  set old_net([load_name $iterm]) [[$iterm getNet] getName]
  lappend emptied [$iterm getNet]
  $iterm disconnect
}
set removed_names {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend emptied $net
      touch $net
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}
set channel [open $build/eco2_removed.txt w]
puts $channel [join [lsort $removed_names] \n]
close $channel

# NEW STEPS
# The edit list gives each chain in shift order. A flop takes the previous
# element's output on SI, a kept lockup latch on D, and the chain's scan_out
# gate takes the last output.
# A chain starts at the end of its scan_in port's buffers.
proc scan_in_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[output_of $inst] getNet]
  }
  return $net
}

proc connect_load {iterm net} {
  $iterm connect $net
}

set latches_removed 0
set latches_gone [dict create]
proc eco_remove_latch {name} {
  set inst [find_inst $name]
  dict set ::latches_gone $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::emptied [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend ::removed_names $name
  odb::dbInst_destroy $inst
  incr ::latches_removed
}

# A flow that orders the chains may need a latch where the start had none:
# it stands at the flop that ends its segment and takes that flop's clock.
set latches_added 0
set latches_reclocked 0
proc eco_add_latch {name flop} {
  set after [find_inst $flop]
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_latch] $name]
  set clock [[$after findITerm CLK] getNet]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect [odb::dbNet_create $::block "${name}_q"]
  $latch setLocation {*}[$after getLocation]
  $latch setPlacementStatus PLACED
  touch $clock
  incr ::latches_added
}

# A kept latch that the order puts behind a flop of another leaf takes that
# flop's clock net and, as a new latch does, stands at that flop, so that the
# leaf's wire does not stretch to the latch's old place (a latch left 208 um
# from its new leaf took 110 ps of clock slew at TT, over the 60 ps limit).
# Legalization moves it onto a free site nearby.
proc eco_clock_latch {name flop} {
  set latch [find_inst $name]
  $latch setPlacementStatus PLACED
  $latch setLocation {*}[[find_inst $flop] getLocation]
  # It is no longer a start cell that stays locked where it stood.
  unset ::start($name)
  set clock [[[find_inst $flop] findITerm CLK] getNet]
  set pin [$latch findITerm CLK]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $clock
  touch $old
  touch $clock
  incr ::latches_reclocked
}

proc eco_chain {index elements} {
  set source [scan_in_net "scan_in\[$index\]"]
  foreach {kind name} $elements {
    set inst [find_inst $name]
    switch $kind {
      flop {
        connect_load [$inst findITerm SI] $source
        set source [[$inst findITerm QN] getNet]
      }
      latch {
        connect_load [$inst findITerm D] $source
        set source [[$inst findITerm Q] getNet]
      }
      default {
        error "ECO: unknown chain element $kind $name"
      }
    }
  }
  connect_load [[find_inst "scan_out_gate_$index"] findITerm A] $source
}

source $::env(ECO_EDITS)

# The D pin of a latch that the edit list removed has gone with it.
set kept_steps 0
foreach iterm $scan_loads name $scan_load_names {
  if {[dict exists $latches_gone [lindex [split $name /] 0]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: [load_name $iterm] is left on no chain"
  }
  if {[$net getName] eq $old_net([load_name $iterm])} {
    incr kept_steps
  } else {
    touch $net
    touch [$block findNet $old_net([load_name $iterm])]
  }
}
puts "ECO: $kept_steps scan loads stay on their nets"
set nets_removed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect
puts "ECO: [llength $removed] buffers and $latches_removed lockup latches removed, $latches_added added, $nets_removed nets removed, [dict size $touched] nets to route again"
if {$latches_reclocked} {
  puts "ECO: $latches_reclocked lockup latches moved onto the clock of the flop that launches into them"
}
save_unlocked ${stage_prefix}_1_restitch

# REPAIR
# Start cells keep their sizes and every other net its wires: buffers go
# on the new scan nets alone. Hold is repaired in both modes, in shift with
# scan_en free as in the release.
foreach name [array names start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# The margin is ECO 1's, which left +5 ps at FF after extraction; a part
# may set its own (scan_order_hold_margin).
set eco2_hold_margin [expr {[info exists scan_order_hold_margin] ? $scan_order_hold_margin : 8}]
estimate_parasitics -placement
# A part that repairs shift hold on extracted wires only
# (shift_hold_on_estimates 0) mends only design rules here.
set eco2_hold_repair [expr {![info exists shift_hold_on_estimates] || $shift_hold_on_estimates}]
repair_design -slew_margin 20 -cap_margin 20
if {$eco2_hold_repair} {
  repair_timing -hold -hold_margin $eco2_hold_margin
}
use_mode shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
if {$eco2_hold_repair} {
  repair_timing -hold -hold_margin $eco2_hold_margin
}
use_mode func
foreach name [array names start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch $start($name)
  }
}
foreach net $held {
  $net setDoNotTouch 0
}

# PLACEMENT OF THE NEW CELLS
# In ECO 2 new cells take an eco2_ prefix: the repair may give a new buffer
# the name of a removed start cell, which the frozen check would read as that
# cell moved. The detailed placer then takes the nearest free sites while start
# cells stay locked.
set added {}
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach inst [expr {$routed ? $added : {}}] {
  $inst rename eco2_[$inst getName]
}
detailed_placement
check_placement

# HOLD BUFFERS
# The start's hold buffers that stay, and the new ones.
set channel [open $build/hold_buffers.txt w]
set hold_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(eco2_)?hold[0-9]+$} [$inst getName]]} {
    puts $channel [$inst getName]
    incr hold_count
  }
}
close $channel
puts "LIST $build/hold_buffers.txt: $hold_count hold buffers"
puts "ECO: [llength $added] cells added"
save_unlocked ${stage_prefix}_2_repair
if {!$routed} {
  lock_start_cells PLACED
  save_stage ${stage_prefix}
  exit
}

# WIRES OF TOUCHED NETS
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $build/eco2_3_route_drc.rpt -verbose 1 -spread_off_track
if {[file size $build/eco2_3_route_drc.rpt] > 0} {
  detailed_route -output_drc $build/eco2_3_route_drc.rpt -verbose 1 -spread_off_track
}

lock_start_cells PLACED
save_stage eco2_3_route
