Mezdra-PSRX integration notes
=============================

``psrx`` is the PSSCH receiver of the LTE-V2X sidelink modem. It is one flat
hard block in ASAP7, clocked at 900 MHz (core_clk, 1.111 ns), with nine SRAM
macros and 85,285 placed standard cells (the routed database of run
psrx_release_6052ca8). The top places it whole, connects its pins on the
west, east and south edges, and feeds its supply from above onto the M9
straps. The ports and registers are specified in the interface note
(Mezdra-PSRX interface), and the floorplan and clocking are derived in the
plan (Mezdra-PSRX plan). These notes give what chip integration needs beside
them.

Every figure below names its source. Most are those of run
psrx_release_6052ca8, the full sign-off run on the GDS of commit 6052ca8,
and of the project's scripts on the routed database of that run.

Release 1.8
-----------

Release 1.8 replaces release 1.7 in both parts with layouts of RTL that
carries a second repair (interface note, Front-end port, Soft-bit output
port and Soft-bit input port). The list of release 1.7 below still holds,
with release 1.8's views and hand-offs in place of release 1.7's. For the
top:

- Outline, pins and pin order are release 1.7's, which are release 1.3's.
  The block is laid out afresh, so its timing views, clock insertion and
  parasitics are new: use views/psrx_18/ for the 900 MHz part and
  views/psrx_1g_18/ for the grade, and the hand-off of each (README,
  Hand-off). The LEF is release 1.7's.
- When a subframe ends at the front end while fab_so holds its values, the
  data symbol whose demapping had begun still leaves fab_so to its end
  under that subframe's tag, and its later symbols are dropped. Software
  sees that subframe reported with cause 1, so what the HARQ memory kept of
  it can be discarded; the block itself never takes those values for a
  later subframe.
- The block discards the packet (0, 0) of every combined subframe dropped
  before its report reaches TB_STATUS, however many such drops wait behind
  one decode.

