set platform $::env(PLATFORM_DIR)
set database $::env(DATABASE)
set chain_file $::env(CHAINS)
set scandef $::env(SCANDEF)
set lockup_clock [expr {[info exists ::env(LOCKUP_CLOCK)] ? $::env(LOCKUP_CLOCK) : "stitched"}]
set_thread_count $::env(THREADS)

set channel [open $::env(REPORT) w]
set faults 0

proc fail {message} {
  global channel faults
  puts $channel "FAIL $message"
  puts "FAIL $message"
  incr faults
}

proc finish {} {
  global channel faults scandef
  if {$faults && [file exists $scandef]} {
    file rename -force $scandef $scandef.failed
  }
  puts $channel [expr {$faults ? "SCAN DESCRIPTION FAIL" : "SCAN DESCRIPTION PASS"}]
  close $channel
  exit [expr {$faults ? 1 : 0}]
}

puts $channel "database $database"
puts $channel "chain file $chain_file"
foreach path [list $database $chain_file] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {$lockup_clock ni {stitched leaf}} {
  fail "LOCKUP_CLOCK is $lockup_clock, not stitched or leaf"
}
if {$faults} {
  finish
}

# LIBRARIES AND FUNCTIONAL CONSTRAINTS
# Only the clocks at the tree roots are asked for, so one corner serves.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {$files eq ""} {
      error "no $group $vt library for corner TT"
    }
    read_liberty [lindex $files end]
  }
}
read_db $database
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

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
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$spare_list ne ""} {
  puts $channel "spare list $spare_list"
  if {[catch {read_spares $spare_list} spares]} {
    fail $spares
    finish
  }
}

# CELL CLASSES
proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [master_of $inst]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [master_of $inst]
}

proc is_flop {inst} {
  string match SDFH* [master_of $inst]
}

proc is_latch {inst} {
  string match DLL* [master_of $inst]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc ports_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  lmap bterm [$net getBTerms] { $bterm getName }
}

# CLOCK TREES
# A clock pin is followed back through buffers, inverters and clock gates to
# the cell at the root of its tree. The stitched net is the first net on the
# way whose driver is neither buffer nor inverter: the clock net as the
# stitch saw it, before the tree builder split it into leaves.
proc clock_of {inst} {
  global clock_cache
  set net [net_of $inst CLK]
  if {$net eq "NULL"} {
    return [list "" "" "" 0]
  }
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set stitched ""
  set inversions 0
  set root ""
  set current $net
  for {set steps 0} {$steps < 1000 && $root eq ""} {incr steps} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      set root [lindex [ports_of $current] 0]
      break
    }
    set cell [$driver getInst]
    if {[is_buffer $cell] || [is_inverter $cell]} {
      if {[is_inverter $cell]} {
        incr inversions
      }
      set current [net_of $cell A]
      continue
    }
    if {$stitched eq ""} {
      set stitched [$current getName]
    }
    if {[string match ICG* [master_of $cell]]} {
      set current [net_of $cell CLK]
      continue
    }
    set root [$cell getName]
  }
  if {$stitched eq "" && $current ne "NULL"} {
    set stitched [$current getName]
  }
  set clock_cache($net) [list $root $stitched [$net getName] $inversions]
  return $clock_cache($net)
}

# The ports that reach a pin through buffers and an even number of inverters.
proc ports_behind {net} {
  set inversions 0
  for {set steps 0} {$net ne "NULL" && $steps < 1000} {incr steps} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [expr {$inversions % 2 ? {} : [ports_of $net]}]
    }
    set cell [$driver getInst]
    if {[is_inverter $cell]} {
      incr inversions
    } elseif {![is_buffer $cell]} {
      return {}
    }
    set net [net_of $cell A]
  }
  return {}
}

# What a root carries: its functional clocks from the constraints, and the
# port that its inputs take in shift.
proc root_clocks {root} {
  global block root_cache
  if {[info exists root_cache($root)]} {
    return $root_cache($root)
  }
  set functional {}
  set shift {}
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    set port [get_ports -quiet $root]
    if {$port ne ""} {
      set functional [lmap clock [get_clocks -quiet -of_objects $port] { get_name $clock }]
      set shift [expr {$root eq "scan_clk" ? "scan_clk" : ""}]
    }
  } else {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "$root/$pin_name"]
        if {$pin ne ""} {
          set functional [lmap clock [get_property $pin clocks] { get_name $clock }]
        }
      } elseif {[$iterm isInputSignal] && "scan_clk" in [ports_behind [$iterm getNet]]} {
        set shift scan_clk
      }
    }
  }
  set root_cache($root) [list [join [lsort -unique $functional] ,] $shift]
  return $root_cache($root)
}

