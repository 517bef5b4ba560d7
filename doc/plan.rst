Mezdra-PSRX plan
================

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
resource elements of one 10 MHz carrier from two receive antennas, estimates
and equalizes the channel, despreads each SC-FDMA symbol, demaps and
descrambles the soft bits, dematches them into code blocks and turbo-decodes
them. The modem's HARQ memory, across the fabric, holds a transport block's
soft values between reception and decoding. The block is one flat level,
``psrx``, in ASAP7 at 900 MHz, with nine SRAM macros. The ports and
registers are specified in the interface note, and the unit boundaries in
the unit note.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - front-end port
     - fe_clk, core_clk
     - Asynchronous FIFO from the front end, reset handshake, dropped-RE
       count
   * - ingress
     - core_clk
     - Takes the descriptor at the subframe strobe, keeps the allocated PRBs,
       writes data symbols to the RE buffer and passes DMRS REs on
   * - channel estimator
     - core_clk
     - Zadoff-Chu generator, least-squares estimate per antenna, frequency
       smoothing, noise estimate, CE memory
   * - equalizer
     - core_clk
     - Linear interpolation in time between two DMRS estimates, two-antenna
       MMSE, mean gain for the demapper
   * - IDFT
     - core_clk
     - Mixed radix 2/3/5 on 12 N_PRB points (at most 600), in place, ping-pong
   * - demapper
     - core_clk
     - Max-log QPSK and 16QAM soft values, descrambling, soft-bit stream
   * - dematcher and scheduler
     - core_clk
     - Channel deinterleaving by position, rate dematching by scatter,
       HARQ combining, staging, code block schedule
   * - turbo decoder
     - core_clk
     - Four radix-2 max-log-MAP SISO units, QPP addressing, window crossbar,
       eight iterations, CRC24B and CRC24A, decoded-block stream
   * - fabric ports
     - fab_clk, core_clk
     - Soft bits out and in (128-bit), decoded blocks out (64-bit)
   * - configuration
     - cfg_clk
     - AXI4-Lite slave, descriptor queue and checks, status, interrupt
   * - clock and reset
     - all
     - cfg_clk divider, scan clock multiplexers, reset synchronizers and
       the core reset sequencer

Data symbols are processed in time order (0, 1, 3, 4, 6, 7, 9, 10, 12). The
first four wait in the RE buffer for DMRS symbol 5, because they are
interpolated and extrapolated from DMRS symbols 2 and 5. So the RE buffer
holds four data symbols.

Memories
--------

Every macro is single-port and sits behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Packing
   * - fakeram7_256x256, 2
     - RE buffer, four pending data symbols
     - 5 REs of 48 bits a row, 120 rows a symbol, 480 rows
   * - fakeram7_256x256, 1
     - CE memory: estimates of two DMRS symbols; staging
     - 5 subcarriers x 2 antennas x 24 bits a row, 240 rows; 7 LLR rows of
       36 bits a row
   * - fakeram_256x128, 2
     - IDFT ping-pong; staging
     - 4 samples of 2 x 16 bits a row, 150 rows; 3 LLR rows of 36 bits a
       row
   * - fakeram7_2048x39, 4
     - LLR A and B, extrinsic X and Y
     - 36 of 39 bits a row, M = K/4 rows (at most 1,536)

A transport block of up to 21,600 received values does not fit in A and B
(18,444 LLR positions for one code block), so code blocks after the first
leave on the soft-bit output and come back from the HARQ memory:

1. During reception every data symbol's soft values leave on the soft-bit
   output. Code block 0 values are also scattered into A and B, and so are
   the first transmission's code block 0 values from the soft-bit input
   when the subframe is a blind retransmission.
2. Code block 0 is decoded once the last data symbol and the first
   transmission's code block 0 packet are in A and B. When the last symbol
   has left the IDFT memories, staging (the CE memory and both IDFT
   memories) is cleared and handed to the dematcher, and code block 1 is
   scattered into it from the soft-bit input. Both images, A and B, are
   split over the three staging macros by bit 5 of the row number, with one
   scatter engine for each macro, because the first transmission's values
   fall mostly on A and the second's on B, and one packet follows the other.
3. When code block c has ended and code block c + 1 is complete in staging,
   staging is copied into A and B in one pass, one row pair a cycle, and
   each staging row is cleared after it is read. Code block c + 2 is then
   scattered while c + 1 decodes. After the last code block, A and B are
   cleared before the next transport block's code block 0.

At most three code blocks of K up to 6,144 are supported. Transport block
sizes of the LTE tables give no filler bits, and the descriptor check
refuses a descriptor that would need them.

Throughput
----------

The worst case is a transport block of 18,336 bits on 50 PRBs in 16QAM,
three code blocks of 6,144, sent twice (RV 0 and RV 2) and decoded with
eight iterations. The requirement is 100,000 core cycles from the last RE of
the last data symbol at the front-end port to the last decoded beat at the
fabric port.

.. list-table::
   :header-rows: 1

   * - Step (W = 16)
     - Core cycles
   * - Last symbol: equalization, in-place IDFT, demapping, scatter of its
       code block 0 values
     - about 3,700
   * - Three code blocks, 16 half-iterations of 1,536 steps and about 60 of
       window overhead
     - about 76,600
   * - Two staging copies of 1,536 row pairs
     - about 3,200
   * - Last readout and output
     - about 500
   * - Total
     - about 84,000