Release commit: dd215d2 (release run psrx_release_dd215d2), signed off:
SIGNOFF PASS with the release bars for both parts (signoff/psrx_18.toml,
signoff/psrx_1g_18.toml). The hand-offs are written from the release
databases, in ``build/psrx_18/handoff`` and
``build/psrx_1g_18_spares/handoff``. Figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz part
     - 1 GHz grade
   * - Placed standard cells (taps and fill excluded)
     - 84,266
     - 87,353 (ECO 3's spares included)
   * - Setup, func, SS / TT / FF (sign-off)
     - +69.6 / +244.3 / +293.7 ps
     - +71.2 / +243.0 / +284.2 ps
   * - Hold, worst of both modes, SS / TT / FF (sign-off)
     - +18.2 / +10.0 / +2.5 ps
     - +17.3 / +11.6 / +5.8 ps
   * - Hold buffers (hold report)
     - 3,342, 2.01% of cell area
     - 4,022, 2.38%
   * - Scan chain lengths
     - 1,105 to 1,106
     - 1,105 to 1,106
   * - Static IR drop
     - 2.18%
     - 2.76%
   * - Power at the workload, TT
     - 82.42 mW
     - 91.52 mW

The 900 MHz part's least hold margin, +2.5 ps at FF, is on a scan step
inside the block. The advice of release 1.7 below on timing the block's
edges flat at FF holds for both parts.

Release 1.7
-----------

Release 1.7 replaces releases 1.3 (900 MHz) and 1.6 (1 GHz grade) with
layouts of the repaired RTL (interface note, Order where requests meet,
Soft-bit input port and Resets). For the top:

- Outline, pins and pin order are release 1.3's, pin for pin, in both
  parts. The block is laid out afresh, so its LEF obstructions, timing
  views, clock insertion and parasitics are new: use views/psrx_17/ for the
  900 MHz part and views/psrx_1g_17/ for the grade, and the hand-off of
  each (README, Hand-off).
- The grade keeps SLVERR on unmapped configuration addresses (now in the
  RTL, not a metal change) and ECO 3's 155 spare clusters, listed in its
  hand-off's spare list. The 900 MHz part answers OKAY to every access, as
  before, and has no spares.
- Software sees every transport block report, including decode = 0
  subframes that end in error, in the order the subframes started. When
  more than two subframes end in error during one decode, their reports
  come in any order among themselves and against the decoding transport
  block, and none is lost. After cfg_rst_n the descriptor words read 0,
  and a front-end reset leaves DROP_COUNT as it is.
- The HARQ memory must finish a packet that it has begun, also after a
  drop or a core reset; the block discards a stale one (interface note,
  Soft-bit input port).
- The 900 MHz part's crossings into and out of core_clk are held to 951 ps
  in its constraints, against 1,000 ps in release 1.3. A top that times the
  block flat takes the hand-off's constraints.

Release commit: ef5bf8b (release run psrx_release_ef5bf8b), signed off:
SIGNOFF PASS with the release bars for both parts (signoff/psrx_17.toml,
signoff/psrx_1g_17.toml). The hand-offs are written from the release
databases, in ``build/psrx_17/handoff`` and
``build/psrx_1g_17_spares/handoff``. Figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz part
     - 1 GHz grade
   * - Placed standard cells (taps and fill excluded)
     - 83,626
     - 86,083 (ECO 3's spares included)
   * - Setup, func, SS / TT / FF (sign-off)
     - +57.5 / +282.2 / +325.5 ps
     - +35.1 / +234.2 / +272.5 ps
   * - Hold, worst of both modes, SS / TT / FF (sign-off)
     - +22.8 / +13.3 / +5.6 ps
     - +23.6 / +12.5 / +5.2 ps
   * - Hold buffers (hold report)
     - 3,058, 1.89% of cell area
     - 3,697, 2.26%
   * - Scan chain lengths
     - 1,098 to 1,100
     - 1,098 to 1,099
   * - Static IR drop
     - 2.31%
     - 2.53%
   * - Power at the workload, TT
     - 82.55 mW
     - 91.46 mW

Hold at FF inside the block is the least margin, about 5 ps after the 10
ps hold uncertainty. The views carry the block's clock insertion, but a
top that times the block flat sees its own clock arrivals at the block's
pins, so the paths into and out of the block are best timed flat at FF as
well as with the views.

The figures of the sections below are those of the releases that they
name.

Spare cells and the metal-only ECO (releases 1.5 and 1.6)
----------------------------------------------------------

Release 1.5 is release 1.4 with spare cells in its base layers (ECO 3), and
release 1.6 is release 1.5 with one change made in metal alone (ECO 4):
the configuration port answers SLVERR to an address that no register holds
(Mezdra-PSRX interface, Configuration port). Both keep release 1.4's ports,
pins, pin order, outline, clocks and constraints, so they drop into its
place (Mezdra-PSRX plan, Spare cells and metal-only ECO). What differs for
the top:

- Spares: 155 clusters of 10 cells (1,550 cells, 185.3 um2), each with its
  own tie-low and tie-high, on a 17 um grid and nine more around the
  configuration port's slave. Their list, with each spare's type, place,
  cluster and nearest unit, is in the hand-off (psrx_spares.tsv) and in
  views/psrx_1g_spares/ and views/psrx_1g_metal/. Spares are dont_touch,
  their outputs open; they are no clock sinks and on no chain.
- Responses: a master that takes bresp or rresp to be always OKAY sees no
  difference with release 1.6 on mapped addresses. One that relied on
  OKAY from an unmapped address gets SLVERR there.
- Timing views: each release has its own Liberty at SS, TT and FF
  (views/psrx_1g_spares/, views/psrx_1g_metal/). In release 1.6 bresp[1]
  and rresp[1] are timed outputs of the cfg_clk registers, through the
  port buffers that release 1.5 already has on every output.
- Scan: release 1.6 puts one spare flop into the chain of a cfg_clk leaf,
  so that chain is one flop longer and its later bits are inverted once
  more; its hand-off's scan description gives the order.
- Masks: release 1.6 changes eight masks, M2 to M5 and the vias V1 to V4
  (runs/psrx_1g_metal_change.txt); M1, the base layers, M6 to M9 and the
  vias above M5 are release 1.5's.

1 GHz speed grade (psrx_1g)
---------------------------

The 1 GHz grade is release 1.3's function laid out afresh at core_clk 1.000
ns in release 1.3's outline, with the same ports, pins and pin order, so it
takes the 900 MHz part's place on the die and connects the same way
(Mezdra-PSRX plan, 1 GHz speed grade). Its run record,
runs/psrx_release_74e75c3.rst, says whether it is signed off and from which
commit. ``make psrx_1g_handoff`` writes its hand-off in
``build/psrx_1g/handoff`` with the same 16 files as release 1.3's (the
scan description among them), and its LEF and Liberty are committed in
views/psrx_1g/. What differs for the top:

- Clocks: core_clk 1.000 ns (1 GHz) with 30 ps of setup uncertainty;
  cfg_clk and cfg_clk_out at 2.000 ns (500 MHz), so the AXI4-Lite master
  runs at 500 MHz from cfg_clk_out. fe_clk, fab_clk and scan_clk and every
  port budget are the 900 MHz part's. The FIFO crossings between core_clk
  and fe_clk or fab_clk are bounded to 840 ps instead of 1,000 ps.
- Timing views: the grade's own Liberty at SS, TT and FF
  (views/psrx_1g/psrx_SS.lib and the others), written from its final
  database one corner a session; the 900 MHz part's views do not describe
  it. The LEF's outline and pins are the 900 MHz part's.
- Clock trees: new trees on the same structure and targets. At SS on the
  extracted database (the project's clock report): core_clk 238.4 to 281.7
  ps, skew 43.3 ps; cfg_clk 272.7 to 285.1 ps; fe_clk 163.4 to 168.3 ps;
  fab_clk 161.4 to 165.1 ps; scan_clk in shift 221.4 to 269.3 ps. The
  hand-off's clock report gives every corner.
- HARQ memory: its bounds are counted in core_clk cycles, so they are
  shorter in time: the first value of a code block's first packet within
  9.6 us (9,600 cycles) against 10.67 us, and a full soft-bit input beat of
  code blocks 1 and later every 16 ns against 17.8 ns (Mezdra-PSRX
  interface, 1 GHz speed grade). A memory that meets only the 900 MHz
  part's bounds in time still gives a correct transport block; the probe
  of the run record gives the decode at 10.67 us.
- Hand-off constraints: written from the grade's own final database. Until
  the grade's hand-off, the export of the constraints and their readback
  took the database of release 1.1 (build/psrx) for every hand-off, so the
  port budgets of releases 1.2 and 1.3 refer to registers chosen on release
  1.1's database and their figures came from it. ECO 1 and ECO 2 keep
  release 1.1's clock tree and every kept cell's place, and their hand-off
  checks held those constraints within 0.53 ps of their own flow's timing;
  on the grade, with its new trees, they missed the flow's shift figures by
  4 ps, which is how it was found. The export and the readback now take the
  handed-off database; a hand-off of release 1.2 or 1.3 made now refers its
  budgets to registers chosen on its own database.
- Scan: the chains are ordered by clock tree and leaf in the flow, 1,083 to
  1,084 flops each; the scan description in the hand-off gives the order
  and the lockup latches.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, the scan chains restitched by clock
tree and clock leaf on the routed database of release 1.2 (Mezdra-PSRX
plan, ECO 2). Release commit: ec15f1e (release run psrx_release_ec15f1e),
signed off: SIGNOFF PASS with the release bars (signoff/psrx_eco2.toml).
The hand-off is written from ECO 2's database, in
``build/psrx_eco2/handoff``, with the files below and the scan description
``psrx.scandef``. ECO 2 changes no function and keeps the outline, the
ports, the pins and their order, the power grid, the macros, the clock tree
and every kept cell's place, so everything below and in the release 1.2
section holds, with these changes for the top:

- Test pattern generation takes the chains from ``psrx.scandef``: DEF's
  SCANCHAINS section, one partition a chain, with the flops in shift order
  (``( IN SI ) ( OUT QN )``, so a chain inverts at every flop), the lockup
  latches in place (``( IN D ) ( OUT Q )``, open while their clock is low,
  no bit of their own), and a comment for each segment between latches
  that names its clock tree, its functional clock, scan_clk in shift and
  the rising capture edge. The scan shift simulation checks it flop by flop
  against the final netlist.
- The chains are 1,083 to 1,085 flops long, so a pattern shifts in 1,085
  scan_clk cycles, against 1,213 in release 1.2. Each chain keeps its
  scan_in and scan_out pins, and its domains in the order fe_clk, cfg_clk,
  core_clk, fab_clk, with the cfg_clk divider last in chain 7.
- Timing views and constraints are ECO 2's. Port budgets and clock
  arrivals are release 1.2's within 0.3 ps.

Figures of ECO 2's database (run psrx_release_ec15f1e):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Placed standard cells (taps and fill excluded)
     - 82,268
     - 85,872
   * - Setup, func, SS / TT / FF (sign-off)
     - +69.4 / +305.9 / +344.7 ps
     - +67.3 / +305.9 / +344.7 ps
   * - Hold, worst of both modes, SS / TT / FF (sign-off)
     - +19.2 / +9.5 / +2.6 ps
     - +20.1 / +13.6 / +5.3 ps
   * - Hold buffers (hold report)
     - 2,979, 1.86% of cell area
     - 6,593, 3.87%
   * - Scan chain lengths
     - 1,083 to 1,085
     - 1,073 to 1,213
   * - Static IR drop, VDD / VSS
     - 2.28% / 2.38%
     - 2.29% / 2.38%
   * - Power at the workload, TT
     - 82.07 mW
     - 82.15 mW

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, a second entry in the soft-bit input
FIFO (Mezdra-PSRX plan, ECO 1), made on the routed database of release 1.1.
Release commit: 63b309d (release run psrx_release_63b309d), signed off:
SIGNOFF PASS with the release bars for the ECO (signoff/psrx_eco1.toml) and
for release 1.1 rebuilt from the same checkout. The hand-off
is written from the ECO's database, in ``build/psrx_eco1/handoff``, with the
same files as below. The ECO keeps the outline, the ports, the pins and
their order, the power grid, the macros and every start cell's place, so
the sections below on the outline, pins, grid, supply and macros hold for
release 1.2 as written, with release 1.1's figures. What changes for the top:

- fab_si takes two beats. tready is high while one of the two entries is
  empty, and a HARQ memory that probes for the moment the block is ready
  for a packet sends two beats without kept lanes and waits for tready to
  rise after the second (Mezdra-PSRX interface, Soft-bit input port).
- Timing views and the constraints of each mode are the ECO's. Port budgets
  are unchanged. The 144 new fab_clk registers hang on five sibling leaf
  buffers beside their twins' leaves (the 4 new core_clk registers on three
  more), and fab_clk's latest sink arrives
  14.8 ps later than in release 1.1 (167.2 against 152.4 ps at SS).
- The scan chains keep their ports and their order of domains; the new
  registers follow their twins, so chain 15 is 1,213 flops long and chain
  14 is 1,083, where the others stay at 1,073 to 1,075 (below, Scan).

Figures of the ECO's database (run psrx_release_63b309d: the sign-off
command's report and the project's scripts on the ECO's database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Placed standard cells (taps and fill excluded)
     - 85,872
     - 85,285
   * - Setup, func, SS / TT / FF (sign-off)
     - +67.3 / +305.9 / +344.7 ps
     - +68.4 / +305.9 / +344.8 ps
   * - Hold, worst of both modes, SS / TT / FF (sign-off)
     - +20.1 / +13.6 / +5.3 ps
     - +20.1 / +13.6 / +5.3 ps
   * - Hold buffers (hold report)
     - 6,593, 3.87% of cell area
     - 6,655, 3.97%
   * - fab_clk sinks, insertion and skew at SS (clock report)
     - 584, 145.8 to 167.2 ps, 21.4 ps
     - 440, 147.1 to 152.4 ps, 5.3 ps
   * - scan_clk sinks, insertion and skew at SS in shift
     - 17,345, 234.5 to 278.6 ps, 44.1 ps
     - 17,197, 237.6 to 278.6 ps, 41.0 ps
   * - Scan chain lengths
     - 1,073 to 1,213 (chain 15 the longest)
     - 1,073 to 1,075
   * - Static IR drop, VDD / VSS
     - 2.29% / 2.38%
     - 2.29% / 2.39%
   * - Power at the workload, TT
     - 82.15 mW
     - 82.03 mW

Hand-off
--------

Release 1.1's commit: 6052ca8 (release run psrx_release_6052ca8).

The hand-off is built from a clean checkout of the release commit::

   make signoff
   make handoff

``make signoff`` rebuilds the block from the RTL to the GDS and runs the
sign-off command and the project's own checks on it. ``make handoff`` then
writes the hand-off folder, ``handoff/`` under the build folder: that of
the ECO (``build/psrx_eco1/handoff``) by default, and release 1.1's
(``build/psrx/handoff``) with ``HB=build/psrx``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - psrx.odb, psrx.def
     - The routed and filled database. The DEF serves tools that cannot read
       the router's database.
   * - psrx.gds
     - The merged GDS, with the kit's cell layouts. The SRAMs are present as
       their LEF pin shapes only.
   * - psrx.lef
     - The abstract: outline, 618 signal pins, VDD and VSS on M9, and
       obstructions on M1 to M9 over the whole outline.
   * - psrx_SS.lib, psrx_TT.lib, psrx_FF.lib
     - Timing views of functional mode, each corner written in a run of its
       own from the functional constraints without set_driving_cell
   * - psrx.v
     - The final netlist
   * - psrx_SS.spef, psrx_TT.spef, psrx_FF.spef
     - Parasitics. The kit's extraction rules have one RC corner, so the
       three files hold the same extraction.
   * - psrx_func.sdc, psrx_shift.sdc
     - The constraints of each mode as the timer applies them, standing alone
   * - psrx_hold_report.txt, psrx_clock_report.txt
     - The project's hold and clock reports on this database
   * - MANIFEST.txt
     - The SHA-256 of every file and the commit they were built from

The timing views are written one corner at a time, so that no view takes
another corner's delays. The driving cell is left out because the timing
model would otherwise count it into every arc. The views hold functional
mode only, and their cell area (37,744 um2, routed database of run
psrx_release_6052ca8) counts cells and macros, not the outline, which the LEF
gives.

The repository keeps committed copies of psrx.lef and the three Liberty files
in ``views/``. The sign-off command compares them with the views of each new
build, which must be equal except for Liberty figures within 1%. In run
psrx_release_6052ca8 the four committed files equal the built ones byte for
byte.

Outline and pins
----------------

The outline was frozen at the RTL freeze (``frozen_core`` and
``core_margin`` in flow/settings.tcl). Coordinates below are in um from the
die's lower left corner.

.. list-table::
   :header-rows: 1

   * -
     - Width
     - Height
     - Area
   * - Die
     - 293.166 um
     - 234.360 um
     - 68,706 um2
   * - Core
     - 288.846 um
     - 230.040 um
     - 66,446 um2

The core sits 2.16 um inside the die on every side. Pins stand on three edges
(flow/floorplan.tcl), and the north edge has none. Each signal pin is a
24 x 84 nm shape at the die edge, on M4 on the west and east edges and on M5
on the south edge. Pins are at least two tracks apart, which is 0.096 um on
both layers. The positions below are those of the routed database of run
psrx_release_6052ca8 (its DEF PINS section).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge
   * - West
     - M4
     - fe_re_valid, fe_re_data[47:0], fe_re_symbol, fe_re_subframe
     - y 129.276 to 145.500, between the two RE buffers
   * - West
     - M4
     - fe_rst_n
     - y 88.188
   * - East
     - M4
     - fab_db_* (91 pins)
     - y 47.196 to 84.924
   * - East
     - M4
     - fab_si_* (142 of 163 pins)
     - y 85.884 to 147.228
   * - East
     - M4
     - fab_rst_n
     - y 91.068
   * - East
     - M4
     - fab_so_* (163 pins)
     - y 95.868 to 130.140
   * - South
     - M5
     - cfg_axi_* (97 of 106 pins), cfg_irq, cfg_rst_n
     - x 186.588 to 200.124
   * - South
     - M5
     - cfg_axi_bresp[1:0], cfg_axi_rresp[1:0]
     - x 149.820 to 152.796
   * - South
     - M5
     - cfg_clk_out, fe_clk, core_clk, scan_mode, scan_clk, fab_clk
     - x 168.156 to 169.788, in this order
   * - South
     - M5
     - core_rst_n
     - x 175.164
   * - South
     - M5
     - scan_en
     - x 117.372
   * - South
     - M5
     - scan_in[15:0], scan_out[15:0]
     - x 2.172 to 285.516, each under its chain's end (see Scan)
   * - Top
     - M9
     - VDD, VSS
     - straps over the whole block (see Power grid and supply)

The soft-bit input and output pins overlap along the east edge, and the
decoded-block pins lie south of them. The clock inputs, scan_mode and
cfg_clk_out stand together beside the clock multiplexers, which the clock
tree step holds there. scan_en stands about 52 um west of them, and the four
response pins of AXI4-Lite, which are constant, about 34 um west of the other
AXI4-Lite pins.

Some inputs are read by nothing inside: cfg_axi_awaddr[1:0],
cfg_axi_araddr[1:0], cfg_axi_wdata[31], fab_si_tdata bits 0, 8 and every
eighth bit up to 120, and fab_si_tuser[15:11] (signoff/psrx.toml). The pin
placer put them at the ends of their edges, cfg_axi_araddr[0] at x 0.732
and the other four cfg_axi bits at x 289.596 to 289.884 on the south edge,
and the fab_si bits at y 0.732 to 1.116 and 231.612 to 233.628 on the east
edge. They may be driven like the others. cfg_axi_bresp and cfg_axi_rresp
are always 0.

Inside the outline
------------------

The abstract obstructs M1 to M9 over the whole outline, so the top routes
nothing across the block and reaches it only at its pins and its M9 supply
straps. Inside, signals are routed on M2 to M7 (M1 only within the cells),
clocks on M4 to M7, and M8 and M9 carry only the power grid
(flow/settings.tcl). Sign-off's routing check found no net above M7 (run
psrx_release_6052ca8).

