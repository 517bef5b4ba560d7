Flow trial on a temporary top
=============================

The flow was built and proved on a temporary top before the RTL of ``psrx``
landed. The temporary top had the real ports, the nine macros under the
instance names of the unit contracts, a clock gate, four reset synchronizers
and pipelined multiply-accumulate lanes in every clock domain, 22,405 cells
in all. It lived in the build folder only.

What it showed
--------------

Every stage ran from synthesis to the placement timing report, and the
stitched netlist was proved equal to the RTL (scan_en held low, scan_out left
out). The first proof took 227 s because the checker left the synthesis
stages out (they named the macros without their boxes); with the boxes beside
each stage it took 55 s. Three faults in the flow came out on the way and were
mended before the first real run:

- The SDFH swap by ``swapMaster`` fails because SDFH has two more pins than
  DFFHQN. The swap now makes each flop anew under its own name.
- M6 and M8 both run horizontally, so a direct M6 to M8 connection gave one
  via array the width of the die. The M8 and M9 mesh now comes down on the
  M5 straps, with the V6 cut pitch spread.
- Global placement leaves cells in the macro halos, and the first halo
  blockages covered the end caps. The pin-side blockage now starts behind the
  end cap, and the stitch stage legalizes after the design repair.

The unconstrained-endpoint check found the trial constraints' own gaps
(scan_in without an input delay, reset inputs with set_max_delay and no
clock), which is what it is there for.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds (4 threads)
   * - Synthesis
     - 9
   * - Floorplan
     - 2
   * - Scan swap
     - 2
   * - Power grid
     - 3
   * - Global placement
     - 14
   * - Scan stitch, repair, legalization
     - 7
   * - Timing report, both modes
     - 5
   * - Equivalence (after the hints were mended)
     - 55

Not checked
-----------

Routing, clock trees and sign-off timing are beyond this flow. The trial's
own timing (-0.72 ns) says nothing about the real design, whose logic it does
not resemble.
