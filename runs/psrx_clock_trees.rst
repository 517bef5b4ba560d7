Clock trees of psrx
===================

The first routed database built from a commit (e12b1c9, run psrx_route_e12b1c9)
met every functional target of the project's clock report at SS, but missed
the shift target by far:

::

   scan_clk    17197       57.0      316.0      259.0       80      350
     earliest u_clock_reset.divider$_DFF_P_/CLK
     latest u_frontend.u_ingress.g_buffer[0].u_buffer.u_macro/clk
   FAIL scan_clk: skew 259.0 ps over 80 ps

Three causes showed in the paths and the arrival spread, and each was fixed
before the next run.

The cfg_clk divider
-------------------

The divider flop was clocked by the core tree near its root (89 ps at SS
before routing), so that cfg_clk and its tree stay within 420 ps. In shift
the same flop took scan_clk at that early point too. The divider now has a
scan multiplexer of its own (RTL commit 153673b). In functional mode it takes
core_clk straight from the port, and in shift a delay line on its scan_clk
input, sized like those of the cfg, fe and fab multiplexers, brings it to the
core registers' mean arrival. Sign-off's port-register rule lists the divider
under [[timing.offset]], since its output is a clock.

The clock multiplexers
----------------------

The core_clk path through its multiplexer read, at SS after the tree:

::

   1    0.7   10.5   23.0   27.7 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
   3   13.8   91.1   59.5   87.3 ^ u_clock_reset.u_core_mux.u_mux/Y (AO22x2_ASAP7_75t_L)

The RTL's LVT AO22 drives the first tree level, and the tree builder put a
root buffer between the port and the multiplexer, which stands beside the
port. The multiplexers now take the SLVT flavour of the same cell, and a
root buffer whose only loads are multiplexers comes out after the tree is
built (fe_clk and fab_clk; core_clk keeps its buffer, which serves two
multiplexers since the divider's was added).

SRAM clocks
-----------

Each SRAM hung on the leaf with its nearest register, through a BUFx6f of its
own beside its pin. After routing every SRAM was later than the latest core
register, by 20 to 30 ps where a register stood within 10 um and by up to
57 ps where the nearest one was 35 to 75 um away (the west column and the
extrinsic memories). The buffer now takes its clock one tree level above the
leaf, or two levels above where the nearest register is over 20 um away.
Placement estimates did not show the effect (they put those SRAMs 100 ps
late), so the rule rests on the routed figures.

Results
-------

Project clock report (scripts/clock_report.tcl) on each routed database,
extracted parasitics, SS unless noted; latency in ps, min to max.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk
     - cfg_clk
     - fe_clk
     - fab_clk
     - scan_clk (shift)
   * - psrx_route_e12b1c9
     - 261 to 334 (73)
     - 297 to 302
     - 198 to 202
     - 185 to 192
     - 57 to 316 (259), fails
   * - divider multiplexer, SLVT multiplexers, root buffers out
     - 243 to 332 (89), fails
     - 286 to 293
     - 154 to 159
     - 142 to 145
     - 225 to 314 (89), fails
   * - SRAM clocks one or two levels up, ECO stage
     - 244 to 297 (53)
     - 289 to 297
     - 155 to 160
     - 143 to 146
     - 226 to 287 (61)
   * - psrx_signoff_35f39c0 (final RTL, frozen outline, buffer ahead of cfg_clk_out)
     - 253 to 292 (39)
     - 293 to 306
     - 166 to 173
     - 137 to 141
     - 235 to 278 (43); TT 33 ps, FF 29 ps of skew
   * - psrx_signoff_e0c7eb4 (power grid change)
     - 250 to 299 (49)
     - 295 to 302
     - 156 to 163
     - 136 to 140
     - 233 to 297 (64); TT 42 ps, FF 40 ps of skew
   * - psrx_signoff_49ec1bd (denser straps over the macros, final)
     - 241 to 290 (49)
     - 278 to 287
     - 162 to 168
     - 137 to 141
     - 223 to 281 (58); TT 40 ps, FF 37 ps of skew

The two middle rows were built from the work tree between commits 153673b
and f251c13, and are not kept. The last three rows come from commits 35f39c0,
e0c7eb4 and 49ec1bd (``make backend`` and ``make checks`` with four
threads); each power grid change moved the placement, and with it the trees.
The forwarded clock cfg_clk_out got one buffer ahead of its port buffer in
commit 35f39c0: in shift the port is a data output timed against scan_clk, and
on the mean leaf it missed the project's hold report by 3.9 ps at FF.
