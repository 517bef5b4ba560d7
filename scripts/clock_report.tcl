set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

set domains(func) {core_clk cfg_clk fe_clk fab_clk}
set domains(shift) {scan_clk}
set skew_limit 80.0
set insertion_limit 350.0
set insertion_limits(cfg_clk) 420.0     ;# behind the divide-by-two

# LIBRARIES OF THE CORNER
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

set channel [open $report w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "database $::env(DATABASE)"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
source $platform/setRC.tcl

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

# A spare list that cannot be read ends the session with a verdict.
set spares [dict create]
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$spare_list ne "" && [catch {read_spares $spare_list} spares]} {
  puts $channel "FAIL $spares"
  puts $channel "CLOCK FAIL"
  close $channel
  exit 1
}

# TREE
# Every cell whose output the timer finds on a clock of this mode, traced
# from the clock sources in the constraints. Buffers and inverters, known by
# their Liberty function rather than their names, make up the tree. Clock
# gates and the multiplexers are counted apart, and the delay buffers on
# scan_clk count in shift only. Ideal clocks have no skew or insertion to
# measure, so a database in which no buffer or inverter drives a register
# clock pin fails.
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[dict exists $spares [get_full_name [get_cells -of_objects $pin]]]} continue
  dict set register_clocks $pin 1
}
set kinds [dict create]
set counts [dict create buffer 0 inverter 0 gate 0 other 0]
set sinks_on_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
    set master_name [$master getName]
    if {![dict exists $kinds $master_name]} {
      set cell [lindex [get_lib_cells -quiet */$master_name] 0]
      set kind other
      if {$cell ne ""} {
        foreach {property name} {is_buffer buffer is_inverter inverter is_clock_gate gate} {
          if {[get_property $cell $property]} {
            set kind $name
          }
        }
      }
      dict set kinds $master_name $kind
    }
    set kind [dict get $kinds $master_name]
    dict incr counts $kind
    if {$kind in {buffer inverter}} {
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $register_clocks [sta::db_to_sta_pin $load]]} {
          incr sinks_on_tree
        }
      }
    }
    break
  }
}
set tree_cells [expr {[dict get $counts buffer] + [dict get $counts inverter]}]
if {$sinks_on_tree == 0} {
  puts $channel "FAIL no clock tree in the database: no buffer or inverter drives a register clock pin, so skew and insertion cannot be measured"
  close $channel
  puts "no clock tree in $::env(DATABASE)"
  exit 1
}
puts $channel [format "clock tree cells %d (buffers %d, inverters %d), clock gates %d, other clock cells %d" \
  $tree_cells [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] [dict get $counts other]]
puts $channel "register clock pins [dict size $register_clocks], $sinks_on_tree on a buffer or inverter"
set faults 0
if {[dict size $spares] > 0} {
  set spare_flops [llength [lsearch -all [dict values $spares] SDFH*]]
  puts $channel "spares [dict size $spares] listed in $spare_list, $spare_flops of them flops, left out of the sinks"
  foreach fault [spare_faults $block $spares] {
    puts $channel "FAIL $fault"
    incr faults
  }
}

set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  puts $channel "parasitics extracted ($spef)"
} else {
  estimate_parasitics -placement
  puts $channel "parasitics placement estimate (no SPEF)"
}

# GENERATED CLOCK SOURCES
set generated_by [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only] {
      if {[get_property $start direction] ne "input" || [get_ports -quiet [get_full_name $start]] ne ""} continue
      dict lappend generated_by [get_full_name [get_cells -of_objects $start]] [get_name $clock]
    }
  }
}

# EXCLUDED SINKS
# The cfg_clk divider is clocked beside the core_clk port, well ahead of the
# core registers, and is left out of core_clk's skew and insertion. It is the
# source of cfg_clk and cfg_clk_out, not a data register of core_clk. The
# list holds glob patterns of register names. Each must match a register of
# the database, and in a mode with generated clocks the list must match
# exactly their sources. In shift there is no generated clock, and the
# divider counts as a scan_clk sink.
set excluded_sinks {u_clock_reset.divider$_DFF_P_}
if {[info exists ::env(CLOCK_EXCLUDED_SINKS)]} {
  set excluded_sinks $::env(CLOCK_EXCLUDED_SINKS)
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  lappend registers [get_full_name $cell]
}
set excluded [dict create]
foreach pattern $excluded_sinks {
  set matches [lsearch -all -inline -glob $registers $pattern]
  if {$matches eq ""} {
    puts $channel "FAIL excluded sink $pattern is not a register of the database"
    incr faults
  }
  foreach name $matches {
    dict set excluded $name 1
  }
}
if {[dict size $generated_by] > 0} {
  foreach name [dict keys $excluded] {
    if {![dict exists $generated_by $name]} {
      puts $channel "FAIL $name would be left out of its domain but is the source of no generated clock"
      incr faults
    }
  }
  dict for {name clocks} $generated_by {
    if {![dict exists $excluded $name]} {
      puts $channel "FAIL $name is the source of [join [lsort -unique $clocks] {, }] but is not a listed excluded sink"
      incr faults
    }
  }
}