The macros stand in columns from west to east along the data flow
(flow/settings.tcl, flow/floorplan.tcl). Every macro has its pins on one
vertical edge on M4, so only R0 and MY are used, and MY turns the pins east.
The table gives the final places in the routed database of run
psrx_release_6052ca8, after the clock tree step has moved each macro onto the
M4 tracks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master (width x height)
     - Lower left corner
     - Orientation
   * - RE buffer 0 (u_frontend.u_ingress.g_buffer[0])
     - fakeram7_256x256 (33.25 x 84.0 um)
     - 2.160, 147.936
     - MY
   * - RE buffer 1 (u_frontend.u_ingress.g_buffer[1])
     - fakeram7_256x256
     - 2.160, 2.160
     - MY
   * - CE memory (u_frontend.u_ce_memory)
     - fakeram7_256x256
     - 53.460, 147.936
     - MY
   * - IDFT memory 0 (u_idft.g_macro[0])
     - fakeram_256x128 (16.72 x 84.0 um)
     - 104.760, 147.936
     - MY
   * - IDFT memory 1 (u_idft.g_macro[1])
     - fakeram_256x128
     - 104.760, 2.160
     - MY
   * - LLR A (u_turbo_decoder.u_llr_a)
     - fakeram7_2048x39 (20.33 x 166.6 um)
     - 139.536, 33.744
     - MY
   * - LLR B (u_turbo_decoder.u_llr_b)
     - fakeram7_2048x39
     - 186.948, 33.744
     - R0
   * - Extrinsic X (u_turbo_decoder.u_extrinsic_x)
     - fakeram7_2048x39
     - 207.354, 33.744
     - MY
   * - Extrinsic Y (u_turbo_decoder.u_extrinsic_y)
     - fakeram7_2048x39
     - 254.718, 33.744
     - R0

