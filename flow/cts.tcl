source [file dirname [info script]]/corners.tcl
load_stage 6_scan_stitch
read_constraints func

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# MACROS ON THE M4 TRACKS
# The SRAM pins are 24 nm squares on M4, and the router reaches them only on
# a track. The floorplan places the macros exactly, so each moves up or down
# by under half a track pitch until its pins lie on the M4 grid. The V4 cuts
# of the macro grid stay inside the 96 nm supply rails.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [[lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}
  }] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {($pin_y - $track_origin) % $track_step}]
  set shift [expr {$offset > $track_step / 2 ? $track_step - $offset : -$offset}]
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    puts "MACRO [$inst getName] moved [expr {$shift / double([$block getDefUnits]) * 1000}] nm onto the M4 tracks"
  }
}

# Macros that stand back to back keep their whole-area M4 obstructions
# 28 nm apart, under the 72 nm that wide metal needs. The east one of such a
# pair moves east by whole M5 pitches into its pin-side halo.
set wide_spacing [expr {round(0.072 * [$block getDefUnits])}]
set m5_pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap < 0 || $gap >= $wide_spacing} continue
    if {[$east_box yMin] >= [$west_box yMax] || [$west_box yMin] >= [$east_box yMax]} continue
    set shift [expr {int(ceil(double($wide_spacing - $gap) / $m5_pitch)) * $m5_pitch}]
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + $shift}] $y
    $east setPlacementStatus FIRM
    puts "MACRO [$east getName] moved $shift nm east of [$west getName]"
  }
}

# PORTS ON ONE SPOT
# The stitch can put a chain's scan_out and the next chain's scan_in on the
# same place of the south edge, which stops global routing (GRT-0080). The
# later port of such a pair moves east along the edge in steps of two M5
# pitches until its place is free.
# Ports that a part places from a list stay where the list has them.
set taken {}
foreach bterm [expr {[info exists pin_places] ? {} : [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]}] {
  set box [$bterm getBBox]
  if {[$box yMin] > [[$block getDieArea] yMin]} continue
  set spot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set moved 0
  while {[lsearch -exact $taken $spot] >= 0} {
    set spot [lreplace $spot 0 0 [expr {[lindex $spot 0] + 2 * $m5_pitch}]]
    set spot [lreplace $spot 2 2 [expr {[lindex $spot 2] + 2 * $m5_pitch}]]
    set moved 1
  }
  if {$moved} {
    set x [expr {([lindex $spot 0] + [lindex $spot 2]) / 2.0 / [$block getDefUnits]}]
    set y [expr {([lindex $spot 1] + [lindex $spot 3]) / 2.0 / [$block getDefUnits]}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
    puts "PORT [$bterm getName] moved to [format %.3f $x] um"
  }
  lappend taken $spot
}

# CLOCK MULTIPLEXERS
# The tree builder would move each scan multiplexer to the middle of its
# domain, which leaves scan_clk as one long net to four corners of the die
# (900 ps of insertion in shift). Held at the clock ports, the four take
# scan_clk on a short net and every tree starts from the same place in both
# modes.
set clock_muxes {}
foreach domain {core divider cfg fe fab} {
  foreach part {u_mux u_select} {
    [$block findInst u_clock_reset.u_${domain}_mux.$part] setPlacementStatus FIRM
  }
  lappend clock_muxes $domain [$block findInst u_clock_reset.u_${domain}_mux.u_mux]
}

# The multiplexer drives the first level of its tree, and the RTL's LVT
# AO22 took 60 ps there at SS with a 91 ps edge. It takes the SLVT flavour.
foreach {domain mux} $clock_muxes {
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_master]
}

# SRAM CLOCKS
# The builder would give the SRAMs a tree of their own, clocked well ahead of
# the registers. They come off the net here and go onto a register leaf below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREES
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $tree_buffers -max_skew 40 -max_slew 55

set ::clock_tree_built 1