# SINKS
# Rising-edge flops and the SRAMs' clock pins, which hang on the register
# trees. Clock gates and the excluded sinks are left out. A pin's latency is
# the mean of its early and late arrival, so that the 5% derates do not count
# as skew.
set listed_sinks [dict create]
puts $channel [format "%-10s %6s %10s %10s %10s %8s %8s" clock sinks min_ps max_ps skew_ps skew_max ins_max]
foreach name $domains($mode) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts $channel "FAIL $name: no such clock in mode $mode"
    incr faults
    continue
  }
  set rise [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]
  set low ""
  set high ""
  set sinks 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $spares $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
      puts $channel "FAIL $name: no arrival at [get_full_name $pin]"
      incr faults
      continue
    }
    set latency [expr {($early + $late) / 2.0 - $rise}]
    if {[dict exists $excluded $cell]} {
      dict set listed_sinks $cell [list $name [get_full_name $pin] $latency]
      if {[dict size $generated_by] > 0} continue
    }
    if {$low eq "" || $latency < [lindex $low 0]} {
      set low [list $latency [get_full_name $pin]]
    }
    if {$high eq "" || $latency > [lindex $high 0]} {
      set high [list $latency [get_full_name $pin]]
    }
    incr sinks
  }
  if {$sinks == 0} {
    puts $channel "FAIL $name: reaches no register"
    incr faults
    continue
  }
  set insertion_max [expr {[info exists insertion_limits($name)] ? $insertion_limits($name) : $insertion_limit}]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set range($name) [format "%.1f to %.1f ps" [lindex $low 0] [lindex $high 0]]
  puts $channel [format "%-10s %6d %10.1f %10.1f %10.1f %8.0f %8.0f" $name $sinks [lindex $low 0] [lindex $high 0] $skew $skew_limit $insertion_max]
  puts $channel "  earliest [lindex $low 1]"
  puts $channel "  latest [lindex $high 1]"
  if {$skew > $skew_limit} {
    puts $channel [format "FAIL %s: skew %.1f ps over %.0f ps" $name $skew $skew_limit]
    incr faults
  }
  if {[lindex $high 0] > $insertion_max} {
    puts $channel [format "FAIL %s: insertion %.1f ps over %.0f ps" $name [lindex $high 0] $insertion_max]
    incr faults
  }
}

# EXCLUDED SINK REPORT
foreach cell [dict keys $excluded] {
  if {![dict exists $listed_sinks $cell]} {
    puts $channel "FAIL excluded sink $cell is no sink of any clock in mode $mode"
    incr faults
    continue
  }
  lassign [dict get $listed_sinks $cell] domain pin latency
  set where [expr {[info exists range($domain)] ? "sinks $range($domain)" : "no other sinks"}]
  if {[dict size $generated_by] == 0} {
    puts $channel [format "excluded %s %s none: no generated clock, so %s counts as a %s sink at %.1f ps (%s)" \
      $mode $corner $pin $domain $latency $where]
  } elseif {[dict exists $generated_by $cell]} {
    set clocks [join [lsort -unique [dict get $generated_by $cell]] " and "]
    puts $channel [format "excluded %s %s %s %s at %.1f ps (%s): the source of %s, not a data register of %s" \
      $mode $corner $domain $pin $latency $where $clocks $domain]
  } else {
    puts $channel [format "excluded %s %s %s %s at %.1f ps (%s): the source of no generated clock" \
      $mode $corner $domain $pin $latency $where]
  }
}
puts $channel [expr {$faults ? "CLOCK FAIL" : "CLOCK PASS"}]
close $channel

if {$faults} {
  exit 1
}