# CHAIN FILE
# "chain N length L lockups K", then one flop a line, in shift order.
set listed_chains {}
set line_number 0
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) length (\d+) lockups (\d+)$} $line -> index length lockups]} {
    if {$index != [llength $listed_chains]} {
      fail "chain file line $line_number: chain $index follows chain [expr {[llength $listed_chains] - 1}]"
    }
    lappend listed_chains $index
    set listed_length($index) $length
    set listed_lockups($index) $lockups
    set listed_flops($index) {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $listed_chains] > 0} {
    lappend listed_flops([lindex $listed_chains end]) $name
  } elseif {[string trim $line] ne ""} {
    fail "chain file line $line_number cannot be read: $line"
  }
}
close $stream
foreach index $listed_chains {
  if {[llength $listed_flops($index)] != $listed_length($index)} {
    fail "chain file: chain $index names [llength $listed_flops($index)] flops, not its length $listed_length($index)"
  }
}

# SCAN PORTS
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    incr chain_count
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "port $port is missing"
    }
  }
}
puts $channel "chains $chain_count"
if {$faults || $chain_count == 0} {
  if {$chain_count == 0} {
    fail "no scan_out port in the database"
  }
  finish
}

# TRACE
# Each chain is followed back from its scan_out port: buffers, then an AND
# gate with scan_mode, then flops from QN to SI and lockup latches from Q to
# D, through buffers, until scan_in. A net with one driver makes the backward
# trace unique, where the forward one would meet functional fanout. The
# repair's rebuffering leaves pairs of inverters on some steps, some of them
# shared with the function; a step with an odd number of them fails, because
# the chain would then no longer invert exactly once per flop.
foreach inst [$block getInsts] {
  if {[is_flop $inst] || [is_latch $inst]} {
    set on_chain([$inst getName]) ""
  }
}

for {set index 0} {$index < $chain_count} {incr index} {
  set elements($index) {}
  set gate($index) ""
  set inverter_count($index) 0
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set cell ""
  for {set steps 0} {[set driver [driver_of $net]] ne "NULL" && $steps < 1000} {incr steps} {
    set cell [$driver getInst]
    if {![is_buffer $cell]} break
    set net [net_of $cell A]
  }
  if {$driver eq "NULL" || ![string match AND2* [master_of $cell]]} {
    fail "chain $index: scan_out\[$index\] is not driven through buffers by an AND gate"
    continue
  }
  set net ""
  foreach pin {A B} {
    set pin_net [net_of $cell $pin]
    if {"scan_mode" ni [ports_behind $pin_net]} {
      set net $pin_net
    }
  }
  if {$net eq "" || "scan_mode" ni [concat [ports_behind [net_of $cell A]] [ports_behind [net_of $cell B]]]} {
    fail "chain $index: the output gate [$cell getName] does not take scan_mode on one input and the chain on the other"
    continue
  }
  set gate($index) [$cell getName]

  set reversed {}
  set inverters 0
  set after $gate($index)
  set steps 0
  while 1 {
    if {[incr steps] > 1000000} {
      fail "chain $index: the trace does not end"
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_flop [$driver getInst]] || [is_latch [$driver getInst]]} {
      if {$inverters % 2} {
        set before [expr {$driver eq "NULL" ? "scan_in\[$index\]" : [[$driver getInst] getName]}]
        fail "chain $index: $inverters inverters between $before and $after"
      }
      incr inverter_count($index) $inverters
      set inverters 0
    }
    if {$driver eq "NULL"} {
      set ports [ports_of $net]
      if {$ports ne [list "scan_in\[$index\]"]} {
        set what [expr {$net eq "NULL" ? "an unconnected pin" : "net [$net getName] (ports: [join $ports ,])"}]
        fail "chain $index: the trace ends at $what, not at scan_in\[$index\]"
      }
      break
    }
    set cell [$driver getInst]
    set name [$cell getName]
    set pin [[$driver getMTerm] getName]
    if {[is_buffer $cell] || [is_inverter $cell]} {
      if {[is_inverter $cell]} {
        incr inverters
      }
      set net [net_of $cell A]
      continue
    }
    set after $name
    if {[info exists on_chain($name)] && $on_chain($name) ne ""} {
      fail "chain $index: $name is reached a second time, after its place in chain $on_chain($name)"
      break
    }
    if {[is_flop $cell] && $pin eq "QN"} {
      lappend reversed [list flop $cell]
      set on_chain($name) $index
      set net [net_of $cell SI]
    } elseif {[is_latch $cell] && $pin eq "Q"} {
      lappend reversed [list latch $cell]
      set on_chain($name) $index
      set net [net_of $cell D]
    } else {
      fail "chain $index cannot be traced past $name ([master_of $cell], pin $pin)"
      break
    }
  }
  set elements($index) [lreverse $reversed]
}