A code block at 50 PRBs gets 7,200 values a transmission. At one
read-modify-write every two cycles in each staging macro, the three engines
scatter a worst-case code block (RV 0 and 2, or RV 1 and 3) in about 15,000
cycles against 25,500 of decoding, measured in the back end's unit bench.
That leaves about 10,100 cycles, of which the interface allows the HARQ
memory 9,600 for its return latency.

The SISO window length W sets most of the size. It is planned at 16 and
may be set from 12 to 24 after the first synthesis so that the placed
instance count comes nearest 50,000. Every W in that range is a complete
decoder. The count is reported as a measured figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - port core_clk
     - 1.111 ns
     - 30 ps
     - 10 ps
   * - cfg_clk
     - core_clk divided by two on the block
     - 2.222 ns
     - 67 ps
     - 10 ps
   * - cfg_clk_out
     - cfg_clk forwarded on port cfg_clk_out
     - 2.222 ns
     - 67 ps
     - 10 ps
   * - fe_clk
     - port fe_clk
     - 8.138 ns
     - 245 ps
     - 10 ps
   * - fab_clk
     - port fab_clk
     - 1.876 ns
     - 57 ps
     - 10 ps
   * - scan_clk
     - port scan_clk, shift only
     - 10.0 ns
     - 300 ps
     - 10 ps

core_clk and cfg_clk are synchronous and timed against each other. fe_clk
and fab_clk are asynchronous to everything, and each crossing is an
asynchronous FIFO with Gray pointers and two-flop synchronizers, bounded by
a maximum delay. cfg_clk_out is a leaf of the cfg_clk tree balanced to the
mean arrival of the cfg_clk registers, so the AXI4-Lite budgets count from
it.

There are two modes. In ``func`` scan_mode and scan_en are 0. In ``shift``
both are 1, every domain's clock multiplexer selects scan_clk, and scan_clk
is the only clock. In shift scan_clk reaches every register through the four
functional trees, so those trees are balanced to one insertion target.

The cfg_clk divider flop has a scan multiplexer of its own. In ``func`` it
is clocked beside the core_clk port, about 300 ps ahead of the core
registers, so that the cfg_clk tree behind it stays within its 420 ps
insertion target. In ``shift`` a delay line on its scan_clk input brings it
to the mean arrival of the other registers. It is the one port register
that sign-off allows to stand apart from the mean.

Test
----

Full scan with at most 16 balanced chains, ordered by placement and mixing
domains. Flops are swapped to scan flops (SDFH) after the floorplan and
stitched after the first global placement. No scan flop has an asynchronous
reset, so every reset in the logic is synchronous. Clock gates are ICG cells
whose test enable is scan_en. Where a chain passes between trees, hold
buffers or a lockup latch keep shift hold.

Floorplan
---------

Utilization is the area of standard cells (taps included, fill and decap
excluded) and macros over the core area. The outline is a rectangle 1.25
wide to 1 high, sized for 56% at the floorplan with the scan netlist's area,
which is the synthesized area plus 0.0729 um2 a flop for the scan swap. The
nine macros take 24,736 um2, so with 7,500 um2 of cells the core is
(24,736 + 7,500) / 0.56 = 57,564 um2, about 268 x 215 um. A 166.6 um tall
2048x39 macro then leaves 48 um of height, and a stack of two 84 um macros
leaves 47 um.

- Data flows west to east. The RE buffer and the CE memory sit near the west
  edge with the ingress, estimator and equalizer, the IDFT macros in the
  middle, and the four decoder macros and the fabric logic in the east.
- Macro pins are on M4 on one vertical edge, so only R0 and MY are used, and
  every pin edge faces the logic that drives it. A and B, and X and Y, form
  two facing pairs around the SISO logic so that the crossbar paths stay
  short.
- Macros sit on core edges or back to back on their pinless edges, with thin
  halos there and wider channels on pin edges. Rows too short for the tap
  reach beside a macro are blocked.
- The front-end port is on the west edge, the fabric ports on the east edge,
  and AXI4-Lite, clocks, resets and scan on the south edge.

Power
-----

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails, M5 and M6 straps (also over the macros, whose supply pins are
on M4), and an M8 and M9 mesh that joins the M5 straps. M6 and M8 both run
horizontally, so the mesh drops to M5 rather than to M6, through pads on M6
and M7. Each M8 pair therefore lies in the gap between two M6 pairs, with a
pitch of four M6 periods (21.6 um), so that no M6 strap of the other net
blocks those pads. Over the macros the mesh drops to their M5 straps in the
same way. For IR analysis the supply is fed at bumps on M9, one per rail
every 40 um in each direction, and the macros count 5 mW per
256x256, 3 mW per 256x128 and 4 mW per 2048x39. The static IR limit of 3% per
rail belongs to this one level.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured by
   * - Setup in both modes at SS with 5% OCV; hold at SS, TT and FF
     - Sign-off slack, and the project's hold report per mode and corner
   * - Hold buffers at most 10% of standard-cell area
     - Project hold report on the final database
   * - Skew at most 80 ps per domain; insertion at most 350 ps (420 ps for
       cfg_clk), scan_clk in shift included
     - Project clock report
   * - SLVT at most 25% of cells
     - Project report
   * - Static IR drop at most 3% per rail
     - Sign-off
   * - Decode within 100,000 core cycles
     - Sign-off goal on bench_decode_cycles
   * - 56% utilization at the floorplan, 1.25:1 outline, pin sides, macro
       orientation, chains, layers
     - Project floorplan check in CI
   * - About 50,000 placed instances
     - Project count at placement, which sets W
