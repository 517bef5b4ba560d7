source [file dirname [info script]]/common.tcl
load_stage 3_scan_swap

# M8 and M9 carry only the mesh and have no resistance in the kit's values;
# give them the extraction rules' figures so that grid analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict with m5_strap {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m8_strap {
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m9_strap {
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run across, so the mesh comes down on the M5 straps, through
# pads on M6 and M7 where no strap is. pdngen's V6 cuts are too close for the
# deck unless spread, and a full-height array under the 1.6 um M8 strap makes
# M6 pads taller than the deck's 640 nm, so the stack keeps two rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows $m5_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# Macro supplies are M4 rails; M5 straps over each macro reach them, the
# core's M6 straps and, through pads, the M8 mesh above. Sign-off draws each
# macro's current at its centre, and at the core's strap pitch the 0.12 um
# straps near that point took the IDFT memories 10 mV past the cells around
# them, so the straps over macros are three times as dense.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $macro_masters] -name macros -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -starts_with POWER
dict with macro_m5_strap {
  add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch -max_rows $m5_m8_cut_rows

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_pdn