LLR B and extrinsic X stand back to back, and a 16 um strip east of
extrinsic Y holds the fabric ports' logic. The rows stop 1.0 um short of each
macro's pinless edge and ends, and a placement blockage kept cells 3.0 um off
every pin edge for the pin wires and the hold buffers that the pins need
(``macro_halo_back``, ``macro_halo_end`` and ``macro_halo_pin``). Row pieces
shorter than 14 um beside a macro get no tap and stay empty. The blockages
serve placement only and are not in the final DEF. None of this is visible to
the top.

Power grid and supply
---------------------

The grid (flow/pdn.tcl, with its sizes in flow/settings.tcl) has M1 and M2
rails, M5 and M6 straps at a 5.4 um pitch, M5 straps at 1.8 um over the
macros, whose supply pins are M4 rails, and a mesh of M8 and M9. M8 runs
across in 1.6 um straps, a pair every 21.6 um, and comes down onto the M5
straps through pads on M6 and M7. M9 runs upright. The plan (Mezdra-PSRX
plan, Power) and the record of the power grid (Power grid and static IR drop
of psrx) give the reasons for this arrangement.

The supply pins are the M9 straps, 15 a rail, each 1.6 um wide and running
from y 2.151 to 232.209. VDD straps are centred at x = 7.16 + 20 k and VSS
straps at x = 9.76 + 20 k (k = 0 to 14). There is no ring, and the straps stop
inside the outline, so the supply must come from above.