# ROOT BUFFERS
# The builder puts a root buffer on each net from a clock port to its
# multiplexer, which stands beside the port, so the buffer drives one pin
# and only adds a stage. Those buffers come out. A port that feeds two
# multiplexers (core_clk, with the divider's) keeps its buffer, since
# sign-off wants a buffer between a clock port and more than one cell.
set root_buffers {}
set mux_names [lmap {domain mux} $clock_muxes { $mux getName }]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] == 0} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]
  if {[llength $loads] == 1 && [lindex $loads 0] in $mux_names} {
    lappend root_buffers [$inst getName]
  }
}
puts "CLOCK root buffers taken out: $root_buffers"
if {[llength $root_buffers]} {
  remove_buffers {*}$root_buffers
}
estimate_parasitics -placement

# Nets of a tree below a root net, through buffers only: clock gates and the
# divider start trees of their own.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Leaf nets: tree nets that reach a register clock pin.
proc leaf_nets {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each SRAM hangs on the core tree near the leaf with a register nearest to
# its pin, through a buffer of its own beside the pin. Straight on a leaf, an
# SRAM's clock pin and the wire to it took the slew at that leaf's registers
# to 139 ps at TT. On the leaf itself, the own buffer made the SRAMs 20 to
# 30 ps later than the latest register after routing, and 55 ps where the
# nearest register stood 35 to 75 um away. The buffer therefore takes its
# clock one tree level above the leaf, or two for a far SRAM.
set core_root [[[dict get $clock_muxes core] findITerm Y] getNet]
set core_leaves [leaf_nets $core_root]
set units [expr {double([$block getDefUnits])}]
foreach {iterm net} $sram_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $core_leaves {
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  set sram [[$iterm getInst] getName]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins $sram/clk] \
    -location [list [expr {$pin_x / $units}] [expr {$pin_y / $units}]] -buffer_name sram_clock -net_name sram_clock]
  set levels [expr {$best_distance / $units > $sram_far_um ? 2 : 1}]
  set source $best
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $source]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} break
    set source [[$driver findITerm A] getNet]
  }
  set buffer_input [[net_driver [$iterm getNet]] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $source
  set_dont_touch $buffer
  puts [format "SRAM %s clock on %s, %d levels above %s, %.1f um from its nearest register" \
    $sram [$source getName] $level [$best getName] [expr {$best_distance / $units}]]
}
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set total [expr {$total + ($late + $early) / 2.0}]
    incr count
  }
  expr {$total / $count}
}

proc domain_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

set domains {core core_clk cfg cfg_clk fe fe_clk fab fab_clk}
foreach {domain clock} $domains {
  set registers($domain) [domain_registers $clock]
}
set divider_clock [get_pins {u_clock_reset.divider$_DFF_P_/CLK}]
set registers(divider) [list $divider_clock]
set registers(core) [lmap pin $registers(core) { expr {$pin eq $divider_clock ? [continue] : $pin} }]


# FORWARDED CLOCK
# The builder hangs cfg_clk_out's port buffer on some cfg leaf. It moves to
# the leaf whose registers' mean arrival lies nearest the domain's mean.
proc leaf_mean {leaf} {
  set total 0.0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  expr {$count ? $total / $count : ""}
}

set port_input [[$block findInst u_clock_reset.u_cfg_out_buffer.u_buffer] findITerm A]
set cfg_root [[[dict get $clock_muxes cfg] findITerm Y] getNet]
set cfg_mean [mean_arrival $registers(cfg)]
set best [$port_input getNet]
set best_error [expr {abs([leaf_mean $best] - $cfg_mean)}]
puts [format "FORWARDED cfg_clk_out on %s, %.1f ps off the mean of %.1f ps" [$best getName] $best_error $cfg_mean]
foreach leaf [leaf_nets $cfg_root] {
  set mean [leaf_mean $leaf]
  if {$mean eq ""} continue
  if {abs($mean - $cfg_mean) < $best_error} {
    set best $leaf
    set best_error [expr {abs($mean - $cfg_mean)}]
  }
}
$port_input disconnect
$port_input connect $best
puts [format "FORWARDED cfg_clk_out on %s, %.1f ps off the mean" [$best getName] $best_error]

