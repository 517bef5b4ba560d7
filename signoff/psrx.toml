include = ["signoff/psrx.limits.toml", "signoff/psrx.power.toml"]
design = "design.json"

[vars]
sdc_func = "constraints/psrx_func.sdc"
sdc_shift = "constraints/psrx_shift.sdc"
layout = "build/psrx"

[files]
synth = "$layout/1_synth.v"
def = "$layout/9_final.def"
gds = "$layout/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["$sdc_func"]

[[mode]]
name = "shift"
sdc = ["$sdc_shift"]

# SCAN PORT BUDGETS
# The chains carry no functional data, but once stitched the scan ports lead
# to and from flops in functional mode too. The functional constraints give
# them 100 ps against core_clk, which the locked limits leave unset.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to SDFH after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL and rewired by the stitch"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data for half a cycle where a chain passes from one clock tree to another"