The static IR analysis feeds each rail at 48 points on its M9 straps, one
every 40 um in each direction. VDD is fed at x = 7.16 + 40 i and VSS at
x = 9.76 + 40 i (i = 0 to 7), both at y = 22.151 + 40 j (j = 0 to 5).
signoff/psrx.power.toml lists the points, and scripts/bump_sources.py writes
that file from the power grid (``make bumps``). This is the block's bump
assumption. The top must feed each rail at least this densely over the
block, or the drop below does not hold. The analysis takes the points as
ideal sources, so the bumps, the package and the top's own grid are not in
it.

Static drop at the workload's power, run psrx_release_6052ca8:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 16.0 mV (2.29%)
     - ``clkbuf_leaf_78__018370_`` at (137.916, 96.39) um
   * - VSS
     - 16.7 mV (2.39%)
     - ``clkbuf_leaf_119__018370_`` at (137.916, 54.54) um

The limit of 3% per rail (signoff/psrx.limits.toml) is this level's share
alone. The top's drop adds to the block's, and the chip's budget must hold
both.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - core_clk
     - port core_clk
     - 1.111 ns
     - 30 ps
     - 10 ps
     - func
   * - cfg_clk
     - core_clk divided by two on the block
     - 2.222 ns
     - 67 ps
     - 10 ps
     - func
   * - cfg_clk_out
     - cfg_clk forwarded on port cfg_clk_out
     - 2.222 ns
     - 67 ps
     - 10 ps
     - func
   * - fe_clk
     - port fe_clk
     - 8.138 ns
     - 245 ps
     - 10 ps
     - func
   * - fab_clk
     - port fab_clk
     - 1.876 ns
     - 57 ps
     - 10 ps
     - func
   * - scan_clk
     - port scan_clk
     - 10.0 ns
     - 300 ps
     - 10 ps
     - shift

The values are those of constraints/psrx_func.sdc and
constraints/psrx_shift.sdc. Timing takes 5% early and late derates, and 10%
on the SRAMs' cell delays. core_clk and cfg_clk are synchronous. fe_clk and
fab_clk are asynchronous to each other and to core_clk, and every crossing
between them inside the block is a synchronizer or an asynchronous FIFO,
bounded to 1.0 ns without clock latency. The top supplies four clock inputs
and must not relate fe_clk or fab_clk to any other clock.

Insertion delay
~~~~~~~~~~~~~~~

Each clock pin of the block is a sink with the insertion delay below. The
port budgets count from the mean arrival of each domain's registers, so the
top must balance every clock such that its own registers at the other end of
an interface get their edge later than the block's clock pin by that mean.

