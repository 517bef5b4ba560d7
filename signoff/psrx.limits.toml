kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram_256x128 = 3.0
fakeram7_2048x39 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.0667]

[[timing.clock]]
name = ["cfg_clk_out"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.0667]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.2442]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.010, 0.0563]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["fe_re_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["fab_so_*", "fab_si_*", "fab_db_*"]
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]

[[timing.port]]
name = ["cfg_axi_*", "cfg_irq"]
modes = ["func"]
input_ns = [0.0, 1.11]
output_ns = [0.0, 1.11]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_decode_cycles"
max = 100000

# Outline frozen at the RTL freeze: die 293.166 x 234.360 um.
[[goal]]
figure = "die_area_um2"
max = 68707
