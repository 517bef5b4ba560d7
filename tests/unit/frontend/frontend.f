rtl/psrx_pkg.sv
rtl/psrx_sram_256x256.sv
tb/models/fakeram7_256x256.sv
rtl/psrx_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/psrx_divider.sv
rtl/psrx_zc_rom.sv
rtl/psrx_zc_gen.sv
rtl/psrx_chest.sv
rtl/psrx_ingress.sv
rtl/psrx_ce_memory.sv
rtl/psrx_equalizer_recip_rom.sv
rtl/psrx_equalizer.sv
rtl/psrx_frontend.sv
tests/unit/frontend/tb_frontend.sv
