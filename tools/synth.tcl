set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set out $::env(SYNTH_OUT)
source flow/settings.tcl

# LIBRARIES
# LVT comes first, so it sets the units and gives every flop (RVT and SLVT
# sequential libraries are not read at all). Macro views come last.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  if {$vt eq "LVT"} {
    read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $libdir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# The flow's list bars flops without a scan twin, so that the scan swap after
# the floorplan finds an SDFH for every register.
set_dont_use $synth_dont_use_cells
set_thread_count $::env(THREADS)

# REGISTERS
# Registers stay one to one with the RTL, in its polarity, so that the sign-off
# checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) -ignore_assertions {*}$::env(RTL_FILES)
link_design
set_dont_touch [get_cells -hierarchical *u_icg]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
