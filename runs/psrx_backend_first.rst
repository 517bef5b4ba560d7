First routed runs of psrx
=========================

The trial runs took the stitched placement that the flow had left at the
time (127,477 synthesized cells, 31,760 scan flops) through clock trees,
routing, fill and the final database, with four threads, in build/pd. Each
stage took under three minutes: the clock tree and its repairs 2.3, routing
2.7 (detailed route 51 s), fill 8 s, extraction and the final reports 1, the
GDS merge 45 s. Six problems showed on the way, and each was fixed before the
next run. The sign-off run then rebuilt everything from the RTL of commit
d8d9a79 with the SISO edits then in the work tree, on the new macro pairing.

Multiplexers and the scan clock
-------------------------------

The tree builder moved each domain's scan multiplexer to the middle of its
registers. The functional clocks did not mind, but scan_clk was left as one
unbuffered net from the south edge to four corners of the die:

::

   scan_clk    31769       84.3      907.6      823.4       80      350
   FAIL scan_clk: insertion 907.6 ps over 350 ps

The multiplexers are now held at the clock ports (placement status FIRM)
before the tree is built. In shift the four trees are one, so the cfg, fe
and fab trees get delay buffers on scan_clk ahead of the multiplexer's scan
input until their registers' mean arrival matches the core registers'. The
functional clocks do not pass these buffers. The first try lost them: in
functional mode they drive a pin that the mode holds off, and setup repair
removed them. Shift hold repair then padded every cfg-to-core path for a
cfg tree 200 ps early, and the same paths missed setup in functional mode
by 284 ps. The buffers now carry set_dont_touch.

SRAM pins off the track grid
----------------------------

The first detailed route stopped at once:

::

   [ERROR DRT-0073] No access point for u_turbo_decoder.u_extrinsic_x.u_macro/rd_out[0]
   (fakeram7_2048x39). 1659 pins of blocks lie on no track of their layer

The SRAM pins are 24 nm squares on M4, and the floorplan places the macros
exactly, so seven of the nine stood 6 or 18 nm off the M4 grid. The clock
tree stage now moves each macro by under half a track pitch onto the grid.
The V4 cuts of the macro grid stay inside the 96 nm supply rails. The
floorplan's place_macro without -exact would do the same at the source.

The back-to-back pair extrinsic_x and extrinsic_y stands 28 nm apart, and
their whole-area M4 obstructions need 72 nm as wide metal. That left one
marker that no routing pass cleared:

::

   violation type: Metal Spacing
     srcs: inst:u_turbo_decoder.u_extrinsic_x.u_macro inst:u_turbo_decoder.u_extrinsic_y.u_macro
     bbox = (234.2240, 48.3360) - (234.2520, 214.9360) on Layer M4

The east macro of such a pair now moves east by whole M5 pitches into its
pin-side halo.

The stitch of the new pairing put scan_in[9] on the same spot of the south
edge as another port, and global routing stopped:

::

   [WARNING GRT-0031] At least 2 pins in position (169.87um, 0.00um), layer M5, port scan_in[9].
   [ERROR GRT-0080] Invalid pin placement.

The later port of such a pair now moves east along the edge by two M5
pitches until its place is free.

Wells in the macro channels
---------------------------

Sign-off's LVS of the sign-off run failed on the wells:

::

   fail wells: 601 n-wells reach no tap (fill every row): 241.515,192.51 um, ...

The floorplan drops the taps under the pin-side placement blockages, and the
rows of the channel between extrinsic_x and extrinsic_y keep their taps only
at their ends, beyond those blockages. The fill left the blockages empty, so
the middle of each row had its own n-well without a tap. The fill stage now
removes the placement blockages first. On the trial layout every row is then
covered from end to end, and sign-off's LVS passes (7 of 7 items, 404 s).

Mode switches in one session
----------------------------