# Listed spares belong on no chain, and every other flop on one.
if {[dict size $spares] > 0} {
  set found_faults [spare_faults $block $spares]
  foreach fault [lrange $found_faults 0 9] {
    fail $fault
  }
  if {[llength $found_faults] > 10} {
    fail "[expr {[llength $found_faults] - 10}] more faults of the spare list"
  }
}
set spare_flops 0
foreach name [lsort [array names on_chain]] {
  if {![dict exists $spares $name]} continue
  if {$on_chain($name) ne ""} {
    fail "listed spare $name is on chain $on_chain($name)"
  } else {
    incr spare_flops
  }
}
if {[dict size $spares] > 0} {
  puts $channel "spares [dict size $spares] listed, $spare_flops flops of them on no chain"
}

set lost_flops {}
set lost_latches {}
foreach name [lsort [array names on_chain]] {
  if {$on_chain($name) ne "" || [dict exists $spares $name]} continue
  if {[is_flop [$block findInst $name]]} {
    lappend lost_flops $name
  } else {
    lappend lost_latches $name
  }
}
if {[llength $lost_flops] > 0} {
  fail "[llength $lost_flops] scan flops are on no chain, first [lindex $lost_flops 0]"
}
foreach name $lost_latches {
  fail "latch $name is on no chain"
}

# SEGMENTS AND LOCKUP LATCHES
# A segment is a run of flops on one clock tree and edge. Every change of
# tree or edge needs a lockup latch, which must hang on the launching flop's
# stitched clock net (LOCKUP_CLOCK=stitched) or on its leaf net (leaf).
proc edge_of {inversions} {
  expr {$inversions % 2 ? "falling" : "rising"}
}

for {set index 0} {$index < $chain_count} {incr index} {
  set segments($index) {}
  set launch ""
  set latch ""
  set segment ""
  set cells {}
  foreach element $elements($index) {
    lassign $element kind cell
    set name [$cell getName]
    lassign [clock_of $cell] root stitched leaf inversions
    if {$root eq ""} {
      fail "chain $index: the clock of $name comes from no cell or port"
    }
    if {$kind eq "latch"} {
      if {$launch eq ""} {
        fail "chain $index: lockup latch $name has no flop before it"
      } elseif {$latch ne ""} {
        fail "chain $index: lockup latch $name follows lockup latch [$latch getName]"
      } else {
        lassign [clock_of $launch] launch_root launch_stitched launch_leaf
        set wanted [expr {$lockup_clock eq "leaf" ? $launch_leaf : $launch_stitched}]
        set found [expr {$lockup_clock eq "leaf" ? $leaf : $stitched}]
        if {$found ne $wanted || $root ne $launch_root} {
          fail "chain $index: lockup latch $name is clocked by $leaf (stitched net $stitched, tree $root),\
            not by the $lockup_clock clock net $wanted of the launching flop [$launch getName] (tree $launch_root)"
        }
      }
      set latch $cell
      continue
    }
    set key [list $root [edge_of $inversions]]
    if {$segment ne "" && $segment ne $key && $latch eq ""} {
      fail "chain $index passes from [join $segment { }] to [join $key { }] between [$launch getName] and $name\
        without a lockup latch"
    }
    if {$segment ne $key || $latch ne ""} {
      if {$cells ne ""} {
        lappend segments($index) [list $segment $opening $cells]
      }
      set segment $key
      set opening $latch
      set cells {}
    }
    lappend cells $cell
    set launch $cell
    set latch ""
  }
  if {$cells ne ""} {
    lappend segments($index) [list $segment $opening $cells]
  }
}

