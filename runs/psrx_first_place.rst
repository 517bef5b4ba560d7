First placement of psrx
=======================

The flow ran on the RTL of commit aa5d4ac, the first with the top ``psrx``
and both constraint files, from synthesis to the timing report at placement.
It sized the outline, placed the macros and the design, and stitched the
chains. Two checks failed, and both failures are real.

Size
----

Synthesis gave 127,477 cells, 31,760 of them registers and 197 clock gates,
with 19,721 um2 of standard cells (LVT 33.1%, RVT 62.6%, SLVT 4.3% of
cells). The plan counted on about 50,000 placed instances and 7,000 to 9,000
um2. The window length moves little of this:

.. list-table::
   :header-rows: 1

   * - SISO_WINDOW
     - Cells
     - Registers
     - Area with macros (um2)
   * - 12
     - 123,890
     - 29,964
     - 43,403
   * - 16
     - 127,477
     - 31,760
     - 44,144
   * - 24
     - 135,196
     - 35,362
     - 45,697

Registers by unit at W = 16: turbo decoder 11,904, front end 5,661, IDFT
5,535, back end 4,457, soft-bit output 1,158, configuration 1,042, soft-bit
input 886, front-end port 557, decoded-block port 484, clocks and resets 76.

Floorplan and placement
-----------------------

The scan netlist's area (19,721 um2 plus 0.0729 um2 for each of 31,760
flops) with 24,736 um2 of macros and 316 um2 of taps gave a core of 324.76 x
258.93 um in a die of 329.08 x 263.25 um (1.250:1), at 56.00% utilization.
The standard cells fill 42% of the area left after macros and halos. Global
placement ended at an overflow of 0.099; the stitch made 16 chains of 1,985
flops with 9 lockup latches, the design repair added 86 buffers, and the
legalized rows stand at 56.7%.

::

   FLOORPLAN core 324.76 x 258.93 um, taps 315.9 um2 (first pass 315.1)
   FLOORPLAN utilization 56.00 % of the core after the scan swap
   SCAN 31760 flops in 16 chains of 1985 to 1985, 9 lockup latches

Timing at SS, placed, ideal clocks, 5% derates:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - func
     - -0.016
     - -0.028
     - -0.010
   * - shift
     - 0.000 (worst +0.390)
     - 0.000
     - -0.010

What failed
-----------

The functional check_setup lists 32 unconstrained endpoints: the 16 scan_out
ports, which the functional constraints cut with a false path, and the SI
pins at the 16 chain heads behind scan_in, cut the same way. OpenSTA counts
an endpoint that only false paths reach as unconstrained. The early sign-off
run on the same placement (14 minutes) agrees: ``constrained`` fails because
the scan ports have no delay in functional mode, and ``exceptions`` fails
because the two scan false paths match no path in any mode. The fix belongs
in the functional constraints: delays on scan_in and scan_out against
core_clk in place of the false paths, with a port entry for them in the
sign-off configuration.

The floorplan check fails one macro. Extrinsic Y turns its pins east, to the
second SISO channel, but its logic sits in the first (cells centred at x
210.4 against a pin edge at 254.6), and LLR B's logic sits by the dematcher
(x 166.4), 124 um from its pins. The placer gathers all SISO logic in one
channel, since every SISO reads all four macros, so two facing pairs give
one of the four a pin edge with no logic. The arrangement needs another
look before the clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds (4 threads)
   * - Synthesis
     - 36
   * - Floorplan
     - 5
   * - Scan swap
     - 2
   * - Power grid
     - 4
   * - Global placement
     - 41
   * - Scan stitch, repair, legalization
     - 16
   * - Timing report, both modes
     - 10

Not checked
-----------

Hold repair, clock trees, routing and the sign-off timing lie beyond this
flow. The SRAM views are typical only, so every figure through a macro is an
estimate under the constraints' 10% derate.
