source [file dirname [info script]]/common.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SWAP
# SDFH has two more pins than DFFHQN, so each flop is made anew under its own
# name with CLK, D and QN on the same nets. It keeps its function with SE low,
# and SI stays open until the stitch.
proc replace_flop {inst master scan_en} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
}

set swapped 0
set growth 0.0
set dbu [$block getDefUnits]
foreach {plain scan} $scan_swap_pairs {
  set scan_master [$db findMaster $scan]
  set plain_master [$db findMaster $plain]
  set step [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / double($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} continue
    replace_flop $inst $scan_master $scan_en
    incr swapped
    set growth [expr {$growth + $step}]
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "no scan twin: [$inst getName] [[$inst getMaster] getName]"
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "SCAN swapped $swapped flops to SDFH, [format %.1f $growth] um2 more"

save_stage 3_scan_swap
