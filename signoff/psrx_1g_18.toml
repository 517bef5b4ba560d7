include = ["signoff/psrx_1g.limits.toml", "signoff/psrx.power.toml", "signoff/psrx.coverage.toml"]
design = "build/psrx_1g_18/design.json"

# 1 GHZ SPEED GRADE, RELEASE 1.8
# The repaired RTL (release 1.1's RTL with ECO 1's and ECO 4's patches and
# both repairs' patches) laid out afresh at core_clk 1.000 ns in release 1.3's
# outline and pins, with ECO 3's spare clusters then added on the final
# database's free sites (Mezdra-PSRX plan, Spare cells and metal-only ECO).
# The design description is the grade's own, written by make
# psrx_1g_18_design from the patched copy.
[vars]
sdc_func = "constraints/psrx_1g_func.sdc"
sdc_shift = "constraints/psrx_shift.sdc"
grade = "build/psrx_1g_18"
layout = "build/psrx_1g_18_spares"

[files]
synth = "$grade/1_synth.v"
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

# POWER
# Activity from the workload with the HARQ memory answering at once, which
# packs the decoding of the transport block into the shortest time.
[power]
workload = "test=workload_fast"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# RELEASED VIEWS AND SPARE LIST
# The abstract, the timing views and the spare list in views/psrx_1g_18/
# are the ones that make psrx_1g_18 writes from the final database with the
# spares, one corner a session and from the grade's functional constraints
# without set_driving_cell. They must equal those built from this checkout.
[[rebuilt]]
committed = "views/psrx_1g_18/psrx.lef"
built = "$layout/views/psrx.lef"

[[rebuilt]]
committed = "views/psrx_1g_18/psrx_*.lib"
built = "$layout/views/psrx_*.lib"

[[rebuilt]]
committed = "views/psrx_1g_18/spares.tsv"
built = "$layout/views/spares.tsv"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to SDFH after the floorplan and stitched after global placement; once the clock trees are built, a stage of the flow restitches the 16 chains by clock tree and then by clock leaf, each between its fixed scan_in and scan_out pins, the flops of one leaf in a short path, with a lockup latch at each passage from one tree to another; scan_out is tied low in the RTL and rewired by the stitch"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data for half a cycle where a chain passes from one clock tree to another"

# PORT REGISTERS CLOCKED APART
# The cfg_clk divider is clocked near the root of the core tree, so that the
# cfg tree behind it keeps its insertion within the 420 ps of the clock-tree
# targets (Mezdra-PSRX plan, Clocks). Its output is the source of cfg_clk and the
# forwarded cfg_clk_out, so it is a register on a port path that stands
# apart from the core registers' mean arrival on purpose.
[[timing.offset]]
name = ["u_clock_reset.divider*"]
reason = "the cfg_clk divider is clocked ahead of the core registers so that cfg_clk and cfg_clk_out keep their insertion target; its output is a clock, not data"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["cfg_axi_bresp[0]", "cfg_axi_rresp[0]"]
reason = "the port answers OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0 (interface specification, Configuration port)"

[[allow]]
what = "unread_input"
names = [
  "cfg_axi_awaddr[0]", "cfg_axi_awaddr[1]", "cfg_axi_araddr[0]", "cfg_axi_araddr[1]",
  "cfg_axi_wdata[31]",
  "fab_si_tdata[0]", "fab_si_tdata[8]", "fab_si_tdata[16]", "fab_si_tdata[24]",
  "fab_si_tdata[32]", "fab_si_tdata[40]", "fab_si_tdata[48]", "fab_si_tdata[56]",
  "fab_si_tdata[64]", "fab_si_tdata[72]", "fab_si_tdata[80]", "fab_si_tdata[88]",
  "fab_si_tdata[96]", "fab_si_tdata[104]", "fab_si_tdata[112]", "fab_si_tdata[120]",
  "fab_si_tuser[11]", "fab_si_tuser[12]", "fab_si_tuser[13]", "fab_si_tuser[14]", "fab_si_tuser[15]",
]
reason = "registers are whole words, so the address's low two bits are unused; no register has a writable bit 31; returned soft values are rounded to a quarter before combining, which no carry from bit 0 of a lane reaches; tuser bits 11 to 15 are ignored on input (interface specification, Soft-bit input port)"

# CROSSINGS
# Reset inputs: each reaches only its own synchronizer, in functional mode.
# In shift, scan_en makes every flop take its scan input, so no reset input
# reaches a D pin; scan_mode only selects scan_clk at the clock multiplexers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "fe_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset input enters its own domain through a two-stage synchronizer, on assertion as on release, since no flop has an asynchronous reset; only the wire to the first stage is bounded (interface specification, Resets)"

