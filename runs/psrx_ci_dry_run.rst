CI dry runs on fresh clones
===========================

The CI target was run on fresh clones of main, beside a copy of the locked
limits, with 4 threads. Three runs decided something.

The first (RTL 124fd26, 93,965 cells) placed and stitched cleanly, but the
early sign-off failed ``sdc``: the constraints had just given the scan ports
a functional budget, and no port entry of the configuration covered it. The
configuration now carries an entry for scan_in and scan_out in functional
mode, at the constraints' 100 ps.

The second (RTL ea1e29e, 76,178 cells) stopped at the stitch: the legalizer
refused 624 taps that the tap grid had put under the pin-side blockages. The
floorplan now removes those taps (runs/psrx_macro_pairs.rst).

The third (commit a54faa5, same RTL) passed every layout target:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Seconds (4 threads)
   * - Synthesis
     - 76,178 cells, 18,840 registers
     - 25
   * - Floorplan, scan swap, power grid
     - 56.00% at the floorplan
     - 9
   * - Global placement
     - overflow 0.099
     - 28
   * - Scan stitch, repair, legalization
     - 16 chains of 1,177 to 1,178, 12 lockup latches
     - 9
   * - Timing report, both modes
     - func -0.008 ns, shift +0.523 ns, check_setup clean
     - 18
   * - Equivalence, two steps
     - equivalent
     - 51 and 6
   * - Early sign-off
     - PARTIAL, lock, placement, sdc, constrained and exceptions pass
     - 435
   * - Floorplan check and its failing inputs
     - pass; fails on both bad inputs
     - 20

The layout targets run side by side after the flow, so the early sign-off
sets the length: 8 min 31 s from a clean build on 4 threads. The bench
check (``signoff run --only lock,design,bench``, 1.6 minutes) failed in these
runs on a stale row of the bench's own pending list, which ``make ci`` runs
first.

Not checked
-----------

.ci/run itself (apt-get, an empty HOME) was not run here, and CI's 8
threads were not tried.
