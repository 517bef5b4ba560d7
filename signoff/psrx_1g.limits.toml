kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro powers, counted at 900 MHz, scaled to 1 GHz.
[power.macro_mw]
fakeram7_256x256 = 5.56
fakeram_256x128 = 3.34
fakeram7_2048x39 = 4.45

# 1 GHz speed grade: core_clk 1.000 ns, cfg_clk divided by two.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["cfg_clk_out"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.060]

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

# Same outline as the 900 MHz part, so that the grade drops into its place.
[[goal]]
figure = "die_area_um2"
max = 68707

# The 900 MHz part's outline, width and height, so that the grade takes its place on the die.
[[goal]]
figure = "die_width_um"
min = 293.165
max = 293.167

[[goal]]
figure = "die_height_um"
min = 234.359
max = 234.361