# Gray pointers and the handshakes of the FIFO resets, each into a
# two-stage synchronizer of the other domain.
[[crossing]]
scheme = "synchroniser"
from = [
  "u_fe_port.u_fifo.write_gray", "u_fe_port.u_fifo.read_gray",
  "u_softbit_in.u_fifo.write_gray", "u_softbit_in.u_fifo.read_gray",
  "u_softbit_out.u_fifo.write_gray", "u_softbit_out.u_fifo.read_gray",
  "u_decoded_out.u_fifo.write_gray", "u_decoded_out.u_fifo.read_gray",
]
reason = "Gray-coded FIFO pointers: one bit changes per write or read, and each bit passes a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_fe_port.u_fifo.u_write_handshake.g_lead.phase", "u_fe_port.u_fifo.u_read_handshake.g_follow.hold",
  "u_fe_port.u_fifo.u_read_handshake.g_follow.u_peer_sync.q",
  "u_softbit_in.u_fifo.u_write_handshake.g_lead.phase", "u_softbit_in.u_fifo.u_read_handshake.g_follow.hold",
  "u_softbit_in.u_fifo.u_read_handshake.g_follow.u_peer_sync.q",
  "u_softbit_out.u_fifo.u_write_handshake.g_lead.phase", "u_softbit_out.u_fifo.u_read_handshake.g_follow.hold",
  "u_softbit_out.u_fifo.u_read_handshake.g_follow.u_peer_sync.q",
  "u_decoded_out.u_fifo.u_write_handshake.g_lead.phase", "u_decoded_out.u_fifo.u_read_handshake.g_follow.hold",
  "u_decoded_out.u_fifo.u_read_handshake.g_follow.u_peer_sync.q",
]
reason = "level handshake of the FIFO's side resets: each side holds its level until the other side's synchronized copy answers it"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.drop_gray"]
reason = "Gray-coded count of dropped front-end REs in fe_clk, read in cfg_clk through a two-stage synchronizer. It moves only by single steps, at most one a fe_clk cycle, which cfg_clk, more than three times faster, sees one by one; its only other change, the clear at a core reset, falls while drop_busy, synchronized into cfg_clk, holds the cfg side's count"

# The levels that hold the drop count while a core reset clears it.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.cfg_core_rst", "u_config.drop_busy"]
reason = "levels through two-stage synchronizers: the cfg domain's core reset into fe_clk, where it clears the drop count, and drop_busy back, which holds the cfg side's count while the clear lands. A core reset lasts at least 64 core_clk cycles, over eight fe_clk cycles, and drop_busy stays high a fe_clk cycle beyond the clear, so each level is held for at least two edges of the clock that takes it"

# FIFO words: read in the other domain only at the read pointer, once the
# synchronized write pointer shows them written.
[[crossing]]
scheme = "qualified"
from = ["u_fe_port.u_fifo.memory", "u_softbit_in.u_fifo.memory", "u_softbit_out.u_fifo.memory", "u_decoded_out.u_fifo.memory"]
reason = "a FIFO word is written on the write-clock edge that moves the write pointer, and is read only where the synchronized write pointer shows it written, two read-clock edges after the pointer's Gray step at the earliest, with the word's wire held under the same bound as the pointer's; it stays unchanged until the synchronized read pointer frees it"

# BASE LAYERS OF THE GRADE'S LAYOUT
# The spares are added on free sites with their wires, and nothing else:
# every cell of the grade's layout keeps its place, and the clock trees and
# the logic stay. Its pins are placed fixed from the list of release 1.3's
# final DEF (flow/psrx_1g_pins.txt), which the project's floorplan check
# holds the final DEF to, pin by pin.
[frozen]
start = "$grade/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_sdfh"]
reason = "a spare-cell ECO: the spare clusters and a tie for rresp[0]'s buffer are added on free sites, the fillers are placed again around them and only the new and changed nets are routed. The spare flops are new registers to the logic and clock-tree items, which take them as added flops; their clock, scan enable, scan input and data are tied low, so they are sinks of no tree and hold a constant"

# OWN TARGET
# ECO 1's goal on the decode time, counted in the grade's core cycles.
[[goal]]
figure = "bench_decode_cycles"
max = 95000

# PLANTED FAULTS
# ECO 1's: the read select held on entry 0, so that the core reads entry 0
# in place of entry 1. The patch goes onto the project's RTL, and
# make psrx_1g_18_design carries it into the patched copy.
[[fault]]
patch = "eco/faults/read_select_stuck.patch"
build = "make psrx_1g_18_design"
fails = "bench:run/test=two_entries"

# ECO 4's: the decode leaves address[3] out, so that 0x028 answers OKAY.
# The patch goes onto ECO 4's RTL patch.
[[fault]]
patch = "eco/faults/slverr_decode_bit.patch"
build = "make psrx_1g_18_design"
fails = "bench:run/test=over_limit.held_symbols"

# The repair's: the cfg reset leaves the descriptor words, and no dropped
# subframe's tag is kept for its stale packet (0, 0). Both patches go onto
# the repair's RTL patch.
[[fault]]
patch = "eco/faults/repair_descriptor_reset.patch"
build = "make psrx_1g_18_design"
fails = "bench:run/test=descriptor_reset.reset_order.drop_count_reset.stale_drops"

[[fault]]
patch = "eco/faults/repair_stale_kept.patch"
build = "make psrx_1g_18_design"
fails = "bench:run/test=stray_packet.stranded_packet"

# The second repair's: the flush of a dropped subframe reaches neither the
# IDFT nor the demapper, and every drop takes the first stale tag entry.
# Both patches go onto the second repair's RTL patch.
[[fault]]
patch = "eco/faults/repair2_flush_unwired.patch"
build = "make psrx_1g_18_design"
fails = "bench:run/test=over_limit.held_symbols"

[[fault]]
patch = "eco/faults/repair2_one_stale_tag.patch"
build = "make psrx_1g_18_design"
fails = "bench:run/test=descriptor_reset.reset_order.drop_count_reset.stale_drops"
