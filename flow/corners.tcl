set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# The tree, the repairs and the final reports see the slow and the fast
# corner at once. The SRAM views are typical only and serve both.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set_dont_use $dont_use_cells

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc load_stage {name} {
  read_db $::build/$name.odb
}

# Wire values for estimates: the platform's for signals, M5 for clocks,
# where the tree is routed, instead of the platform's 51 ohm/um.
proc read_constraints {mode} {
  read_sdc $::env(SDC_[string toupper $mode])
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A session holds one mode at a time. The mode pins go free before the other
# mode's constraints set them again. Deleting the clocks leaves the
# functional bounds on the reset inputs in place; identity multicycles with
# -reset_path clear them, so that shift checks those inputs as sign-off does.
proc use_mode {mode} {
  delete_clock [all_clocks]
  foreach port {scan_mode scan_en} {
    catch {unset_case_analysis [get_ports $port]}
  }
  read_constraints $mode
  if {$mode eq "shift"} {
    set_multicycle_path 1 -setup -from [all_inputs] -reset_path
    set_multicycle_path 0 -hold -from [all_inputs] -reset_path
  }
}

# Hold buffers are listed for the project's hold report by the name that
# repair gives them, since setup repair inserts a few of its own as well.
proc list_hold_buffers {file} {
  set channel [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      puts $channel [$inst getName]
      incr count
    }
  }
  close $channel
  puts "LIST $file: $count hold buffers"
}