Each cell gives the earliest and latest register of the domain, from the
project's clock report on the routed database of run psrx_release_6052ca8
(``make clock_report``, in psrx_clock_report.txt of the hand-off), and then
the mean arrival that sign-off counts the port budgets from (clocks check of
run psrx_release_6052ca8). The range and the mean come from different
extractions. Times are in ps from the edge at the clock pin, with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 254.9 to 293.1, mean 268.9
     - 198.3 to 226.6, mean 209.7
     - 167.3 to 191.7, mean 178.5
   * - cfg_clk, from the core_clk pin
     - 287.3 to 296.3, mean 291.2
     - 212.8 to 221.9, mean 217.1
     - 172.5 to 182.1, mean 177.3
   * - fe_clk
     - 168.5 to 173.0, mean 172.2
     - 133.1 to 136.7, mean 136.6
     - 114.2 to 117.6, mean 118.0
   * - fab_clk
     - 147.1 to 152.4, mean 152.4
     - 115.0 to 120.7, mean 120.5
     - 98.1 to 104.4, mean 104.0
   * - scan_clk, shift
     - 237.6 to 278.6, mean 252.5
     - 184.2 to 212.5, mean 195.8
     - 154.6 to 179.0, mean 165.5

Skew is at most 41.0 ps (scan_clk at SS) against the target of 80 ps.
Insertion is at most 293.1 ps (core_clk at SS) against 350 ps, and 296.3 ps
for cfg_clk against 420 ps. In the clocks check of the same run the
registers at the ports lie within 10.7 ps of the mean in func at SS, and
within 20.7 ps in shift.

The Liberty views give the insertion as the min and max clock tree path of
each clock pin. For core_clk the minimum, about 70 ps at SS, is the cfg_clk
divider register, which is clocked beside the port on purpose (Mezdra-PSRX
plan, Clocks). The top balances to the registers in the table, not to that
figure.

cfg_clk_out
~~~~~~~~~~~

cfg_clk_out forwards cfg_clk to the AXI4-Lite master, which must use it as
its clock. It is a generated clock of cfg_clk on the port, with the same
period and edges, so it rises on every second rising edge of core_clk. It
stops low while core_rst_n holds the block in reset and restarts after the
release (Mezdra-PSRX interface, Resets). Inside, it leaves a leaf of the
cfg_clk tree that is balanced to the mean arrival of the cfg_clk registers,
and passes three buffers (a delay buffer, the clock buffer of the RTL and the
port buffer). The delay buffer keeps shift hold at the port, where
cfg_clk_out is data against scan_clk (Clock trees of psrx).

The AXI4-Lite budgets count from the mean arrival of the cfg_clk registers,
and the edge leaves the cfg_clk_out pin later than that, by the three
buffers and the 10 fF load. ``make cfg_clk_out_report`` times the pin and
the registers with the functional constraints and the SPEF, one corner at a
time (Mezdra-PSRX sign-off scripts, cfg_clk_out report). The table holds its
figures on the routed database of run psrx_release_6052ca8, in ps from the
rising edge at the core_clk pin. The registers are the 896 rising-edge flops
of cfg_clk, each at the midpoint of its early and late arrival, as for the
port budgets, and the lag is the pin's arrival less their mean. The mean lies
within 0.6 ps of the mean under Insertion delay, which sign-off takes from
its own extraction.

.. list-table::
   :header-rows: 1

   * - Corner
     - cfg_clk_out pin, early to late
     - cfg_clk registers, mean (earliest to latest)
     - Lag of the pin behind the mean, early to late
   * - SS
     - 347.9 to 406.0
     - 291.8 (287.3 to 296.3)
     - 56.2 to 114.2
   * - TT
     - 259.2 to 301.3
     - 217.5 (212.8 to 221.9)
     - 41.8 to 83.9
   * - FF
     - 210.2 to 243.9
     - 177.4 (172.5 to 182.1)
     - 32.9 to 66.6

Against the figures of release 1.0, timed by hand on run
psrx_release_e49c548, the pin's edge comes 3 to 9 ps earlier and the
registers' mean 6 to 8 ps later, so the lag is 9 to 17 ps shorter at every
corner.

