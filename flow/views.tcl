set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build/9_final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the ports' driving cell into every arc, so the
# views are written from a copy of the constraints without set_driving_cell.
file mkdir $build/views
set source [open $::env(SDC_FUNC)]
set copy [open $build/views/psrx_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $build/views/psrx_views.sdc
read_spef $build/9_final.spef

# VIEWS
write_timing_model -library_name psrx_$corner $build/views/psrx_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/psrx.lef
}
