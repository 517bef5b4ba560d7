rtl/psrx_sync.sv
rtl/psrx_reset_sync.sv
rtl/psrx_clock_buffer.sv
rtl/psrx_clock_mux.sv
rtl/psrx_clock_reset.sv
rtl/psrx_clock_gate.sv
tb/models/BUFx4_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x2_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tests/unit/order/tb_gate_order.sv