The master's registers therefore get their edge later than the reference
of the budgets, by this lag and by the wire and tree from the pin to them.
On paths into the block that delay comes out of the 1.11 ns input budget,
and on paths out of the block it comes out of the master's hold margin. The
top must time the interface with cfg_clk_out's real arrival. In the Liberty
views cfg_clk_out is a clock output without an arc, and the AXI4-Lite pins
are timed against core_clk. A top that times with the views defines
cfg_clk_out itself (core_clk divided by two, on the block's pin) and gives it
the arrival above, counted from the core_clk pin, or times the interface
flat.

scan_clk
~~~~~~~~

scan_clk runs in shift only, at up to 100 MHz. scan_mode at 1 switches every
domain's clock multiplexer, and the divider's own, to scan_clk, so it reaches
every register through the four functional trees, which are balanced to one
insertion target for this reason. The multiplexers are plain AO22 gates
(rtl/psrx_clock_mux.sv), so scan_mode must change only while the clocks are
stopped low, to avoid short pulses on the trees.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Mode
   * - fe_re_valid, fe_re_data[47:0], fe_re_symbol, fe_re_subframe
     - fe_clk
     - 3.3 ns, 0
     -
     - func
   * - fab_so_tready, fab_si_tvalid, fab_si_tdata, fab_si_tkeep,
       fab_si_tlast, fab_si_tuser, fab_db_tready
     - fab_clk
     - 845 ps, 0
     -
     - func
   * - fab_so_tvalid, fab_so_tdata, fab_so_tkeep, fab_so_tlast,
       fab_so_tuser, fab_si_tready, fab_db_tvalid, fab_db_tdata,
       fab_db_tkeep, fab_db_tlast, fab_db_tuser
     - fab_clk
     -
     - 845 ps, 0
     - func
   * - cfg_axi_* inputs
     - cfg_clk
     - 1.11 ns, 0
     -
     - func
   * - cfg_axi_* outputs, cfg_irq
     - cfg_clk
     -
     - 1.11 ns, 0
     - func
   * - scan_in[15:0], scan_out[15:0]
     - core_clk
     - 100 ps, 0
     - 100 ps, 0
     - func
   * - core_rst_n, cfg_rst_n, fe_rst_n, fab_rst_n
     - none
     - at most 1.0 ns from the pin to the first synchronizer stage, no
       hold check
     -
     - func
   * - every port but scan_clk
     - scan_clk
     - 3.0 ns, 0
     - 3.0 ns, 0
     - shift

The budgets stand in constraints/psrx_func.sdc and constraints/psrx_shift.sdc,
and the sign-off command holds them to signoff/psrx.limits.toml, the scan
ports in functional mode to signoff/psrx.toml. Each counts from the mean
arrival of its domain's registers (see Insertion delay), at every corner. An
input budget is the part of the period that the outside takes before the pin,
and an output budget the part left to the outside after it. A minimum of 0
means that inputs may change right at that edge, and that outputs change no
earlier than it, so the outside's own hold is met by its own wire. scan_out
is 0 in functional operation, and its budget only keeps the endpoints timed.
scan_mode and scan_en are constants in each mode (0 in func, 1 in shift).

Every input is timed as driven by a BUFx4_ASAP7_75t_L, and every output into
a 10 fF load. A top with weaker drivers or larger loads must time the ports
with its own. In psrx_SS.lib of the routed database of run
psrx_release_6052ca8 every data input presents at most 1.52 fF. The
exceptions are core_clk (2.8 fF), scan_in[0] (3.2 fF), scan_clk (5.8 fF),
scan_en (6.0 fF) and scan_mode (16.3 fF).

Timing the block at the top
---------------------------

The top can time the block in two ways:

- With psrx.lef and the Liberty views, for functional mode. The views know
  neither shift mode nor the cfg_clk_out edge (see cfg_clk_out).
- Flat, with psrx.v, the SPEF of the corner and psrx_func.sdc or
  psrx_shift.sdc. Their port delays are given against a register clock pin
  at the domain's mean arrival (``-reference_pin``), so they apply to this
  netlist alone. The top replaces them with its own paths.

Worst slack of sign-off, run psrx_release_6052ca8, extracted parasitics and
5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +68.4 ps
     - +305.9 ps
     - +344.8 ps
     - +20.1 ps
     - +13.6 ps
     - +5.3 ps
   * - shift
     - +4344.4 ps
     - +4468.2 ps
     - +4537.2 ps
     - +20.1 ps
     - +13.6 ps
     - +5.3 ps

The shift setup figures are those of the register endpoints. The output
cfg_clk_out, which is data against scan_clk in shift, has less: +1561.8,
+1611.0 and +1638.6 ps at SS, TT and FF, which are the shift setup figures
in the sign-off report.

The project's hold report on the same database (psrx_hold_report.txt) reads
+18.8, +13.2 and +5.7 ps at SS, TT and FF in both modes, with 6,655 hold
buffers (539 um2, 3.97% of the standard-cell area). Hold at FF has the least
margin, so the interface paths are best timed flat at FF as well as with
the views.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Taken in on
     - Held at least
     - Acts on
   * - core_rst_n
     - core_clk
     - 64 core_clk cycles
     - every core_clk register and the cfg domain, with cfg_clk_out held
       low
   * - cfg_rst_n
     - core_clk, then the cfg domain
     - four cfg_clk cycles
     - the AXI4-Lite slave, CONTROL, IRQ_ENABLE, IRQ_STATUS, the
       descriptor words and the queue, keeping DROP_COUNT, SKIP_COUNT,
       TB_STATUS and REFUSE_CAUSE
   * - fe_rst_n
     - fe_clk
     - four fe_clk cycles
     - the front-end side of the ingress FIFO
   * - fab_rst_n
     - fab_clk
     - four fab_clk cycles
     - the fabric side of the three stream FIFOs

All four are active low, and may be asserted and released at any time and in
any order. Every reset inside is synchronous. Each input passes a two-flop
synchronizer (rtl/psrx_clock_reset.sv), and no register has an asynchronous
reset, so the clocks must run while a reset is held. In shift every flop
takes its scan input, and the resets have no effect.

At power-up the top starts core_clk, fe_clk and fab_clk, asserts all four
resets, holds them for at least 64 core_clk cycles (71.1 ns, longer than four
fe_clk cycles) and releases them in any order. cfg_clk_out restarts after
core_rst_n is released, the cfg domain stays in reset for 8 cfg_clk cycles
after that, and every port opens within 32 cycles of its clock. An
AXI4-Lite access may be started at once, because the slave holds awready,
wready and arready low until it opens.

A reset of one domain alone acts on that domain, and the port behind it
closes before the logic enters reset. The interface note (Mezdra-PSRX
interface, Resets) gives the effect of each reset and the latencies of its
ports. The bench runs resets and reset_order take each reset alone in
mid-traffic and release core_rst_n and cfg_rst_n in both orders, and the
project's four-state reset simulation finds no control output unknown after
the resets (``make checks`` on commit 6052ca8).

Scan
----

Every flop is an SDFH scan flop, stitched by location into 16 chains after
the first global placement (flow/scan_swap.tcl, flow/scan_stitch.tcl).
Chains mix domains and visit them in the order fe_clk, cfg_clk, core_clk,
fab_clk. Where a chain passes from one tree to another, a lockup latch or
hold buffers keep shift hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, fe_clk, fab_clk
   * - shift
     - 1
     - 1
     - scan_clk alone, at up to 100 MHz

The chains of the routed database of run psrx_release_6052ca8, from the
stitch's chain list and the DEF:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - scan_in at x
     - scan_out at x
     - Returns
   * - 0
     - 1,075
     - 1
     - 2.172
     - 45.612
     - complement
   * - 1
     - 1,075
     - 0
     - 55.212
     - 67.020
     - complement
   * - 2
     - 1,073
     - 0
     - 74.172
     - 80.364
     - complement
   * - 3
     - 1,074
     - 0
     - 87.468
     - 96.012
     - true
   * - 4
     - 1,074
     - 0
     - 102.444
     - 116.652
     - true
   * - 5
     - 1,075
     - 0
     - 127.452
     - 130.812
     - complement
   * - 6
     - 1,074
     - 2
     - 136.956
     - 150.012
     - true
   * - 7
     - 1,074
     - 2
     - 158.940
     - 163.596
     - true
   * - 8
     - 1,074
     - 1
     - 165.708
     - 172.092
     - true
   * - 9
     - 1,075
     - 1
     - 172.620
     - 233.196
     - complement
   * - 10
     - 1,074
     - 1
     - 181.980
     - 202.764
     - true
   * - 11
     - 1,074
     - 1
     - 198.444
     - 212.412
     - true
   * - 12
     - 1,074
     - 1
     - 220.092
     - 225.948
     - true
   * - 13
     - 1,075
     - 0
     - 232.572
     - 237.228
     - complement
   * - 14
     - 1,074
     - 1
     - 242.988
     - 277.164
     - true
   * - 15
     - 1,074
     - 1
     - 278.028
     - 285.516
     - true

The chains hold 17,188 flops and 12 lockup latches. Every scan port is on the
south edge under its chain's first or last flop. Each SDFH passes QN to the
next SI, so a chain inverts once per flop. The chains of odd length (1,073 and
1,075 flops) return the complement of what was shifted in, and those of 1,074
flops return it unchanged. Lockup latches neither invert nor add a cycle.
scan_out[i] is the chain's last flop ANDed with scan_mode (AND2x2) and then a
BUFx4f port buffer, so every scan_out is 0 in functional operation.

At the top, scan_in[i] and scan_out[i] go to the chip's test access, either
to a pin pair each or into longer chains together with other blocks. scan_mode
and scan_en come from the test controller and are held at 0 in functional
operation. scan_en is buffered inside the block. In shift every port is timed
against scan_clk with 3.0 ns of the 10 ns period outside the block in each
direction, counted from scan_clk's mean arrival inside. A top that joins these
chains to others must therefore balance scan_clk to that arrival, or put a
lockup latch at the join.

Shift at 100 MHz has +4344.4 ps of setup at SS on the chains and +5.3 ps of
hold at FF (run psrx_release_6052ca8). The project's scan shift simulation
sends a pseudo-random pattern through all 16 chains of the final netlist at
100 MHz, without timing, and gets every bit back (``make checks`` on the
routed database of run psrx_release_6052ca8).

Power
-----

At the workload the block takes 82.0 mW in functional mode at TT (run
psrx_release_6052ca8). The activity comes from the testbench's workload with
the HARQ memory answering at once, which packs the decoding into the shortest
time. Of the total, 60.2 mW are counted in the nine SRAMs. Sign-off adds the
plan's figures (5 mW a 256x256, 3 mW a 256x128 and 4 mW a 2048x39, 37.0 mW in
all) to the 23.2 mW that the macros' typical Liberty views give, and neither
is a measurement. The standard cells take 21.9 mW (15.4 mW internal, 6.4 mW
switching and 0.1 mW leakage), of which 5.2 mW are in the clock network.
Glitch power is left out.