# COMPARISON WITH THE CHAIN FILE
if {[llength $listed_chains] != $chain_count} {
  fail "the chain file lists [llength $listed_chains] chains, the database has $chain_count"
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {![info exists listed_flops($index)]} continue
  set flops {}
  set latches 0
  foreach element $elements($index) {
    lassign $element kind cell
    if {$kind eq "flop"} {
      lappend flops [$cell getName]
    } else {
      incr latches
    }
  }
  if {[llength $flops] != $listed_length($index)} {
    fail "chain $index has [llength $flops] flops in the database, $listed_length($index) in the chain file"
  }
  if {$latches != $listed_lockups($index)} {
    fail "chain $index has $latches lockup latches in the database, $listed_lockups($index) in the chain file"
  }
  set differing 0
  set first ""
  set places [expr {max([llength $flops], [llength $listed_flops($index)])}]
  for {set place 0} {$place < $places} {incr place} {
    set traced [lindex $flops $place]
    set listed [lindex $listed_flops($index) $place]
    if {$traced ne $listed} {
      incr differing
      if {$first eq ""} {
        set first "place $place: the database has [expr {$traced eq "" ? "no flop" : $traced}],\
          the chain file has [expr {$listed eq "" ? "no flop" : $listed}]"
      }
    }
  }
  if {$differing > 0} {
    fail "chain $index differs from the chain file at $differing places, first at $first"
  }
}

# SCAN DESCRIPTION
# DEF has one PARTITION a chain and no field for clocks, so each chain is its
# own partition, and its clocks and edges go into comments: one block before
# the chain and one line at the head of each segment.
set stream [open $scandef w]
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream ""
puts $stream "# Generated by scripts/scan_description.tcl from $database."
puts $stream "# Every chain is its own partition, so no flop may move to another chain."
puts $stream "# A segment is a run of flops on one clock tree, named by the cell at its"
puts $stream "# root, with the functional clocks that the root carries and the clock that"
puts $stream "# it takes in shift. SDFH flops capture on the rising edge of CLK and pass"
puts $stream "# QN, so the chain inverts at every flop. A lockup latch (BITS 0) is open"
puts $stream "# while its CLK is low and adds no bit."
puts $stream ""
puts $stream "SCANCHAINS $chain_count ;"
for {set index 0} {$index < $chain_count} {incr index} {
  set flop_count 0
  set latch_count 0
  foreach element $elements($index) {
    if {[lindex $element 0] eq "flop"} {
      incr flop_count
    } else {
      incr latch_count
    }
  }
  puts $stream ""
  puts $stream "# chain_$index: scan_in\[$index\] to scan_out\[$index\] through $gate($index),\
    flops $flop_count, lockup latches $latch_count, segments [llength $segments($index)],\
    inverters on the steps $inverter_count($index) (in pairs)"
  set number 0
  foreach segment $segments($index) {
    lassign $segment key latch cells
    lassign $key root edge
    lassign [root_clocks $root] functional shift
    incr number
    if {$latch ne ""} {
      lassign [clock_of $latch] latch_root latch_stitched latch_leaf inversions
      puts $stream "#   lockup [$latch getName] on $latch_leaf (stitched net $latch_stitched, tree $latch_root),\
        open while the root is [expr {$inversions % 2 ? "high" : "low"}]"
    }
    puts $stream "#   segment $number: [llength $cells] flops on tree $root, functional\
      [expr {$functional eq "" ? "none" : $functional}], shift [expr {$shift eq "" ? "none" : $shift}],\
      capture on the $edge edge, first [[lindex $cells 0] getName], last [[lindex $cells end] getName]"
    if {$functional eq ""} {
      fail "chain $index: no functional clock reaches the tree root $root"
    }
    if {$shift ne "scan_clk"} {
      fail "chain $index: the tree root $root does not take scan_clk"
    }
    puts $channel "chain $index segment $number: [llength $cells] flops, tree $root, $functional, shift $shift, $edge edge"
  }
  puts $stream "- chain_$index"
  puts $stream "  + PARTITION chain_$index"
  puts $stream "  + START PIN scan_in\[$index\]"
  puts $stream "  + ORDERED"
  set number 0
  foreach element $elements($index) {
    lassign $element kind cell
    if {$kind eq "latch"} {
      puts $stream "    [$cell getName] ( IN D ) ( OUT Q ) ( BITS 0 )"
      continue
    }
    set segment [lindex $segments($index) $number]
    if {$cell eq [lindex $segment 2 0]} {
      incr number
      lassign [lindex $segment 0] root edge
      lassign [root_clocks $root] functional shift
      puts $stream "    # segment $number: $root, functional $functional, shift $shift, capture on the $edge edge"
    }
    puts $stream "    [$cell getName] ( IN SI ) ( OUT QN )"
  }
  puts $stream "  + STOP PIN scan_out\[$index\] ;"
}
puts $stream ""
puts $stream "END SCANCHAINS"
puts $stream ""
puts $stream "END DESIGN"
close $stream
puts $channel "scan description $scandef"

finish
