set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNER
# Where the kit ships two dates of one library, the later one is read. The
# macros have one typical view, which serves every corner.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {$files eq ""} {
      error "no $group $vt library for corner $corner"
    }
    read_liberty [lindex $files end]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

# CLOCKS
# Whether a tree stands decides, before the constraints are read, how their
# port budgets count; the tree builder names its cells clkbuf_*, and without
# them the clocks stay ideal, and the report says so. The tree cells that the
# header counts are the buffers and inverters whose outputs the timer finds
# on a clock of this mode, known by their Liberty function, as the clock
# report counts them.
set named_tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr named_tree_cells
  }
}
set ::clock_tree_built [expr {$named_tree_cells > 0}]
read_sdc $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set tree_cells 0
  set buffer_like [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $buffer_like $name]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      dict set buffer_like $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {![dict get $buffer_like $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        incr tree_cells
        break
      }
    }
  }
  set clocks "propagated ($tree_cells buffers and inverters on the clock nets of mode $mode)"
} else {
  set clocks "ideal (no clock tree in the database)"
}

# PARASITICS
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate (no SPEF)"
}

# HOLD BUFFER AREA
# Hold buffers are those that the flow lists, one name a line, or else the
# cells that the hold repair names hold<N>. Fill and decap are no standard
# cells here; taps are, as the floorplan counts them.
set hold_names {}
set listed [expr {[info exists ::env(HOLD_BUFFER_LIST)] && [file exists $::env(HOLD_BUFFER_LIST)]}]
if {$listed} {
  set channel [open $::env(HOLD_BUFFER_LIST)]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set hold_names $name 1
    }
  }
  close $channel
  set hold_source "list $::env(HOLD_BUFFER_LIST)"
} else {
  set hold_source "names hold<N>"
}

# SPARE CELLS
# The spare list has comment lines, a header and one row an instance. A list
# that is named must be readable and name each instance once.
proc read_spares {path} {
  if {[catch {open $path} stream]} {
    error "spare list $path cannot be read"
  }
  set spares [dict create]
  set header {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      set instance_column [lsearch -exact $header instance]
      set master_column [lsearch -exact $header master]
      if {$instance_column < 0 || $master_column < 0} {
        close $stream
        error "spare list $path has no instance and master columns"
      }
      continue
    }
    set name [lindex $fields $instance_column]
    if {[llength $fields] != [llength $header] || $name eq "" || [dict exists $spares $name]} {
      close $stream
      error "spare list $path, line $number: not a row of its own instance"
    }
    dict set spares $name [lindex $fields $master_column]
  }
  close $stream
  if {[dict size $spares] == 0} {
    error "spare list $path names no instance"
  }
  return $spares
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A listed spare must be of its listed master, with every input on a tie
# net and every output open. A listed tie may feed listed spares only. An
# SDFH flop that is not listed must take its scan input from a chain, since
# one with SI tied or open is a spare left off the list.
proc spare_faults {block spares} {
  set faults {}
  dict for {name master} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "listed spare $name is not in the database"
      continue
    }
    set found [[$inst getMaster] getName]
    if {$found ne $master} {
      lappend faults "listed spare $name is a $found, not a $master"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        lappend faults "listed spare $name has $pin on the clock net [$net getName]"
      } elseif {[$iterm isInputSignal] && ![tie_driven $net]} {
        set where [expr {$net eq "NULL" ? "no net" : "[$net getName], which no tie cell drives"}]
        lappend faults "listed spare $name has $pin on $where"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          set load_name [[$load getInst] getName]
          if {$load ne $iterm && (![string match TIE* $found] || ![dict exists $spares $load_name])} {
            lappend faults "listed spare $name drives $load_name through [$net getName]"
            break
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $spares [$inst getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [tie_driven $net]} {
      lappend faults "SDFH flop [$inst getName] is not listed but has SI tied or open, so it is on no chain"
    }
  }
  return $faults
}

set spares [dict create]
set spare_lines {}
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set spares [read_spares $::env(SPARE_LIST)]
  foreach fault [spare_faults $block $spares] {
    lappend spare_lines "spare_fault $fault"
  }
  foreach name [dict keys $spares] {
    if {[dict exists $hold_names $name]} {
      lappend spare_lines "spare_fault listed spare $name is on the hold buffer list"
    }
  }
}

