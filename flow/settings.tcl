# CELLS
# Barred in synthesis and in every repair: the kit's weakest sizes, which
# crowd the pins, and flops without a scan twin. Synthesis also leaves scan
# flops, clock gates and latches to the RTL and the scan steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG* DHL* DLL*}]

# FLOORPLAN
set core_utilization 0.56
set die_aspect 1.25                     ;# width over height
set core_margin 2.16
set frozen_core {288.846 230.04}        ;# core width and height at the RTL freeze, um
set scan_swap_growth 0.0729             ;# SDFHx1 over DFFHQNx1, um2 a flop
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 14                        ;# shorter row pieces beside a macro get no tap
set macro_halo_pin 3.0
set macro_halo_back 1.0
set macro_halo_end 1.0

# Macro slots. Each row: slot, master, instance pattern, orientation. Pins
# sit on the west edge of every macro, so MY turns them east.
set macro_slots {
  re_buffer0    fakeram7_256x256 *g_buffer*0*.u_buffer.*  MY
  re_buffer1    fakeram7_256x256 *g_buffer*1*.u_buffer.*  MY
  ce_memory     fakeram7_256x256 *u_ce_memory.*           MY
  idft0         fakeram_256x128  *g_macro*0*.u_sram.*     MY
  idft1         fakeram_256x128  *g_macro*1*.u_sram.*     MY
  llr_a         fakeram7_2048x39 *u_llr_a.*               MY
  llr_b         fakeram7_2048x39 *u_llr_b.*               R0
  extrinsic_x   fakeram7_2048x39 *u_extrinsic_x.*         MY
  extrinsic_y   fakeram7_2048x39 *u_extrinsic_y.*         R0
}
# Columns west to east, and the weights of the channels between them. The
# decoder's macros form two facing pairs, the LLR memories around the logic
# that loads and reads them and the extrinsic memories around the crossbar,
# with LLR B and extrinsic X back to back.
set macro_columns {{re_buffer0 re_buffer1} ce_memory {idft0 idft1} llr_a {llr_b extrinsic_x} extrinsic_y}
set macro_gaps {1.0 1.0 1.0 1.5 1.5}
set fabric_strip 16.0                   ;# east of extrinsic Y, for the fabric ports' logic

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.8 offset 1.5}   ;# three times the core's, see the power grid
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
# The M8 pair sits in the gap between two M6 pairs and repeats every fourth
# M6 period, so that no M6 strap of the other net crosses an M8 strap and
# blocks its stacked vias down to M5. At a pitch of 20 um one M8 strap in
# five lost every via that way, which took the VSS drop to 7.6%.
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 3.092}
set m9_strap {width 1.6 spacing 1.0 pitch 20.0 offset 5.0}
set bump_pitch 40.0
set m6_m7_cut_pitch {0.34 0.08}
set m5_m8_cut_rows 2
set m8_m9_cut_pitch 0.114

# PLACEMENT
set place_density 0.62
set place_seed 1

# REPAIR MARGINS, ps
# Setup and hold margins of the repairs after the clock trees (placement
# estimates), on the global routes and on the extracted wires of the routed
# database.
set setup_margin_cts 10
set setup_margin_route 5
set setup_margin_routed 5
set hold_margin_cts 5
set hold_margin_route 5
set hold_margin_routed 8

# SCAN
set scan_chains 16
set scan_swap_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_latch DLLx1_ASAP7_75t_L
set clock_mux_master AO22x2_ASAP7_75t_SL
set forward_delay_cell BUFx2_ASAP7_75t_L   ;# ahead of the cfg_clk_out port buffer
set sram_far_um 20.0                    ;# an SRAM this far from a register clocks two levels up
set scan_out_gate AND2x2_ASAP7_75t_L       ;# scan_out = last flop and scan_mode
set scan_out_buffer BUFx4f_ASAP7_75t_L
# A chain visits the domains in this order. Each step (fe to cfg, cfg to core,
# core to fab) is a crossing that the functional constraints bound, so the
# shift path through it stays timed in functional mode too.
set scan_clock_order {fe_clk cfg_clk core_clk fab_clk}

# PART
# A part other than the 900 MHz one names a file of its own settings in
# PART_SETTINGS, read after these: the 1 GHz grade's is
# flow/psrx_1g_settings.tcl.
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}
