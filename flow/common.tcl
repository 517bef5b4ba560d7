set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set_dont_use $dont_use_cells

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc load_stage {name} {
  read_db $::build/$name.odb
}

proc read_constraints {mode} {
  read_sdc $::env(SDC_[string toupper $mode])
  source $::platform/setRC.tcl
}