# Listed spares count neither as hold buffers nor as standard cells.
set spare_area 0.0
set spare_count 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_insts {}
set units [expr {double([$block getDefUnits])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$listed ? [dict exists $hold_names $name] : [regexp {^hold[0-9]+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    lappend hold_insts $inst $area
  }
}
set spares_on_list [llength [lmap name [dict keys $spares] { expr {[dict exists $hold_names $name] ? 1 : [continue]} }]]
if {$listed && $hold_count + $spares_on_list != [dict size $hold_names]} {
  error "[expr {[dict size $hold_names] - $hold_count - $spares_on_list}] listed hold buffers are not in the database"
}

# HOLD SLACK
set worst_hold [sta::worst_slack_cmd min]
set total_hold [sta::total_negative_slack_cmd min]
set failing [sta::endpoint_violation_count min]

# CLOCK TREES
# A register's tree is the cell at the root of its clock net, reached back
# through the tree's buffers, inverters and clock gates: the domain's clock
# multiplexer, or a port for a net without one.
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  set root_of($net) $root
  return $root
}

proc tree_of {cell} {
  set inst [sta::sta_to_db_inst $cell]
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# PATH CLASSES
# Each endpoint takes the class of its worst hold path in this session, by
# the first rule that the path meets.
set class_names {scan_tree macro reset_sync port core_to_cfg cfg_to_core scan_same_tree same_domain rest}
set endpoint_path [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [$path_end slack]
  if {![dict exists $endpoint_path $end] || $slack < [lindex [dict get $endpoint_path $end] 0]} {
    dict set endpoint_path $end [list $slack $path_end]
  }
}

foreach class $class_names {
  set class_count($class) 0
  set class_worst($class) ""
}
set endpoint_class [dict create]
set lowest ""
set below_zero 0
dict for {end entry} $endpoint_path {
  lassign $entry slack path_end
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start_cell ""
  set end_cell ""
  set start_name ""
  set end_name ""
  if {[get_ports -quiet [get_full_name $start_pin]] eq ""} {
    set start_cell [get_cells -of_objects $start_pin]
    set start_name [get_full_name $start_cell]
  }
  if {[get_ports -quiet $end] eq ""} {
    set end_cell [get_cells -of_objects $end_pin]
    set end_name [get_full_name $end_cell]
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]

  if {$end_cell ne "" && $start_cell ne ""
      && (([get_property $end_pin lib_pin_name] eq "SI"
           && ([string match scan_lockup_* $start_name] || [tree_of $start_cell] ne [tree_of $end_cell]))
          || [string match scan_lockup_* $end_name])} {
    set class scan_tree
  } elseif {($start_cell ne "" && [string match fakeram* [get_property $start_cell ref_name]])
             || ($end_cell ne "" && [string match fakeram* [get_property $end_cell ref_name]])} {
    set class macro
  } elseif {[string match u_clock_reset.u_*_reset_sync.* $start_name]
             || [string match u_clock_reset.u_*_reset_sync.* $end_name]} {
    set class reset_sync
  } elseif {$start_cell eq "" || $end_cell eq ""} {
    set class port
  } elseif {$start_clock eq "core_clk" && $end_clock eq "cfg_clk"} {
    set class core_to_cfg
  } elseif {$start_clock eq "cfg_clk" && $end_clock eq "core_clk"} {
    set class cfg_to_core
  } elseif {[get_property $end_pin lib_pin_name] eq "SI" && [string match SDF* [get_property $start_cell ref_name]]
             && [tree_of $start_cell] eq [tree_of $end_cell]} {
    set class scan_same_tree
  } elseif {$mode eq "func" && $start_clock ne "" && $start_clock eq $end_clock
             && [get_property $end_pin lib_pin_name] ne "SI"} {
    set class same_domain
  } else {
    set class rest
  }

  # Rest endpoints carry their pin and the trees of both registers, so that
  # the merged report can say why their buffers are left there.
  set note -
  if {$class eq "rest"} {
    set note [join [list [get_property $end_pin lib_pin_name] [tree_of $start_cell] [tree_of $end_cell]] :]
  }
  dict set endpoint_class $end [list $class $slack $note]
  incr class_count($class)
  if {$class_worst($class) eq "" || $slack < [lindex $class_worst($class) 0]} {
    set class_worst($class) [list $slack [get_full_name $start_pin] $end]
  }
  if {$lowest eq "" || $slack < $lowest} {
    set lowest $slack
  }
  if {$slack < 0} {
    incr below_zero
  }
}

# The classes must hold every endpoint that the timer counts.
if {$lowest eq "" || abs($lowest - $worst_hold) > 1e-15 || $below_zero != $failing} {
  error "the path classes miss endpoints: worst $lowest against $worst_hold, $below_zero failing against $failing"
}

# BUFFERS BY CLASS
# A hold buffer goes with the fan-out endpoint of least hold slack here. The
# script that merges the sessions picks the least over all of them.
set buffer_lines {}
foreach {inst area} $hold_insts {
  set cell [sta::db_inst_to_sta $inst]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set worst ""
  set served {}
  if {$outputs ne ""} {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      set name [get_full_name $pin]
      if {![dict exists $endpoint_class $name]} continue
      lassign [dict get $endpoint_class $name] class slack note
      if {$class ni $served} {
        lappend served $class
      }
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $class $slack $note]
      }
    }
  }
  if {$worst eq ""} {
    lappend buffer_lines [format "buffer %s %.6f - - - -" [$inst getName] $area]
  } else {
    lappend buffer_lines [format "buffer %s %.6f %s %.4f %s %s" [$inst getName] $area \
      [lindex $worst 0] [expr {[lindex $worst 1] * 1e9}] [join [lsort $served] ,] [lindex $worst 2]]
  }
}

set channel [open $report w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "database $::env(DATABASE)"
puts $channel "clocks $clocks"
puts $channel "parasitics $parasitics"
puts $channel [format "worst_hold_ns %.4f" [expr {$worst_hold * 1e9}]]
puts $channel [format "tns_hold_ns %.4f" [expr {$total_hold * 1e9}]]
puts $channel "hold_failing_endpoints $failing"
puts $channel "hold_endpoints [dict size $endpoint_path]"
puts $channel "hold_buffers $hold_count ($hold_source)"
puts $channel [format "hold_buffer_area_um2 %.3f" $hold_area]
puts $channel [format "std_cell_area_um2 %.3f" $cell_area]
if {[dict size $spares] > 0} {
  puts $channel [format "spares %d %.3f %s" $spare_count $spare_area $::env(SPARE_LIST)]
  foreach line $spare_lines {
    puts $channel $line
  }
}
puts $channel "end_of_figures"
foreach class $class_names {
  if {$class_count($class) == 0} {
    puts $channel "class $class endpoints 0 worst_hold_ns - start - end -"
  } else {
    lassign $class_worst($class) slack start end
    puts $channel [format "class %s endpoints %d worst_hold_ns %.4f start %s end %s" \
      $class $class_count($class) [expr {$slack * 1e9}] $start $end]
  }
}
puts $channel "end_of_classes"
foreach line $buffer_lines {
  puts $channel $line
}
puts $channel "end_of_buffers"
close $channel

report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 4 >> $report
