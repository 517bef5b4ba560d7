Release 1.3 timed at the 1 GHz grade's periods
==============================================

Run: `make psrx_1g_measure` on a checkout of commit 0257860 whose only
uncommitted change was the grade's chain order in flow/ (committed next),
which the measurement does not read. The grade's constraints carry the 840
ps crossing bound. The run took release 1.3's final database rebuilt from
the same checkout (`make release_defs` held its DEF to its release run);
scripts/setup_paths.tcl timed the extracted database
at SS in both modes with core_clk at 1.000 ns and cfg_clk at 2.000 ns;
scripts/setup_classes.py grouped the paths. The released constraints were
not touched. This is the project's script, not sign-off.

Excerpt of build/psrx_1g/measure/classes.txt, func mode (the per-class
worst paths are cut to one each)::

   mode func, corner SS, clocks propagated, parasitics extracted, slack below 50 ps
   worst_setup_ns -0.0476 tns_ns -2.8556
   class                endpoints  worst_ps     tns_ps  units
   crossings                    1     -38.6      -38.6  u_backend.u_harq 1
   ports                        0         -        0.0
   extrinsic crossbar           0         -        0.0
   SRAM pins                    0         -        0.0
   SISO recursion              13     -32.9     -307.0  u_turbo_decoder.g_siso[1] 10, u_turbo_decoder.g_siso[0] 3
   IDFT                        64     -45.4    -1646.0  u_idft.u_engine 64
   equalizer                   34     -44.3     -629.5  u_frontend.u_equalizer 34
   dematcher                    9     -47.6     -180.2  u_backend.u_dematcher 9
   others                       5     -21.2      -58.3  u_frontend.u_chest 2, u_turbo_decoder.g_siso[3] 2, u_backend.u_harq 1
   crossings               -38.6  u_softbit_in.u_fifo.memory[0][140]$_DFFE_PP_/QN -> u_backend.u_harq.length_bad$_DFFE_PP_/D (fab_clk -> core_clk, 16 cells)
   SISO recursion          -32.9  u_turbo_decoder.g_siso[1].u_siso.alpha_select[8]$_DFF_P_/QN -> u_turbo_decoder.g_siso[1].u_siso.u_llr.quarter_best[1][1][0]$_DFF_P_/D (core_clk -> core_clk, 18 cells)
   IDFT                    -45.4  u_idft.u_engine.u_butterfly.control[23]$_DFF_P_/QN -> u_idft.u_engine.u_butterfly.y[19]$_DFF_P_/D (core_clk -> core_clk, 31 cells)
   equalizer               -44.3  u_frontend.u_equalizer.power_5[0]$_DFF_P_/QN -> u_frontend.u_equalizer.shift_6[3]$_DFF_P_/D (core_clk -> core_clk, 36 cells)
   dematcher               -47.6  u_backend.u_dematcher.u_walk_input.last_e[0]$_DFFE_PP_/QN -> u_backend.u_dematcher.u_walk_input.staged_seek$_DFFE_PP_/D (core_clk -> core_clk, 20 cells)
   others                  -21.2  u_frontend.u_chest.select_second$_DFF_P_/QN -> u_frontend.u_chest.product[18]$_DFF_P_/D (core_clk -> core_clk, 29 cells)

Shift mode: worst setup +1,519.8 ps, no class below 0.

The class rows sum to 126 paths over 125 endpoints: the script keeps the
worst path of each endpoint in each clock group, and one endpoint, the HARQ
unit's length check (u_backend.u_harq.length_bad), fails from fab_clk
through the soft-bit input FIFO's word (-38.6 ps, crossings) and from
core_clk (-3.5 ps, others), so it is counted in both classes. 582 endpoints
are below +50 ps. The crossing path's -38.6 ps is under the 840 ps bound;
under the 850 ps bound first proposed it was -28.6 ps.