The repairs hold one mode at a time, and a session switches from functional
to shift by deleting the clocks and reading the other constraints. The
functional bounds on the four reset inputs survived the switch, so shift
hold repair never saw the first synchronizer stages, which missed hold in
shift by 24 to 53 ps. The switch now clears every path exception from the
inputs with identity multicycles and -reset_path. With scan_en held at 1,
the timer also passes no edge through the clock gates, so the repair
sessions free scan_en in shift and time both flop inputs.

Results
-------

SS and FF with extracted parasitics, worst slack in ps (the first two rows are
trials on the old placement, the last is the sign-off run):

.. list-table::
   :header-rows: 1

   * - Run
     - func setup SS
     - func hold FF
     - shift hold SS
     - Router markers
   * - Delay buffers removed by repair
     - -284
     - +1
     - -125
     - 1
   * - Delay buffers kept
     - +48
     - +3
     - -53
     - 1
   * - Sign-off run, all fixes
     - +29
     - +6
     - +8 (FF -13)
     - 0

In the trial, hold buffers were 14,269 cells, 1,146 um2, 4.8% of the
standard-cell area (23,772 um2 in 151,172 cells). In the sign-off run they
were 13,026 cells, 1,065 um2, 7.7% of 13,912 um2 in 92,282 cells: most sit on
the scan links from flop to flop, which shift repairs at FF.

Stage times of the sign-off run: synthesis 24 s, floorplan to stitch 47 s,
clock tree and repairs 1 min 27 s, routing 1 min 36 s (detailed route 34 s),
fill 7 s, final database and extraction 42 s, GDS 30 s.

Sign-off
--------

The full run (``make signoff``, build/signoff_full, -j 4) judged the layout
of the sign-off run before the fill, port, slew and SRAM clock fixes. Setup
and hold passed in both modes at SS, TT and FF (slack, 36 of 36 items), as
did placement, LVS apart from the wells, equivalence of the final netlist,
parasitics and the constraint checks. The misses, each in the pending list:

::

   FAIL  lvs          6 of 7 items passed
           fail wells: 601 n-wells reach no tap (fill every row)
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer444/A 0.3529 ns (at most 0.32)
           fail port_buffers: 171 ports meet logic with no buffer or pad between
   FAIL  clocks       14 of 19 items passed
           fail port_skew/func/SS/core_clk: 0.27447 ns (at most 0.05555), u_clock_reset.divider$_DFF_P_/CLK at 0.06678, mean 0.3412
           fail slew/func/TT: 138.98 ps (at most 60), u_turbo_decoder.extrinsic_row[25]$_DFF_P_/CLK; 196 of 17200 pins over
   FAIL  gatesim      6 of 12 items passed
   ERROR ir           0 of 1 items passed

The gate simulations of the final netlist and the workload for power and
drop fail on one assertion of the bench, that scan_out stays 0 in functional
operation: after the stitch each scan_out follows its chain's last flop.
Every error of those runs is that assertion. Structure, crossings and
coverage miss on the RTL and its configuration.

A trial layout with the fixes then passed LVS (7 of 7) and routed with no
marker. Its own reports show setup +38 ps and hold +4 ps at FF in functional
mode and hold +3 ps at FF in shift. Its worst register clock slew is 96 ps at
SS, with 34 pins over 80 ps, so the clock slew limit may still miss at TT.

What is still open
------------------

The core tree reaches 372 to 421 ps at SS (the latest pin is an SRAM clock),
over the 350 ps target. Two levels of clock gates in the turbo decoder (the
SISO gate ahead of each entry's gate) each add a gate and a root buffer.
Cloning the gates took 25 ps off in a trial and was not kept, since it
changes the netlist.

In shift the cfg_clk divider flop is clocked about 250 ps ahead of the other
registers. It sits near the root of the core tree so that the functional
cfg_clk stays within 420 ps, and it is part of a scan chain, so the shift
skew over all registers cannot meet 80 ps without a change of the clock
structure.
