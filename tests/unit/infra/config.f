rtl/psrx_pkg.sv
rtl/psrx_sync.sv
rtl/psrx_reset_sync.sv
rtl/psrx_clock_buffer.sv
rtl/psrx_clock_mux.sv
rtl/psrx_clock_reset.sv
rtl/psrx_clock_gate.sv
rtl/psrx_sram_256x256.sv
rtl/psrx_axil_slave.sv
rtl/psrx_desc_queue.sv
rtl/psrx_desc_check.sv
rtl/psrx_config.sv
rtl/psrx_ingress.sv
tb/models/BUFx4_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x2_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x256.sv
tests/unit/infra/tb_config.sv