What the figures rest on
------------------------

- The nine SRAMs are the kit's memory models. They have a typical Liberty
  view only, which timing uses at SS, TT and FF with a 10% derate on their
  cell delays in place of 5%, so every timing figure through an SRAM is an
  estimate. They have no drawn layout. psrx.gds holds each as its LEF pin
  shapes, and DRC and LVS take them as black boxes. Real memories need their
  own views and a new sign-off run.
- The IR drop counts the macros at the plan's powers, drawn at each macro's
  centre, and the feed points as ideal sources. It is static only. Dynamic
  drop and electromigration were not analysed.
- The kit has no sign-off DRC deck. The sign-off command ran the platform's
  deck on 144 of the die's 720 windows of 10 um, a fifth of the die, and
  found 54,260 markers in the 12 rules that stock blocks break too and none
  in any other rule (run psrx_release_6052ca8). The other four fifths were
  not checked.
- The kit's technology LEF has no antenna rules, so antennas were not
  checked, and the abstract carries no antenna figures for the top's checks.
- LVS holds each cell's layout to the kit's and traces the GDS's metal and
  vias to every pin, supplies included, with no open or short (run
  psrx_release_6052ca8). No device is extracted, so the comparison is against
  the kit's cells, not at transistor level.
- Timing has one RC corner, the only one of the kit's extraction rules. No
  crosstalk analysis was run. The block is one flat level and has not been
  timed inside a top.
- The timing views and the LEF are committed in ``views/``, and the
  sign-off command's rebuilt check compares them with those of each build.
  The project's pin check (``check_handoff_pins``) holds the LEF and Liberty
  pins to the netlist and the floorplan, and ``check_handoff_sdc`` reads each
  mode's hand-off constraints on the final netlist with the parasitics of
  each corner. The views hold functional mode only, and cfg_clk_out has no
  arc in them.
- The equivalence proof holds scan_en at 0, so shift mode, the chains and the
  lockup latches are outside it, and glitches on clocks and resets are not
  looked for. The chains are shown by the shift simulation, without timing.
- No capture mode is constrained, so capture with scan_mode at 1 and scan_en
  at 0 is untimed. No test patterns were generated, and there is no fault
  coverage figure.
- The divider's own scan multiplexer and the scan_out gate came after the
  first two design reviews. They were taken up with the staging split in a
  later review, whose four cases (RC-01 to RC-04) each name the test or
  report that covers them (Design review, Review of the later changes).
