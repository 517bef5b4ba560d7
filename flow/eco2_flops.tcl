source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK TREES
# A flop's tree is the cell at the root of its clock net, reached back
# through buffers, inverters and clock gates; its leaf is its clock net.
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root [$net getName]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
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

# FUNCTIONAL LOADS
# The loads of a net other than scan inputs, seen through buffers, which the
# hold and design repairs put on both kinds of path.
proc functional_loads {net} {
  set loads {}
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return [list PORT]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[functional_loads [[output_of $inst] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A flop whose output reaches only another flop's D, through at most two
# inverters (a synchronizer, a delay line), keeps that flop right behind it.
proc next_stage {flop} {
  set loads [functional_loads [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 2 && [llength $loads] == 1} {incr depth} {
    set load [lindex $loads 0]
    if {$load eq "PORT"} break
    set inst [$load getInst]
    if {![string match INV* [[$inst getMaster] getName]]} break
    set loads [functional_loads [[output_of $inst] getNet]]
  }
  if {[llength $loads] != 1 || [lindex $loads 0] eq "PORT"} {
    return -
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || $next eq $flop || ![string match SDFH* [[$next getMaster] getName]]} {
    return -
  }
  return [$next getName]
}

# SOURCE OF A FLOP'S D
# What drives a flop's D, seen back through buffers and inverters: "port"
# for an input port, the clock tree of a flop that drives it, else "logic".
# A synchronizer's first stage takes a port or another tree's flop.
proc d_source {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return logic
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return logic
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [clock_root [$clock getNet]]
    }
    return logic
  }
  return logic
}

# FLOPS, LATCHES AND SCAN PORTS
set channel [open $::env(ECO_FLOPS) w]
puts $channel [join {kind name master x y leaf tree next d_source} "\t"]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set kind flop
    set next [next_stage $inst]
    set source [d_source $inst]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set kind latch
    set next -
    set source -
  } elseif {[string match scan_out_gate_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $channel [join [list gate [$inst getName] $master $x $y - - - -] "\t"]
    continue
  } else {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  puts $channel [join [list $kind [$inst getName] $master $x $y [$leaf getName] [clock_root $leaf] $next $source] "\t"]
}
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getName] in {scan_en scan_mode scan_clk}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts $channel [join [list port [$bterm getName] - [$box xMin] [$box yMin] - - - -] "\t"]
}
close $channel
puts "ECO: flops, latches and scan ports written to $::env(ECO_FLOPS)"
