Placement of the trimmed RTL, commit f9a0014
============================================

This run is the CI flow on a fresh clone of commit f9a0014 (``.ci/run``,
eight threads): the RTL after the area work on every unit and with the SISO
window at 12, carried through synthesis, floorplan, scan swap, power grid,
global placement, scan stitching and the timing report at placement. It
decided that the placed design meets the rule of 5% of the period at SS in
functional mode, and it gives the figures that the README quotes.

Size
----

The first synthesis, of commit aa5d4ac at W = 16, gave 127,477 cells. The
window length moves about 1,000 cells a step, so no W in the allowed range
came near the planned 50,000; W was set to 12, the nearest, and each unit was
then cut down.

.. list-table::
   :header-rows: 1

   * - Figure
     - aa5d4ac, W = 16
     - f9a0014, W = 12
   * - Synthesized cells
     - 127,477
     - 73,140
   * - Registers
     - 31,760
     - 17,188
   * - Standard-cell area, synthesized (um2)
     - 19,721
     - 10,983
   * - Placed instances, taps and fill excluded
     - 
     - 77,442
   * - Taps
     - 
     - 8,922

The placed design is still about 55% above the planned 50,000 instances.

Floorplan and placement
-----------------------

::

   FLOORPLAN cells 10982.9 um2, flops 17188, scan netlist 12235.9 um2, macros 24735.9 um2
   FLOORPLAN core 288.68 x 230.31 um, taps 260.2 um2 (first pass 259.5)
   FLOORPLAN utilization 56.00 % of the core after the scan swap
   PASS outline: die 293.00 x 234.63 um, 1.249:1
   INFO density: 12804 um2 of cells and taps in 36904 um2 left after macros and halos (34.7%); placed utilization 56.5%
   PASS chain_balance: lengths 1074 to 1075, mean 1074.2

Timing at SS, placed, ideal clocks, placement parasitics, 5% derates, scan
flops and clock gates in:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - func
     - -37.9
     - -98.6
     - -12.6
   * - shift
     - met (worst +524.5)
     - 0
     - -12.6

The rule allows -56 ps at core_clk (5% of 1.111 ns). The worst functional
path is a crossing: a soft-bit input FIFO word, written on fab_clk, through
the HARQ unpacker's lane logic to a core_clk register, under the 1,000 ps
bound of the fabric-to-core crossing.

::

   Startpoint: u_softbit_in.u_fifo.memory[0][140]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by fab_clk)
   Endpoint: u_backend.u_harq.lane[3]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
                                  -37.91   slack (VIOLATED)

The rest of CI passed on the same clone: the bench (six runs, FIGURE
decode_cycles 88,745), the equivalence of the stitched netlist with the RTL,
the early sign-off run on the placed DEF, and the floorplan check with its
two failing inputs. The mutant check stood at 25 of 30 over all modules
(bar 26) and 15 of 20 in control logic, and is listed as open.

Not checked here
----------------

Hold is not repaired at this stage, so the hold figures are the raw ones of
ports with zero minimum delay. Clock trees, routing and the sign-off timing
lie beyond this flow. The SRAM views are typical only, so every figure
through a macro is an estimate under the constraints' 10% derate.
