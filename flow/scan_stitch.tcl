source [file dirname [info script]]/common.tcl
load_stage 5_place
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {inst pin} {
  [$inst findITerm $pin] getNet
}

# CLOCK TREES
# A flop's tree is the net where its clock leaves the last mux, port or
# divider; buffers, inverters and clock gates belong to the tree below.
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root $net
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [net_of $inst CLK]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [net_of $inst A]]
    }
  }
  set root_of($net) $root
  return $root
}

# FLOPS AND THEIR LINKS
# A flop whose output goes only to another flop's D (a synchronizer, a delay
# line) keeps that flop right behind it in the chain, so no chain ends on a
# first stage and a first stage feeds nothing but its own second stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The single load of a net, or NULL.
proc only_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}

# The next flop's D, through at most two single-load inverters or buffers:
# a DFFHQN holds its value inverted, so synthesis puts an inverter between
# the two stages of a synchronizer.
proc next_stage {flop} {
  set load [only_load [net_of $flop QN]]
  for {set depth 0} {$depth < 2 && $load ne "NULL"} {incr depth} {
    set inst [$load getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} break
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set load [only_load [$output getNet]]
  }
  if {$load eq "NULL" || [[$load getMTerm] getName] ne "D"} {
    return NULL
  }
  set next [$load getInst]
  if {$next eq $flop || ![string match SDFH* [[$next getMaster] getName]]} {
    return NULL
  }
  return $next
}

foreach flop $flops {
  set next [next_stage $flop]
  if {$next eq "NULL" || [info exists follows($next)]} continue
  set leads($flop) $next
  set follows($next) $flop
}

set groups {}
foreach flop $flops {
  if {[info exists follows($flop)]} continue
  set group [list $flop]
  set seen($flop) 1
  set current $flop
  while {[info exists leads($current)] && ![info exists seen($leads($current))]} {
    set current $leads($current)
    set seen($current) 1
    lappend group $current
  }
  lappend groups $group
}

# Flops on a closed ring of such links.
foreach flop $flops {
  if {![info exists seen($flop)]} {
    lappend groups [list $flop]
  }
}

proc clock_rank {flop} {
  global scan_clock_order
  set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set ranks [lmap name $names { lsearch $scan_clock_order $name }]
  set ranks [lsearch -all -inline -not $ranks -1]
  if {$ranks eq ""} {
    return [llength $scan_clock_order]
  }
  return [tcl::mathfunc::min {*}$ranks]
}

# CHAINS BY LOCATION
# The die is cut into vertical stripes of equal flop count, one a chain. In
# each stripe the chain takes the domains in their order, and within a domain
# runs up the west half of the stripe and down the east half, so that it
# starts and ends near the scan ports on the south edge.
set flop_count [llength $flops]
set chain_count [expr {min($scan_chains, $flop_count)}]
set by_x [lsort -integer -command {apply {{a b} {
  expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}
}}} $groups]

set stripes {}
set stripe {}
set placed 0
foreach group $by_x {
  lappend stripe $group
  incr placed [llength $group]
  set due [expr {round(double($flop_count) * ([llength $stripes] + 1) / $chain_count)}]
  if {$placed >= $due && [llength $stripes] < $chain_count - 1} {
    lappend stripes $stripe
    set stripe {}
  }
}
lappend stripes $stripe

proc by_y {ascending groups} {
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  lsort $order -integer -command {apply {{a b} {
    expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}
  }}} $groups
}

foreach group $groups {
  set rank_of([lindex $group 0]) [clock_rank [lindex $group 0]]
}

