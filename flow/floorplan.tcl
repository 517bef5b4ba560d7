source [file dirname [info script]]/common.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# AREA OF THE SCAN NETLIST
# Cells as the floorplan counts them (LEF size), plus the growth of the SDFH
# swap that follows, so that the outline holds 56% after scan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + $flops * $scan_swap_growth}]
puts "FLOORPLAN cells [format %.1f $cell_area] um2, flops $flops, scan netlist [format %.1f $scan_area] um2, macros [format %.1f $macro_area] um2"

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# OUTLINE
# The core is solved for a die of 1.25:1 around it. Taps are not known before
# the rows exist, so the first pass measures them and the second sizes for them.
#
# From the RTL freeze on, the core keeps the frozen size whatever the
# netlist's area.
proc make_outline {used_area} {
  global core_utilization die_aspect core_margin site_width row_height frozen_core
  set core_area [expr {$used_area / $core_utilization}]
  set m $core_margin
  set height [expr {(-0.5 * $m + sqrt(0.25 * $m * $m + 5.0 * $core_area)) / 2.5}]
  set rows [expr {round($height / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
  if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
    puts [format "FLOORPLAN frozen core %.3f x %.3f um" $core_width $core_height]
  }
  set die_width [expr {$core_width + 2 * $m}]
  set die_height [expr {$core_height + 2 * $m}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
  return [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master $pattern: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# MACROS
# The columns of the settings go west to east with the channels between them
# in the given weights. A column of two R0 and MY macros stands back to back
# on their pinless edges; two other macros stack on the north and south edges,
# which leaves a passage between them; a lone macro sits on the north edge, or
# in the middle of the height if it is taller than half the core.
proc place_macros {core} {
  global macro_slots macro_columns macro_gaps fabric_strip macro_halo_pin row_height site_width
  lassign $core core_lx core_ly core_ux core_uy
  foreach {slot master pattern orientation} $macro_slots {
    set inst($slot) [find_macro $master $pattern]
    set orient($slot) $orientation
    lassign [macro_size $inst($slot)] width($slot) height($slot)
  }

  set used $fabric_strip
  foreach column $macro_columns {
    set back_to_back($column) [expr {[llength $column] == 2 && $orient([lindex $column 0]) eq "R0" && $orient([lindex $column 1]) eq "MY"}]
    set column_width($column) 0.0
    foreach slot $column {
      if {$back_to_back($column)} {
        set column_width($column) [expr {$column_width($column) + $width($slot)}]
      } else {
        set column_width($column) [expr {max($column_width($column), $width($slot))}]
      }
    }
    set used [expr {$used + $column_width($column)}]
  }
  set free [expr {$core_ux - $core_lx - $used}]
  set unit [expr {$free / [tcl::mathop::+ {*}$macro_gaps]}]
  if {$unit < 2 * $macro_halo_pin + 4.0} {
    error "macros do not fit: [format %.1f $free] um left for channels"
  }

  set x $core_lx
  foreach column $macro_columns weight [concat $macro_gaps 0] {
    set first [lindex $column 0]
    set middle [expr {$core_ly + [snap [expr {($core_uy - $core_ly - $height($first)) / 2}] $row_height]}]
    set north [snap_down [expr {$core_uy - $height($first)}] $row_height]
    if {[llength $column] == 1} {
      set location($first) [list $x [expr {$height($first) > ($core_uy - $core_ly) / 2 ? $middle : $north}]]
    } elseif {$back_to_back($column)} {
      set second [lindex $column 1]
      set back_x [expr {ceil(($x + $width($first)) / $site_width - 1e-6) * $site_width}]
      set location($first) [list $x $middle]
      set location($second) [list $back_x $middle]
      set column_width($column) [expr {$back_x - $x + $width($second)}]
    } else {
      set second [lindex $column 1]
      set location($first) [list $x $north]
      set location($second) [list $x $core_ly]
    }
    set x [snap [expr {$x + $column_width($column) + $weight * $unit}] $site_width]
  }

  foreach {slot master pattern orientation} $macro_slots {
    place_macro -macro_name [$inst($slot) getName] -location $location($slot) -orientation $orient($slot) -exact
    $inst($slot) setPlacementStatus FIRM
    puts "MACRO $slot [$inst($slot) getName] $location($slot) $orient($slot)"
  }
  return [list [lindex $location(re_buffer1) 1] $height(re_buffer1) [lindex $location(re_buffer0) 1]]
}

# HALOS
# The rows stop a thin halo short of every macro edge (tapcell's halo), and
# the end caps sit at the row ends there. On the pin edge a placement
# blockage widens the keep-out from behind the end cap, for the pin wires and
# the hold buffers that the pins will need.
proc block_halos {} {
  global macro_halo_pin macro_halo_back macro_halo_end tap_master site_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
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
}

proc insert_taps {} {
  global tap_master tap_distance tap_reach macro_halo_back macro_halo_end
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_back -halo_width_y $macro_halo_end -row_min_width $tap_reach
}

# Taps that the regular grid drops into a pin-side blockage go: the end cap at
# the row's end beside the macro, 2 um away, serves that stretch of the row.
proc drop_blocked_taps {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        odb::dbInst_destroy $inst
        incr dropped
        break
      }
    }
  }
  puts "FLOORPLAN $dropped taps under pin-side blockages removed"
}

proc tap_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# FIRST PASS: MEASURE TAPS
set core [make_outline [expr {$scan_area + $macro_area}]]
place_macros $core
block_halos
insert_taps
drop_blocked_taps
set taps_first [tap_area]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# SECOND PASS
set core [make_outline [expr {$scan_area + $macro_area + $taps_first}]]
source $platform/openRoad/make_tracks.tcl
lassign [place_macros $core] south_buffer_y south_buffer_height north_buffer_y
block_halos
insert_taps
drop_blocked_taps
set taps [tap_area]
lassign $core core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts "FLOORPLAN core [format %.2f [expr {$core_ux - $core_lx}]] x [format %.2f [expr {$core_uy - $core_ly}]] um, taps [format %.1f $taps] um2 (first pass [format %.1f $taps_first])"
puts "FLOORPLAN utilization [format %.2f [expr {100.0 * ($scan_area + $macro_area + $taps) / $core_area}]] % of the core after the scan swap"

# PLACEABLE DENSITY
# Cells of the scan netlist and taps over the core left after the macros and
# their halos, the blockages included.
set halo_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_area [expr {$halo_area + ([$box getDX] + ($macro_halo_pin + $macro_halo_back) * $dbu) \
    * ([$box getDY] + 2 * $macro_halo_end * $dbu) / double($dbu * $dbu)}]
}
set placeable [expr {$core_area - $halo_area}]
puts "FLOORPLAN placeable [format %.1f $placeable] um2 after macros and halos, density [format %.2f [expr {100.0 * ($scan_area + $taps) / $placeable}]] % of it"

# PINS
# A part whose settings name pin_places keeps every signal pin, fixed, where
# that list has it (FIRM, which DEF writes as FIXED): the 1 GHz grade takes
# release 1.3's pins by name.
proc place_listed_pins {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $path]
  set placed 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x1 y1 x2 y2 x y orient
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin list $path names $name, which the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $channel
  set signal 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    incr signal
    if {[llength [$bterm getBPins]] == 0} {
      error "pin [$bterm getName] is not in the pin list $path"
    }
  }
  puts "FLOORPLAN $placed of $signal signal pins fixed from $path"
}

# Otherwise front-end pins go between the two RE buffers, which close the west
# edge on M4 above and below them.
if {[info exists pin_places]} {
  place_listed_pins $pin_places
} else {
  set west_low [expr {$south_buffer_y + $south_buffer_height + $macro_halo_end + 1.0}]
  set west_high [expr {$north_buffer_y - $macro_halo_end - 1.0}]
  set west_ports [get_ports {fe_re_* fe_rst_n}]
  set east_ports [get_ports {fab_so_* fab_si_* fab_db_* fab_rst_n}]
  set south_ports [get_ports {cfg_axi_* cfg_irq cfg_rst_n core_clk fe_clk fab_clk scan_clk cfg_clk_out core_rst_n scan_*}]
  set_io_pin_constraint -pin_names $west_ports -region left:[format %.2f $west_low]-[format %.2f $west_high]
  set_io_pin_constraint -pin_names $east_ports -region right:*
  set_io_pin_constraint -pin_names $south_ports -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -exclude top:*
}

save_stage 2_floorplan