# In shift cfg_clk_out is a data output timed against scan_clk, and its hold
# needs the 10 ps of hold uncertainty beyond the registers' mean arrival; on
# the mean leaf it missed by 4 ps at FF. One buffer ahead of the port buffer
# puts it that much later in both modes, which the AXI4-Lite budgets of
# 1.11 ns easily absorb.
set forward_delay [insert_buffer -buffer_cell $forward_delay_cell \
  -load_pins [get_pins u_clock_reset.u_cfg_out_buffer.u_buffer/A] \
  -buffer_name cfg_out_delay -net_name cfg_out_delay]
set_dont_touch $forward_delay

# SHIFT BALANCE
# scan_clk reaches every register through the four multiplexers, so in shift
# the four trees are one. The cfg tree starts behind the divider in
# functional mode and is about 120 ps shorter than the core tree, and the fe
# and fab trees are smaller. Delay buffers on scan_clk ahead of each
# multiplexer's scan input bring their registers to the core registers' mean
# arrival in shift, and leave the functional clocks as built. The divider
# flop has a multiplexer of its own and is clocked beside the core_clk port
# in functional mode; its delay line brings it to the mean in shift too.
#
# In functional mode these buffers drive a pin that the mode holds off, and
# repair would take them out, so they are kept with set_dont_touch.
#
# With scan_en held at 1 the timer passes no edge through the clock gates and
# leaves their registers untimed, so this session frees scan_en in shift:
# both the scan and the functional inputs of every flop are then timed.
use_mode shift
unset_case_analysis [get_ports scan_en]

set delay_cell BUFx4f_ASAP7_75t_L
set stage_delay 15.0
foreach {domain clock} [concat [lrange $domains 2 end] {divider core_clk}] {
  set mux [$block findInst u_clock_reset.u_${domain}_mux.u_mux]
  lassign [$mux getLocation] x y
  set location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits]) + 1.0}]]
  for {set round 0} {$round < 3} {incr round} {
    set gap [expr {[mean_arrival $registers(core)] - [mean_arrival $registers($domain)]}]
    set stages [expr {int(round($gap / $stage_delay))}]
    puts [format "SHIFT %s %.1f ps ahead of the core registers, %d delay buffers" $domain $gap $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins u_clock_reset.u_${domain}_mux.u_mux/B1] \
        -location $location -buffer_name ${domain}_scan_delay -net_name ${domain}_scan_delay]
      set_dont_touch $delay
    }
    if {$stages <= 0} break
    estimate_parasitics -placement
  }
}
detailed_placement
use_mode func

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again now
# that it stands. Hold is repaired at both corners with a small margin; the
# SRAM views themselves ask 50 ps of hold at every input.
# Sign-off wants a buffer between every switching port and the logic, and
# the stages before leave ports on bare logic. Clock and constant ports keep
# none.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_cts

# The divider's output is the source of cfg_clk, and repair leaves nets of
# the clock network alone. A buffer takes the scan chain's link off that net
# so that its hold, from the early divider clock, can be repaired.
set divider [$block findInst {u_clock_reset.divider$_DFF_P_}]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$iterm getInst] getName]/SI] \
      -buffer_name divider_scan -net_name divider_scan
  }
}

repair_timing -hold -hold_margin $hold_margin_cts

# SHIFT MODE
# Shift paths run from flop to flop across the trees; their hold is repaired
# in a pass of its own under the shift constraints, again with scan_en free.
# The scan_en tree gets its slew and load repaired here, since both modes
# hold scan_en constant and leave it no slew, while sign-off judges it.
use_mode shift
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin_cts

list_hold_buffers $build/hold_buffers.txt

detailed_placement
check_placement
global_connect

save_stage 7_cts