set chains {}
foreach stripe $stripes {
  set xs [lsort -integer [lmap group $stripe { lindex [[lindex $group 0] getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set chain {}
  for {set rank 0} {$rank <= [llength $scan_clock_order]} {incr rank} {
    set west {}
    set east {}
    foreach group $stripe {
      if {$rank_of([lindex $group 0]) != $rank} continue
      if {[lindex [[lindex $group 0] getLocation] 0] < $middle} {
        lappend west $group
      } else {
        lappend east $group
      }
    }
    foreach group [concat [by_y 1 $west] [by_y 0 $east]] {
      lappend chain {*}$group
    }
  }
  lappend chains $chain
}

# STITCH
# Where a chain passes from one clock tree to another, a latch that is open
# while the launching clock is low holds the bit for half a shift cycle.
set latch_master [$db findMaster $lockup_latch]
set lockups 0
set report [open $build/scan_chains.txt w]

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set gate_master [$db findMaster $scan_out_gate]
set port_buffer_master [$db findMaster $scan_out_buffer]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set index 0
foreach chain $chains {
  set source [scan_port_net "scan_in\[$index\]"]
  set previous ""
  set chain_lockups 0
  foreach flop $chain {
    if {$previous ne ""} {
      set source [net_of $previous QN]
      set from_tree [clock_root [net_of $previous CLK]]
      set to_tree [clock_root [net_of $flop CLK]]
      if {$from_tree ne $to_tree} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$chain_lockups"]
        set latch_out [odb::dbNet_create $block "scan_lockup_${index}_${chain_lockups}_q"]
        [$latch findITerm CLK] connect [net_of $previous CLK]
        [$latch findITerm D] connect $source
        [$latch findITerm Q] connect $latch_out
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        set source $latch_out
        incr chain_lockups
      }
    }
    [$flop findITerm SI] connect $source
    set previous $flop
  }

  # The RTL ties scan_out low through a port buffer. The buffer goes, and the
  # port takes the chain's last flop through an AND gate with scan_mode, so
  # that scan_out stays 0 in functional operation as the interface
  # specification says (Ports). The repair below buffers the wire once the
  # port has moved under the chain's end.
  set out_net [scan_port_net "scan_out\[$index\]"]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      odb::dbInst_destroy $driver_inst
    } else {
      $driver disconnect
    }
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  $bterm disconnect
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gate_out [odb::dbNet_create $block "scan_out_gate_${index}_y"]
  [$gate findITerm A] connect [net_of $previous QN]
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gate_out
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED

  # The port buffer. In functional mode the port is constant, which the
  # later port buffering skips, so the stitch places it and keeps it.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  set buffer_out [odb::dbNet_create $block "scan_out_buffer_${index}_y"]
  [$buffer findITerm A] connect $gate_out
  [$buffer findITerm Y] connect $buffer_out
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $bterm connect $buffer_out
  if {[llength [$out_net getITerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  puts $report "chain $index length [llength $chain] lockups $chain_lockups"
  puts $report "  [join [lmap flop $chain { $flop getName }] "\n  "]"
  puts "SCAN chain $index: [llength $chain] flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
  incr index
}
close $report

# SCAN PORTS
# Each chain's scan_in and scan_out move along the south edge to below its
# first and last flop, which the chain keeps near that edge.
# A part whose pins are placed from a list keeps them where they are.
set index 0
foreach chain [expr {[info exists pin_places] ? {} : $chains}] {
  set head_x [expr {[lindex [[lindex $chain 0] getLocation] 0] / double([$block getDefUnits])}]
  set tail_x [expr {[lindex [[lindex $chain end] getLocation] 0] / double([$block getDefUnits])}]
  place_pin -pin_name "scan_in\[$index\]" -layer $pin_layer_vertical -location [list $head_x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$index\]" -layer $pin_layer_vertical -location [list $tail_x 0] -force_to_die_boundary
  incr index
}

# Tie cells whose loads all went to the stitch.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    break
  }
}

set lengths [lmap chain $chains { llength $chain }]
puts "SCAN $flop_count flops in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

# BUFFERING
# scan_en and the long stitch nets get their trees from the design repair.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Global placement leaves cells over macros and halos; legal rows give the
# floorplan check and the early sign-off a placement that holds the keep-outs.
detailed_placement
check_placement

# SUPPLIES
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

save_stage 6_scan_stitch
write_verilog $build/6_scan_stitch.v
