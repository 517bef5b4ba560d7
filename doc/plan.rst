Mezdra-PSRX plan
================

Mezdra-PSRX is the PSSCH receiver of an LTE-V2X sidelink modem. It takes the
resource elements of one 10 MHz carrier from two receive antennas, estimates
and equalizes the channel, despreads each SC-FDMA symbol, demaps and
descrambles the soft bits, dematches them into code blocks and turbo-decodes
them. The modem's HARQ memory, across the fabric, holds a transport block's
soft values between reception and decoding. The block is one flat level,
``psrx``, in ASAP7 at 900 MHz, with nine SRAM macros and 85,285 placed
standard cells (the routed database of run psrx_release_6052ca8). The ports
and registers are specified in the interface note, and the unit boundaries in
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
   code block c + 1 starts. Staging is then cleared by a pass of its own,
   one row of all three macros a cycle (256 cycles), before the soft-bit
   input takes code block c + 2, which is scattered while c + 1 decodes.

A staging row cannot be cleared as the copy reads it. The copy reads the CE
macro in every cycle, and a 32-row block of A or B is not a whole number of
staging rows (7 fields to a CE row, 3 to an IDFT row), so most block
boundaries fall inside a row that the next block of the same image reads
again. A clear on the first read would zero values still to be copied.

A and B are cleared by a pass of 2,048 cycles, one row of both macros a
cycle, because scatter is a read-modify-write and needs zeros. The scheduler
starts the pass:

- in the first cycle after the core reset ends, since the macros start
  unknown;
- when a reception that has written into A or B ends with an error
  (TB_STATUS causes 1, 2 and 4);
- when a transport block's decoding is aborted by a fabric reset or an
  unexpected soft-bit input packet, once the decoder has stopped and the
  packets still expected have been taken and discarded. The code blocks not
  yet decoded are never decoded, and the transport block is reported after
  the pass;
- once the decoder has read the last code block's values out of A and B
  for the last time, in the last half-iteration of a decoded transport
  block. The pass runs while the decoder finishes, and the transport block
  is reported after it.

Code block 0 values of the next subframe, from the demapper or the soft-bit
input, wait until the pass has ended.

The scheduler holds two reception contexts: the current one, which alone
writes code block 0 into A and B and takes packet (0, 0), and a queued one
for the subframe that starts while the current one is still open. A
subframe's symbols carry a two-bit subframe number from the ingress through
the IDFT and the demapper, and a demapped beat goes to the context of its
number. When a reset or an error ends a subframe at the ingress, the
equalizer is flushed, and the IDFT and the demapper mark every symbol and
beat of that number that they hold as dropped. The IDFT's readout carries
the mark, the demapper takes a marked symbol that it has not begun and drops
it whole, and it demaps a begun one to its end for fab_so alone, so no
soft-bit packet is cut short. The next subframe takes the dropped one's
number again, so a number stays in use only by subframes received in full,
and the IDFT and the demapper hold values of at most two of those. A context
whose subframe was dropped owns no beats, and a marked beat goes to no
context, so the values of an ended subframe never count towards a later one,
however long fab_so holds them. A reception that ends with an error frees
its context at once, also while another transport block decodes, unless two
reports already wait, in which case it keeps its context until a report
leaves. A subframe is dropped with overrun at the scheduler only when it
starts while two receptions are open and neither is in error.

Every subframe that ends with an error is reported, whatever its decode bit.
Reports leave in the order their subframes started, with two exceptions. A
drop for overrun leaves at once. A report of a subframe that started after
the transport block in decoding waits behind that block's report in a queue
of four, in which at most two wait during a decode and a third lets the
oldest out at once. With more than two subframes ending in error during one
decode, the order of their reports among themselves and against the
decoding transport block is therefore free, and none is lost. The
configuration block keeps a queue of four reports of its own, so that
reports on consecutive core cycles each reach TB_STATUS.

The soft-bit input discards two kinds of stale packets. When a combined
subframe is dropped before its packet (0, 0) is taken, its tag is kept until
15 core cycles after its report leaves, and a packet (0, 0) of that tag that
reaches the head of the port meanwhile is taken to tlast and dropped. The
scheduler keeps nine such tags: seven reports can wait (four in the queue,
two in the reception contexts and one overrun), and since subframe strobes
are 1,100 fe_clk cycles apart, at most two more drops fall within the 15
cycles after a report. On the fabric side, a packet cut by a core reset is
marked, and its remaining beats are taken and dropped once the port opens.

The decoder holds both macros while it reads them, and drops every other
access. Before commit 60588c4 the pass after a decoded transport
block was started in the cycle after the last code block's start, before the
decoder had raised its hold, so it wrote no row at K = 6,144 and the next
transport block's code block 0 values were added to the old ones. The back-end
unit bench now models the decoder's hold and requires every row of A and B to
be zero at the next transport block's first scatter (runs/rtl_changes.rst).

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

The table gives the plan's estimate at W = 16 and the steps of the built
design at W = 12, measured on the RTL in the bench run workload_fast, where
the HARQ memory answers at once, and in the bench run workload, where it
takes the longest time that the interface allows. The bench reports only the
totals, so the steps were timed from the scheduler's decode-start, copy and
clear strobes, traced in the same runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Planned, W = 16
     - Built, W = 12
   * - Last RE of data symbol 12 to the start of code block 0: equalization,
       in-place IDFT, demapping, scatter of code block 0 values
     - about 3,700
     - 8,826
   * - Three code blocks, 16 half-iterations of 1,536 steps and the window
       overhead
     - about 76,600 (60 a half-iteration)
     - 76,239 (25,413 each, 52 a half-iteration)
   * - Two staging copies of 1,536 row pairs
     - about 3,200
     - 3,082 (1,541 each)
   * - Last readout and output
     - about 500
     - 591
   * - Hand-overs between the steps
     -
     - 7
   * - Total, HARQ memory answering at once (workload_fast)
     - about 84,000
     - 88,745
   * - Waits for code blocks 1 and 2 from the slowest HARQ memory
       (workload)
     -
     - 6,043 and 4,514
   * - Total at the slowest HARQ memory (workload)
     -
     - 99,302

The first step is longer than planned because the bench sends a symbol every
1,100 fe_clk cycles, where the air interface takes about 8,770, so data
symbols 9 and 10 are still in the IDFT when symbol 12 ends. At the air
interface's spacing only symbol 12 would be left, which was not run. On the
fabric port the decoded code blocks of workload_fast end at 276.83, 306.78
and 336.73 us, 29.95 us or about 26,950 core_clk cycles apart, which is one
code block's decoding and one staging copy.

A code block at 50 PRBs gets 7,200 values a transmission. At one
read-modify-write every two cycles in each staging macro, the three engines
scatter a worst-case code block (RV 0 and 2, or RV 1 and 3) in about 15,000
cycles, measured in the back end's unit bench. Against the planned 25,536
cycles of decoding, less the 256-cycle staging clear, that would leave about
10,280 cycles, of which the interface allows the HARQ memory 9,600 for its
return latency.

At the top level the soft-bit input port sets the pace instead. It holds one
beat, which the core drains one lane a cycle in 16 core_clk cycles, and the
next beat then waits for the pointer round trip across core_clk and fab_clk. A
beat takes about 22 core_clk cycles, and a packet of 7,200 values (450 beats)
about 11.1 us. The two packets of a code block take about 20,000 core_clk
cycles (19,988 and 19,996 for code blocks 1 and 2 in workload), so only about
5,000 cycles of the 9,600 are hidden behind decoding. In workload 5,086 cycles
were hidden for code block 2, and 3,557 for code block 1, whose staging is
handed over about 1,800 cycles after code block 0 starts, when the last symbol
has left the IDFT memories. The rest adds to the decode time: 99,302 cycles at
the slowest HARQ memory that the interface allows, against 88,745 with the
HARQ memory answering at once. That is still within the 100,000 of the
requirement, by 698 cycles. This is a known limit of the one-beat port,
which ECO 1 removes (below).

Size
----

The plan took the SISO window length W as the main size setting: planned at
16, and to be set from 12 to 24 after the first synthesis so that the placed
instance count would come nearest to the estimated 50,000. The first
synthesis, at W = 16, gave 127,477 cells, and W moves only about 1,000 cells
a step, so no W in the range comes near the estimate. W is 12, its smallest
allowed value, and each unit's area was reduced after that synthesis (run
psrx_place_f9a0014). Every W in the range is a
complete decoder, but the short window costs decoding margin at high code
rates, because the training recursion over one window of 12 steps starts
from equal metrics.

.. list-table::
   :header-rows: 1

   * - Case (K / E of one transmission)
     - Decodes down to, W = 12
     - W = 16
   * - k2048 (0.79)
     - 8 dB
     - 5 dB
   * - back_to_back (0.58, two transmissions)
     - 11 dB
     - 10 dB
   * - three_cb (0.60)
     - 9 dB
     - 8 dB
   * - workload (0.85, two transmissions)
     - 4 dB
     - 3 dB
   * - every other case
     - equal
     - equal

The figures are the reference receiver's with the block's soft-value formats
and the bit-exact model of its turbo decoder, in 1 dB steps
(``make_cases.py --margin`` and ``--window 16``). The RTL decodes k2048 from
9 dB, in bench runs of the case regenerated at 8 and 9 dB that are not among
the committed runs. That is 1 dB above its model, and since the turbo decoder
matches the model bit for bit in its unit bench, the difference is taken to
come from the fixed-point front end; it was not measured stage by stage.
The requirements set no decoding sensitivity, and every case decodes at its
own SNR, so W stays at 12.

The signed-off design of run psrx_release_6052ca8 has
72,919 synthesized and 85,285 placed standard cells, besides the nine macros
and 8,915 tap and end cells. The 50,000 was an estimate, and the count stands
as measured.

The table counts the standard cells of each top-level instance in the
synthesized netlist and in the final layout of run psrx_release_6052ca8, as
``make cells_by_unit`` gives them. Registers, clock gates and macros carry
their instance in their names. Synthesis numbers its combinational cells, so
each of those goes to the instance whose registers its output reaches, and
where it reaches several, to the one among them that also feeds it. 63,204
cells are named or have their inputs and outputs inside one instance, and
9,184 were assigned by that rule. The other 531 have a row of their own: 511
reach several instances and are fed by none or more than one of them, and 20
are buffers that hold output ports at a constant. In the layout an instance
keeps the synthesized cells that are still there, scan-swapped and resized,
and the cells that later steps added are counted by kind. The count fails
when its rows do not add up to the cells of the netlist and the layout, or
to the totals of the sign-off report where there is one, and when the layout
and the final netlist hold different cells. The plan gave only the total, so
the last column says where each unit's cells go. A unit's figure there counts
its synthesized cells by the same rule one level down.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 10 55

   * - Instance
     - Synthesized cells
     - Registers
     - Placed cells
     - Where the cells go
   * - u_turbo_decoder
     - 24,617
     - 6,657
     - 23,356
     - Four SISO units (17,145 cells) each run three 8-state recursions of
       10-bit metrics (alpha, dummy and beta) at one trellis step a cycle,
       and keep their window buffers in registers: two stages of 12 channel
       entries of 13 bits and 12 alpha entries of 35 bits, 732 bits a unit.
       Beside them are the boundary metrics of both constituent codes (594
       registers), two QPP address generators, the window crossbar and the
       readout with both CRCs.
   * - u_backend
     - 14,775
     - 3,207
     - 14,577
     - The dematcher (9,365 cells) has three scatter engines with their
       read-modify-write queues, the circular-buffer map with the QPP row of
       parity 2 as a pipeline (460 register bits) and the tail stores. The
       demapper (3,585) makes max-log QPSK and 16QAM values with
       descrambling and a per-symbol scale. The HARQ unpacker and the
       scheduler take the rest.
   * - u_frontend
     - 13,971
     - 3,064
     - 13,862
     - The equalizer (6,284 cells) is an 11-stage MMSE pipeline for two
       antennas with interpolation, wide products and a reciprocal table.
       The channel estimator (4,087) has the Zadoff-Chu generator, a
       20-entry smoothing window in registers and a divider. The ingress
       and the CE memory client with its 256-bit row register take the
       rest.
   * - u_idft
     - 11,635
     - 2,057
     - 11,513
     - The engine (9,806 cells) is a serial radix 2, 3, 4 and 5 butterfly
       over four interleaved lanes, with 864 bits of operand slots in
       registers, a complex multiplier and the twiddle generator. Each
       macro has a 128-bit write register in front of it.
   * - u_config
     - 3,436
     - 926
     - 3,417
     - The descriptor queue holds four descriptors in registers (576
       bits), beside the 160 bits of descriptor words, the descriptor check
       and the AXI4-Lite slave.
   * - u_softbit_out
     - 1,622
     - 497
     - 1,591
     - Two 148-bit FIFO entries in registers and the 128-bit output beat.
   * - u_decoded_out
     - 936
     - 300
     - 929
     - Two 87-bit FIFO entries in registers and the 64-bit output beat.
   * - u_fe_port
     - 744
     - 241
     - 736
     - Four 50-bit FIFO entries in registers.
   * - u_softbit_in
     - 488
     - 163
     - 487
     - One 156-bit entry in registers, of which synthesis keeps 140,
       since the rounding to the block's soft-value width never reads bit 0
       of a returned value.
   * - u_clock_reset
     - 164
     - 76
     - 163
     - Reset synchronizers and sequencer, clock multiplexers, divider.
   * - Between instances
     - 531
     -
     - 483
     - Logic that reaches several instances without exactly one of them
       feeding it, and 20 buffers that hold output ports at a constant.
   * - Clock trees
     -
     -
     - 627
     - 583 tree buffers, 9 SRAM clock buffers, 34 scan_clk delay buffers
       and the cfg_clk_out delay buffer.
   * - Hold buffers
     -
     -
     - 6,655
     - 6,598 from the hold passes and 57 from the hold step inside setup
       repair, by the stage logs. The hold report counts all 6,655, because
       the flow lists hold buffers by the name that repair gives them.
   * - Repair
     -
     -
     - 6,845
     - 4,323 buffers and inverters of setup repair, 1,856 cells of rebuilt
       logic cones, 566 port buffers, 50 slew buffers, and 50 tie cells
       that share the loads of synthesized ones.
   * - Scan stitch
     -
     -
     - 44
     - 16 scan_out gates, 16 scan_out buffers and 12 lockup latches.
   * - Total
     - 72,919
     - 17,188
     - 85,285
     -
   * - Tap and end cells
     -
     -
     - 8,915
     - Not counted as placed cells.
   * - Fill
     -
     -
     - 907,614
     - Not counted as placed cells.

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
a maximum delay. The cfg_clk_out port buffer hangs on the cfg_clk leaf
whose registers' mean arrival lies nearest the domain's mean, behind one
more buffer that makes it a little later in both modes. In shift the port is
a data output timed against scan_clk, and on the mean leaf alone it missed
hold by 3.9 ps at FF (Clock trees of psrx). The AXI4-Lite budgets count
from it.

There are two modes. In ``func`` scan_mode and scan_en are 0. In ``shift``
both are 1, every domain's clock multiplexer selects scan_clk, and scan_clk
is the only clock. In shift scan_clk reaches every register through the four
functional trees, which differ in length. After the trees are built, delay
buffers (BUFx4f, about 15 ps each) go on scan_clk ahead of the scan input of
the cfg, fe and fab multiplexers, in up to three rounds, until each domain's
registers are within half a buffer of the core registers' mean arrival in
shift. The core multiplexer is the reference and has none. In ``func`` the
buffers drive an input that the mode holds off, so the functional trees stay
as built.

The cfg_clk divider flop has a scan multiplexer of its own. In ``func`` it
is clocked beside the core_clk port, so that the cfg_clk tree behind it
stays within its 420 ps insertion target. Its clock arrives about 78 ps
after the port's edge at SS, against 255 to 293 ps for the other core_clk
sinks (routed database of run psrx_release_6052ca8). In ``shift`` a delay line of
the same buffers on its scan_clk input brings it to the core registers' mean
arrival. It is the one port register that sign-off allows to stand apart
from the mean.

The project's clock report leaves the divider flop out of core_clk's
insertion and skew in ``func``, because it is the source of cfg_clk and
cfg_clk_out and not a data register of core_clk. The report names it on a
line of its own with its arrival and this reason, in every corner (78.2 ps
at SS against 254.9 to 293.1 ps for the other core_clk sinks, routed
database of run psrx_release_6052ca8), and fails if the excluded register is
missing or drives no generated clock. In ``shift`` no register is left out.

The table gives the gaps that the clock tree step found in shift, on
placement parasitics, and the buffers that it put in, in run
psrx_release_6052ca8. Each round measures the gap again.

.. list-table::
   :header-rows: 1

   * - Multiplexer
     - Registers ahead of the core registers' mean
     - Delay buffers
   * - cfg
     - 125.2 ps, then 19.7 ps
     - 9
   * - fe
     - 58.7 ps
     - 4
   * - fab
     - 81.0 ps, then 14.3 ps
     - 6
   * - divider
     - 203.8 ps, then 20.0 ps
     - 15
   * - core
     - reference
     - none

On the routed database scan_clk reaches the registers in shift from 237.6
to 278.6 ps at SS, with a skew of 41.0 ps (project clock report, routed
database of run psrx_release_6052ca8).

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
plan counted on 7,500 um2 of cells and a core of about 268 x 215 um. The
netlist of run psrx_release_6052ca8 has 10,960 um2 of cells with 17,188
flops, 12,213 um2 after the scan swap, and 8,915 tap and end cells take
260 um2. With the nine macros' 24,736 um2 the core is
(24,736 + 12,213 + 260) / 0.56 = 66,445 um2. The core was frozen with the
RTL at 288.846 x 230.040 um (66,446 um2), in a die of 293.166 x 234.360 um
(1.251:1), and the floorplan keeps it whatever the
netlist's area (frozen_core in the flow settings). The signed-off netlist
reads 56.00% on it. A 166.6 um tall 2048x39 macro leaves 63.4 um of height,
and a stack of two 84 um macros leaves 62.0 um.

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

The table gives the standard-cell area of run psrx_release_6052ca8 at each
stage, without taps, fill and decap cells, counted as for the table under
Size.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Area (um2)
   * - Synthesis, as the floorplan reads it
     - 72,919
     - 10,960
   * - Scan swap
     - 72,919
     - 12,213
   * - Global placement, with its repair
     - 76,942
     - 12,507
   * - Scan stitch
     - 77,060
     - 12,516
   * - Final: clock trees, hold fixing, repair on routes and the ECO stage
     - 85,285
     - 13,321

After the scan stitch, 12,776 um2 of cells and taps fill 34.7% of the
36,864 um2 that macros and halos leave, and the placed utilization is 56.5%
(floorplan check on the stitched placement of the same run). The hold
buffers of the final database take 539 um2.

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

ECO 1: second soft-bit input entry
----------------------------------

Release 1.1 decodes the worst-case subframe in 99,302 core_clk cycles at the
slowest HARQ memory, 698 under the requirement. Most of the loss is the
one-beat soft-bit input port (Throughput). ECO 1 adds a second entry to that
port's FIFO, as a functional ECO on the routed database of release 1.1, and
aims at 95,000 cycles or fewer.

The change is one parameter: the soft-bit input FIFO goes from a depth of
one to two. Two is the smallest power of two above one, and the FIFO's Gray
pointers need a power of two. The new logic is:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - ECO 1
   * - Entries of 156 bits (140 kept by synthesis)
     - 1
     - 2
   * - Write and read pointers, binary and Gray
     - 1 bit each
     - 2 bits each
   * - Pointer synchronizers, two stages
     - 1 bit each way
     - 2 bits each way
   * - Read select
     - none
     - entry at bit 0 of the binary read pointer
   * - Write enable
     - the entry, while tready is high
     - the entry at bit 0 of the binary write pointer, while tready is high

The handshake that carries the side resets and the consumer in the back
end are unchanged. Entries are addressed by the binary pointers, never by the
Gray copies, whose bit 0 would map the counts 0, 1, 2, 3 onto entries 0, 1,
1, 0. The entry registers are plain enable registers on the fab_clk tree, as
in release 1.1, with no clock gate.

Port behaviour
~~~~~~~~~~~~~~

fab_si_tready is high while at least one entry is empty, so the port takes
two beats while no subframe expects a packet, and then holds them with
tready low. The block takes the first beat out of the port only once it is
ready for the packet, as before, so tready rising again after a packet's
second beat marks that moment. A HARQ memory that wants to find it sends two
beats without kept lanes. In steady state the core drains an entry in 16
core_clk cycles while the fabric refills the other, so a full packet of code
block 1 or later, which goes to staging, passes at one beat per 16 core_clk
cycles. Packets of code block 0 are scattered into A and B at one value
every two cycles and pass at about one beat per 32, as in release 1.1. This moves the marker at the port: a HARQ memory
built for release 1.1, which probes with one empty beat, would see tready
rise at once. The interface note gives the new rule, and the bench's HARQ
memory model follows it.

What a reset or a cancel does with both entries full:

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the two entries
   * - fab_rst_n
     - Both beats are lost. tready falls in the cycle in which the write side
       sees its reset, the read side raises the fabric abort, and both sides
       clear their pointers once each shows the other closed. The transport
       block ends with error cause 4, as in release 1.1.
   * - core_rst_n
     - Both beats are lost. tready falls in the cycle in which the write side
       sees the synchronized request, and the pointers stay frozen until then,
       so no beat is taken in between. Both sides clear together, and tready
       stays low until the port opens again.
   * - Cancel (subframe dropped)
     - The FIFO is untouched. A packet (0, 0) that has begun is taken up to
       its tlast beat and discarded. A beat of the next packet behind it stays
       in the port, as does a packet that has not begun, until a subframe
       expects a packet.
   * - Early packet after a fabric reset
     - The port fills both entries and tready stays low. Nothing is taken
       before a subframe expects a packet, so the scheduler's rule from
       release 1.1 holds with two beats in place of one.

Crossing and timing
~~~~~~~~~~~~~~~~~~~

The pointers count 0, 1, 3, 2 in Gray code, so one bit changes per write or
read, and each bit passes its own two-stage synchronizer. The FIFO is full
when the write pointer is two ahead of the synchronized read pointer, and
the read side sees an entry only after the synchronized write pointer
passes it. The pointers of both sides move only while both ports are open:
the reset handshake closes both ports, freezes the pointers and clears them
on both sides before either port opens again, so a synchronized pointer
never holds a value from before the other side's reset when tready rises.
An entry is written on the fab_clk edge that moves the write pointer, and
the read side reads it two core_clk edges after the pointer has passed its
synchronizer at the earliest. The path from the entry to the read side's
registers is held to the crossing bound of 1,000 ps, data path only, well
under those two core_clk periods, so the entry words stay a qualified
crossing with the same reason as before.

The new entry's registers sit behind the same input budget as the old
(845 ps of 1,876 ps outside the block). The write enable now also decodes the
write pointer's low bit, and it fans out to 140 registers in each entry, so
it is buffered as a tree from the pointer register. tready is still a
function of fab_clk registers only. The read select adds one 2:1 level on
the core_clk side, ahead of the back end's lane selection, within the
1,000 ps crossing bound of the functional constraints.

Hold on the new crossing is met as before: a synchronizer's first stage takes
the other domain's Gray register, and the crossing is constrained by its
maximum delay only, so hold is timed within each domain. The ECO's repair
closes hold in both modes with the release's margins, and sign-off times it
at SS, TT and FF.

Layout
~~~~~~

The ECO starts from the final database of release 1.1, which make still
builds from the same checkout. Every start cell stays where it is. The new
cells go on free sites near the soft-bit input FIFO, after the fillers are
taken out, and the fill is put back on every site that they leave. Each new
register is clocked from the leaf net of its twin in entry 0 or in bit 0,
so it hangs on a nearby leaf of the same tree. Each new register follows its
twin in that twin's scan chain, so no chain changes clock tree and no new
lockup latch is needed. A new first stage of a synchronizer follows its
twin's second stage and is followed by its own, so that a first stage feeds
nothing but its second stage. The chains that hold the FIFO grow by the new
registers they take, and the imbalance is stated in the run record.

Expected figure
~~~~~~~~~~~~~~~

In workload the two packets of code blocks 1 and 2 took 19,988 and 19,996
cycles, 22.2 cycles a beat for 900 beats. At 16 cycles a beat they take
14,400, about 5,590 cycles less. Code block 1 waited 6,043 cycles and code
block 2 waited 4,514, so code block 1 should wait about 450 cycles and code
block 2 not at all. The prediction is about 89,200 cycles in workload, with
workload_fast unchanged at 88,745, since the port is not its limit.

Measured on the ECO's RTL with its bench (release run psrx_release_e3d418c),
workload decodes in 89,540 cycles and workload_fast in 88,745. The beats of
code blocks 1 and 2 take 16.28 to 16.45 cycles, not 16, which accounts for
the 340 cycles over the prediction. A probe of the core side of the stream
(Top-level testbench, ECO 1 bench patch) shows that the FIFO is never empty
while values flow: the dematcher holds the stream, for 130 to 180 cycles a
packet, in its input walker's seeks and behind its read-modify-write stage. The goal of 95,000 cycles is met with 5,460 to spare, and the
requirement of 100,000 with 10,460.


ECO 2: scan chains by clock leaf
--------------------------------

The chains of release 1.2 were stitched by location after the first global
placement, before the clock trees existed. Consecutive flops therefore often
hang on different clock leaves, and hold repair buffered the skew between
those leaves. ECO 2 restitches the 16 chains on release 1.2's final database,
by clock tree and then by clock leaf, and takes out the buffers that served
only the old scan steps. No start cell moves, the clock tree is not touched,
and the function does not change.

Measurement
~~~~~~~~~~~

Every scan step of release 1.2 was timed at FF in both modes on the
extracted database (make eco2_measure). The slack without buffers is the
hold slack at SI less the delay from the launching QN to SI, the least of
the two modes. The start holds 8 ps of margin from the release's hold repair.

.. list-table::
   :header-rows: 1

   * - Steps
     - Count
     - With buffers
     - Buffers
     - Least slack without buffers, ps
     - Median, ps
     - Below 0 ps
     - Below 8 ps
   * - Within one tree, one leaf
     - 9,141
     - 24
     - 41
     - +9.3
     - +17.5
     - 0
     - 0
   * - Within one tree, two leaves
     - 8,167
     - 3,525
     - 4,002
     - -15.7
     - +11.0
     - 505
     - 2,544
   * - From a lockup latch to the next tree
     - 12
     - 7
     - 35
     - -7.0
     - +1.2
     - 6
     - 7

A step within one leaf needs no buffer, as the cells' Liberty data suggests
(SI hold time about -5 ps, clock-to-output about 35 ps at FF). Nearly every
buffer of the class sits on a step between two leaves. The medians of the
leaves' clock arrivals put such a step at the arrival difference plus a
median 4 ps (func) or 3 ps (shift), with a tenth of the steps 5 ps worse,
because the pessimism removed on the common clock path differs from pair to
pair. A step into a leaf that is clocked no later than the launching leaf
is hold safe in most cases; one into a leaf that is clocked 5 ps or more
later needs a buffer.

Order
~~~~~

- Chains are cut west to east from the leaves sorted by their centre, 1,083
  to 1,085 flops each; a leaf on a cut is shared by two neighbouring chains.
  The scan ports stay where the release placed them.
- Within a chain the trees follow the scan clock order (fe_clk, cfg_clk,
  core_clk, fab_clk), and the cfg_clk divider's own tree comes last.
- Each passage from one tree to another takes one of the release's twelve
  lockup latches of the launching tree, the nearest one, which keeps its
  place and its clock pin. The passages are the same twelve as in release
  1.2, so no latch is added or removed.
- Within a tree, the chain visits the leaves in a path from the entry to the
  next latch or to the chain's scan_out gate. It starts from the nearest
  leaves and reverses stretches while the cost falls. A step into a leaf
  whose clock arrives later than the margin allows costs 15 um plus 2 um a
  picosecond, about the detour that one buffer is worth.
- Within a leaf, the flops go in nearest order from the entry, and the one
  closest to the next leaf goes last.
- A flop whose output feeds only another flop's D (a synchronizer or a delay
  line) keeps that flop right behind it, as in the release.

Edit and repair
~~~~~~~~~~~~~~~

Every SI, lockup latch D and scan_out gate input leaves its net. A buffer
goes when every load of its output is such an input or another buffer that
goes, so a string of hold buffers goes whole. Buffers fed from a scan_in
port stay, since they hold the port's step, and the chain's first flop
takes the end of that string. The new chains are then connected from the
edit list. A scan input whose net does not change keeps its wires and stays
out of the repair. This holds the divider's output, the source of cfg_clk,
which ends chain 7 and feeds scan_out_gate_7 beside it as in release 1.2.

Design-rule repair (slew and capacitance, 20% margin) and then hold repair
with the release's 8 ps margin run on the changed nets alone, first in
functional mode and then in shift with scan_en free. Functional endpoints
are not repaired: the load on each launching flop's output changes, and
sign-off times every endpoint. New cells take the prefix eco2_, since the
repair may reuse the name of a removed buffer, and the flow's list of hold
buffers names them. The router follows the changed nets incrementally, and
the fill, final database, GDS and views are made as for ECO 1.

The steps into and out of the twelve latches, from the scan_in ports and
to the scan_out gates (56 in all) are not in the measurement. They are
left to the repair and to sign-off.

Prediction
~~~~~~~~~~

The prediction rests on the measurement and on the order script's figures
alone. A first development build of the ECO ran before this section was
written; its figures are not used here, and the run record compares the
signed-off figures with this table.

The order gives 991 steps between two leaves of one tree, against 8,167
in release 1.2, and 44.6 mm of flop-to-flop wire (Manhattan) against 53.8
mm. With the median offset, 136 of those steps fall below the 8 ps margin;
with the tenth percentile, 801. Release 1.2 holds 4,002 buffers on the
2,544 steps between leaves that its extraction puts below 8 ps, 1.57 a
step, since its repair worked on placement estimates. That gives 214 to
1,260 buffers. The upper end is over the limit of 974, and over the area
goal, so the limit is at risk if most of the tenth-percentile cases come
true.

The measurement counts every cell on a step, 4,043 on steps within one
tree. The hold report gives each hold buffer the class of its endpoint of
least slack, and puts 3,895 in the class of scan steps within one clock
tree. The limit of 974 is the report's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 2, predicted
   * - Scan steps within one clock tree, hold buffers
     - 3,895 (300.6 um2)
     - 214 to 1,260 (limit 974)
   * - Scan steps between trees, hold buffers
     - 40
     - up to 40, the same twelve latches
   * - Other classes, hold buffers
     - 2,658
     - unchanged
   * - Hold buffers, share of cell area
     - 3.87%
     - 1.75% to 2.4%
   * - Removed start cells
     - none
     - about 3,900 buffers that served only scan steps, 308 um2 at most
   * - Cell area, um2
     - 13,413
     - 13,121 to 13,205 (goal 13,188)
   * - Power at the workload, mW
     - 82.15
     - lower, by the switching of the removed buffers (goal 82.15)
   * - Chain lengths, flops
     - 1,073 to 1,213
     - 1,083 to 1,085
   * - Shift cycles a pattern
     - 1,213
     - 1,085
   * - Lockup latches
     - 12
     - 12

The hold report holds the ECO 2 database to at most 974 buffers in the class
of scan steps within one clock tree, a quarter of release 1.2's.

Measured in release run psrx_release_ec15f1e: 255 hold buffers on scan
steps within one clock tree (19.3 um2), near the low end of the range, since
the repair found 213 endpoints under its margin in functional mode and 3
more in shift. The order's median offset had put 136 steps there. All hold
buffers are 2,979, 1.86% of cell area; cell area is 13,133 um2 against the
goal of 13,188; power is 82.07 mW, 0.08 mW under release 1.2, because the
removed buffers sat on scan branches whose flops change seldom in the
workload. The chains are 1,083 to 1,085 flops long, and all twelve latches
serve the twelve passages. The worst hold in sign-off is +2.6 ps at FF, on
a new step between two leaves. The run record gives the comparison in full.

1 GHz speed grade
-----------------

The 1 GHz grade is a second part for modems that need the decode time at a
shorter latency: release 1.3's function (release 1.1's RTL with ECO 1's
patch) laid out afresh at core_clk 1.000 ns and cfg_clk 2.000 ns, in release
1.3's outline, pins and pin order, so that it drops into the 900 MHz part's
place on the die. fe_clk, fab_clk and scan_clk do not change. Release 1.3
stays as it is. The grade's locked limits are signoff/psrx_1g.limits.toml;
its configuration is signoff/psrx_1g.toml and its build folder
build/psrx_1g.

Measurement
~~~~~~~~~~~

Release 1.3's final database was timed at SS in both modes with the grade's
constraints and the released constraints left as they are (make
psrx_1g_measure: scripts/setup_paths.tcl on the extracted database,
scripts/setup_classes.py for the classes). Each failing endpoint takes the
class of its worst path, by the first rule it meets: crossings (launch and
capture clocks differ), ports, the extrinsic crossbar (a path from or to an
extrinsic memory), other SRAM pins, the SISO recursion (both ends inside
one SISO unit), IDFT, equalizer and dematcher (by the endpoint's unit), and
the rest. The excerpt is in runs/psrx_1g_measure.rst.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack, ps
     - TNS, ps
     - Worst path
   * - IDFT
     - 64
     - -45.4
     - -1,646
     - butterfly control to y, 31 cells
   * - Equalizer
     - 34
     - -44.3
     - -630
     - power_5 to shift_6, 36 cells
   * - SISO recursion
     - 13
     - -32.9
     - -307
     - alpha_select to the LLR unit's quarter_best, 18 cells
   * - Dematcher
     - 9
     - -47.6
     - -180
     - input walker last_e to staged_seek, 20 cells
   * - Crossings
     - 1
     - -38.6
     - -39
     - soft-bit input FIFO word to the HARQ unit's length check, under
       the 840 ps bound (-28.6 ps under the 850 ps first proposed)
   * - Others
     - 5
     - -21.2
     - -58
     - channel estimator, two SISO inputs
   * - Ports, extrinsic crossbar, SRAM pins
     - 0
     - 
     - 0
     - 

The rows sum to 126 paths over 125 failing endpoints, worst -47.6 ps, TNS
-2.86 ns: the HARQ unit's length check fails from fab_clk (crossings) and
from core_clk (-3.5 ps, others), and the script keeps the worst path of
each clock group, so it is counted in both classes. 582 endpoints are below
+50 ps. Shift is not touched: its worst setup slack is +1,520 ps. The
SRAM paths, the extrinsic crossbar included, keep positive slack at 1.000
ns; they are the ones that an implementation cannot shorten, so they are
watched at every stage.

Closure plan
~~~~~~~~~~~~

The failing paths are register-to-register logic of the core clock, none
longer than 36 cells and none through a macro, so the plan closes them in
the implementation first.

- Synthesis at 1.000 ns. The grade is synthesized from ECO 1's patched copy
  against its own constraints, so that the mapper sizes and restructures
  the IDFT, equalizer, dematcher and SISO cones for the shorter period.
  The first synthesis gives 11,112 um2 of cells (ECO 1's patched copy at
  1.111 ns: 10,960 um2 in release 1.1's netlist plus ECO 1's cones).
- SLVT within the cap: the repairs may take SLVT cells; release 1.3 uses
  6.4% of the 25% allowed.
- Sizing and buffering: the flow's repairs after placement, after the trees
  (setup margin 10 ps), on the global routes and on the extracted routed
  database, as for the 900 MHz part.
- Placement: the same timing-driven placement at the same density; the
  grade is judged at placement first. Placed timing at SS, ideal clocks,
  scan flops, clock gates, 5% derates and uncertainty in, must be within
  about 5% of the period (-50 ps) before the backend runs.
- Useful skew: only within the 80 ps skew target, and only if a class is
  left after the repairs; it is not planned.
- RTL: only where a report shows that no implementation closes a path; a
  change goes as a patch onto the patched copy and must pass the locked
  bench at 1.000 ns and the equivalence checks. None is planned.
- The crossing path is a FIFO word under the new 840 ps bound, which the
  placer and the repair see in the grade's constraints.

Constraints
~~~~~~~~~~~

Both parts' functional constraints are written by scripts/part_sdc.py from
one template, constraints/psrx_func.sdc.in, and the table of what differs,
constraints/parts.toml; make sdc_parts_check, in CI, fails where a committed
file is not what the two give. The shift constraints are one file for both.
The grade differs in:

- core_clk 1,000 ps, 30 ps setup uncertainty; cfg_clk and cfg_clk_out
  divided by two, 2,000 ps, 60 ps (3%) setup uncertainty.
- The bounds on the FIFO pointers and words between core_clk and fe_clk or
  fab_clk: 840 ps. With the launch skew between a pointer's bits on
  core_clk and the skew between the first stages that capture them each
  counted at the skew target of 80 ps, the bits of one Gray step arrive
  within 1,000 ps, one core_clk period (the 850 ps first proposed here left
  them 10 ps over when both skews are counted at the target); the 900 MHz part's
  1,000 ps would have let them spread over 1,080 ps, more than a period.
- Kept, with their reasons derived again for 1.000 ns: the bound of 1,000
  ps from fe_clk to cfg_clk (the dropped-RE Gray count; cfg_clk's period is
  2,000 ps, so bits spread by at most 1,080 ps still land within one
  capture period); the bound of 1,000 ps on the reset inputs (they may
  change at any time outside the block and are taken in by each domain's
  two-stage synchronizer, so the bound caps only the wire to the first
  stage; no scan flop has an asynchronous reset); the port budgets (fe_re
  3.3 ns, fabric 0.845 ns, AXI4-Lite 1.11 ns, which now leaves 0.83 ns of the 2.000 ns cfg_clk
  period inside the block after 60 ps of uncertainty; scan ports 100 ps).

Floorplan
~~~~~~~~~

- Outline: release 1.3's die, 293.166 x 234.360 um, around the frozen core
  of the settings (288.846 x 230.040 um); macros at the same slots, placed
  by the same rules, and moved onto the M4 tracks by the same clock tree
  stage.
- Pins: every one of the 618 signal pins is placed fixed where release
  1.3's final DEF has it, found by name (flow/psrx_1g_pins.txt, written by
  scripts/pin_places.py and checked against that DEF by make
  psrx_1g_pins_check). The scan stitch and the clock tree stage move no
  port of such a part.
- Utilization: the outline is fixed, not the 56%. The grade's first
  synthesis fills 56.24% of the core after the scan swap (12,376 um2 of
  scan netlist and 260 um2 of taps with 24,736 um2 of macros in 66,446
  um2); the floorplan check holds the grade to that figure
  (flow/psrx_1g_settings.tcl). The placeable area after the macros and
  their halos is 36,864 um2, of which the scan netlist and taps take
  34.3%.
- Scan: the chains are stitched by location after the first placement, as
  before, and once the trees are built a stage of the flow orders them by
  clock tree and clock leaf with ECO 2's order (make target
  build/psrx_1g/7_scan_order.odb): flops and scan steps of the tree
  database at FF on placement estimates, chains cut west to east within 2
  flops of each other, each between its fixed scan_in and scan_out pins, a
  lockup latch only at a passage from one tree to another (a latch of that
  tree that the stitch left, else a new one at the segment's last flop),
  then design-rule and hold repair on the changed nets. Unlike ECO 2, only
  a synchronizer's first stage (a flop whose D comes from a port or from
  another clock tree, 46 of them) keeps its second stage right behind it,
  so that a first stage feeds nothing but its second stage; a delay line's
  flops go with their own leaves (see State of the grade).
- Routing and hold: the grade's hold margins come from the loss measured
  between the repair's view and sign-off. Release 1.3's repair on
  placement estimates aimed at 8 ps and ended at +2.6 ps at FF, a loss of
  5.4 ps; the routed database's repair on extracted wires (8 ps in release
  1.1) ended at +5.3 ps in sign-off, a loss of 2.7 ps.

Prediction
~~~~~~~~~~

A first development build of the grade to placement ran before this
section was written, and its placed timing was seen (-24 ps at SS, ideal
clocks); the figures below rest on the measurement, the first synthesis and
release 1.3's figures, and the run record compares the signed-off figures
with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 900 MHz
     - 1 GHz grade, predicted
   * - Setup at SS, func
     - +69.4 ps at 1.111 ns
     - 0 to +40 ps at 1.000 ns: the flow gained about 65 ps from placed to
       signed-off timing in release 1.1
   * - SLVT share
     - 6.41%
     - 7% to 12%
   * - Utilization at the floorplan
     - 56.0% (release 1.1's netlist)
     - 56.24% (measured)
   * - Cell area
     - 13,133 um2
     - 13,300 to 13,800 um2: release 1.1 grew 21.5% from synthesis to
       sign-off, less the scan-step hold buffers that the leaf order saves
   * - Hold buffers
     - 2,979, 1.86%
     - 2,700 to 3,500, under 2.5%; on scan steps within one tree at most 255
   * - Power at the workload, TT
     - 82.07 mW
     - 88 to 92 mW: the switching power grows with the clock, leakage does
       not
   * - Static IR drop
     - 2.28% / 2.38%
     - 2.5% to 2.7% with the macro powers scaled to 1 GHz
   * - Decode at the slowest HARQ memory
     - 89,540 cycles
     - 89,400 to 89,700 grade cycles: the decode is counted in core cycles
       and the memory's 9,600 cycles do not change; at the 900 MHz part's
       10.67 us the probe reads 89,482 (make psrx_1g_harq_probe)

State of the grade
~~~~~~~~~~~~~~~~~~

Four development builds were run against the limit of 255 hold buffers on
scan steps within one clock tree; the figures below are the fourth's, of
commit 8a4dcc2 (make psrx_1g, then make psrx_1g_checks). The release run
of commit 74e75c3 (runs/psrx_release_74e75c3.rst) adds two fixes found in
a development sign-off of that build: a lockup latch moved onto another
leaf now stands at its launching flop, and the hand-off's constraints are
exported on the grade's own database. It ends at 150 buffers on those
steps.

- Repair of shift hold after the order at 8 ps on placement estimates: 430
  buffers on those steps. The same at 0 ps: 441, and the buffered steps
  ended at +11 to +43 ps at FF (median +23 ps), so the estimates read their
  misses too large.
- Repair of the scan inputs' hold on extracted wires only
  (shift_hold_on_estimates 0 in the grade's settings): 310. The steps of
  that build were timed on the routed database before its repair, at FF
  on extracted wires: every step below the repair's 8 ps passed from one
  leaf to another (290 of 927 such steps; the least step within one leaf
  kept +9.7 ps). 261 of the 927 were steps inside a kept group, a flop
  followed by the flop that its output alone feeds, on another leaf, and
  123 of them were below 8 ps. 243 of the 261 were not synchronizers but
  delay lines and other flops that feed only the next one's D (the IDFT
  butterfly's slots, the decoder's control, the channel estimator's
  window), and 122 of the 123 below 8 ps were among them. The order's predicted slack of a
  step, from the leaves' arrivals on placement estimates, told nothing of
  its routed slack: the steps predicted below 0 ps, between 0 and 8 ps,
  between 8 and 15 ps and above 15 ps ended with medians of +9.0, +9.2,
  +9.6 and +11.0 ps.
- The fourth build keeps only a synchronizer's first stage followed by its
  second (flow/psrx_1g_settings.tcl, scan_follow_first_stages): 508 steps
  pass from one leaf to another, and the scan steps within one tree hold
  148 hold buffers, within the limit. All hold buffers: 2,786, 229.6 um2,
  1.70% of cell area. Worst hold in the hold report at FF: +6.5 ps on
  those steps, +2.2 ps at the ports in shift.
- The project's other checks on that database pass: the clock report
  (core_clk skew 42.3 ps, insertion 281.8 ps at SS), the SLVT share
  (8.30%), the reset simulation on RTL and netlist, the scan description
  and the scan shift through every chain. Setup in the flow's final report:
  +42.4 ps in func at SS on extracted wires.
- The HARQ probe on a development build of commit a5f0565: 88,084 decode
  cycles with the memory at 9.6 us and 89,482 at the 900 MHz part's 10.67
  us (+1,398), both within 100,000 and the grade's goal of 95,000.

Setup of the project's script against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.4's final database (DEF fc697d06...), scripts/setup_paths.tcl
read a worst setup slack of +24.4 ps in func at SS, where sign-off reads
+33.2 ps. We timed the two worst endpoints of both, each with the same
start, in the script's session and in OpenROAD's timer with the script's
settings, on the flow's parasitics (9_final.spef, written by the router's
extractor) and on sign-off's (parasitics/SS.spef of its run on the same
DEF).

.. list-table:: Setup slack at SS in func, ps
   :header-rows: 1

   * - Timer
     - Parasitics
     - Worst
     - butterfly y[13]
     - butterfly y[18]
   * - Router (the script)
     - Flow's
     - +24.4
     - +24.4
     - +26.1
   * - OpenROAD, the script's settings
     - Flow's
     - +25.1
     - +25.1
     - +26.3
   * - Router (the script)
     - Sign-off's
     - +32.8
     - +33.4
     - +32.9
   * - OpenROAD, the script's settings
     - Sign-off's
     - +33.2
     - +34.1
     - +33.2
   * - Sign-off
     - Sign-off's
     - +33.2
     - +34.1
     - +33.2

The parasitics make 8 ps of the gap, and the timer the remaining 0.4 ps.
The other suspects were ruled out on the path from
u_idft.u_engine.u_butterfly.control[23] to y[13]:

- CRPR is counted in both. The script credits 31.5 ps on the flow's
  parasitics and 31.8 ps on sign-off's, and sign-off 33.0 ps. The difference
  follows the clock wires' parasitics and the timer.
- Derates, constraints and corner are the same. Both read
  constraints/psrx_1g_func.sdc with its 5% derates at SS. The script set
  the same two global derates again after the constraints, and those lines
  are now gone.
- The libraries are the same files, except that sign-off's copy of the
  sequential libraries drops the conditions on the clock gate's arcs. No
  path in the table passes a clock gate.
- The path is the same, cell by cell. Only its delays and its edges differ.

The flow's SPEF holds 107.1 pF of net capacitance, 8% more than
sign-off's 99.2 pF, and 13% more per net at the median.
The database already carries the kit's via resistances. The router's
extractor gave 104.4 to 107.1 pF with the options that we tried (coupling
reach, context depth, coupling threshold) and with its older extraction
versions, so the flow's file cannot be brought to sign-off's.

Fix
^^^

The script now times a routed database on sign-off's parasitics when it is
given that file (SPEF=OUT/parasitics/SS.spef), and reads them before and
after the constraints, as sign-off does. Its report header names the
extraction that it timed, and a SPEF that is not sign-off's is marked as
the flow's. It stops without a report on a missing SPEF, on a file without
a SPEF header, on a SPEF of another layout (drivers left partly without
parasitics) and on a sign-off run whose report does not list this
database's DEF with its present SHA-256. We saw each of the four stop it
once.

On sign-off's parasitics the script reads +32.8 ps. Over the 213 endpoints
below +100 ps that both list, it reads 0.4 ps under sign-off at the median,
12.8 ps under at worst and never more than 0.1 ps over. On the flow's file
the same endpoints read 8.8 ps under at the median (22.8 under to 8.0
over). The worst outliers are the IDFT engine's step registers behind an
inverter with a 106 ps edge. There the router's timer gives the next
OA331x1 75.0 ps, where OpenROAD's gives 63.4 ps on the same parasitics.

Open items:

- make psrx_1g_paths now times the grade on the parasitics of its sign-off
  run (build/signoff_full_1g, which make signoff writes just before). make
  psrx_1g_measure still hands the script the flow's 9_final.spef of
  release 1.3, so its figures stay about 8 ps under sign-off's. The
  parasitics do not depend on the constraints, so a sign-off run of
  release 1.3 would serve the measurement too.
- In shift the worst setup path is the output to cfg_clk_out, at
  +1,515 ps in the script on sign-off's parasitics and +1,556 ps in
  sign-off. We have not traced that difference.
- The script's figures stay a measurement. About 0.4 ps of timer difference
  remains, and up to 13 ps on paths with slow edges, so the grade is still
  judged by sign-off.

Spare cells and metal-only ECO
------------------------------

Release 1.4 has no spare cells, so a change after its masks are made would
cost every mask. We give the grade spares in its base layers first (ECO 3,
release 1.5, build/psrx_1g_spares) and then prove them with one real change
made in metal alone (ECO 4, release 1.6, build/psrx_1g_metal): the
configuration port answers SLVERR to an address that no register holds.
Both keep the grade's constraints, clocks, modes, port names and locked
limits. The 900 MHz part and releases 1.1 to 1.4 stay as they are.

Cluster
~~~~~~~

A cluster holds what a small fix is made of: a mux or a compare, a few
gates of glue, a delay for hold and one register.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Inputs held by
   * - TIELOx1, TIEHIx1
     - 1 each
     - 0.087
     - (the cluster's ties)
   * - INVx1
     - 1
     - 0.044
     - tie-low
   * - NAND2x1
     - 1
     - 0.087
     - tie-high
   * - NOR2x1
     - 1
     - 0.087
     - tie-low
   * - AOI22x1
     - 1
     - 0.146
     - tie-high
   * - OAI22x1
     - 1
     - 0.146
     - tie-low
   * - XOR2x2 (even clusters) or XNOR2x2 (odd)
     - 1
     - 0.160
     - tie-low
   * - BUFx2 (a hold delay as well)
     - 1
     - 0.073
     - tie-low
   * - SDFHx1, the design's scan flop
     - 1
     - 0.365
     - tie-low (CLK, D, SE, SI)

- The gates are in the regular threshold voltage. The flop is the design's
  own SDFHx1 in the low threshold voltage, since the flow reads only that
  sequential library. No cell is SLVT.
- We use the x1 sizes, not the xp sizes that the architecture's estimate of
  0.99 um2 assumed: the flow bars every xp size from synthesis and repair
  because they crowd the pins, and a spare must be as easy to reach as any
  cell that a repair places. A cluster is 1.196 um2.
- Outputs stay open. The spares are dont_touch, so no repair uses or
  removes them except by a written ECO. A spare flop is on no clock net
  and no chain.

Count and place
~~~~~~~~~~~~~~~

The architecture asks for about 1% of the standard-cell area on a grid
over the 36,864 um2 of placeable area: 130 clusters of its 0.99 um2. 130
clusters on that area give a pitch of sqrt(36,864 / 130) = 16.8 um, so we
take 17 um, and keep the count that the grid gives with our larger
clusters rather than thin it to the area.

- The core is cut into 17 um tiles. A tile that is at least half placeable
  (outside the macros and a 3 um keep-out around them, the pin-side halo)
  gets one cluster at the centre of its placeable part. Tiles at the
  channels' edges count whole, so the grid gives 146 clusters where the
  area alone gives 128.
- A denser group of nine clusters stands on a 10 um grid around the flops
  of the configuration port's slave, by the south edge. With the grid's,
  18 clusters are within 30 um of those flops.
- Each cell takes the free site span nearest its cluster's point, with the
  fillers taken out first. No start cell moves, and the stage stops if one
  does. The widest cluster spreads 6.2 um between two cell centres.
- 155 clusters, 1,550 cells, 185.3 um2: 1.40% of release 1.4's cell area
  of 13,213 um2 (run psrx_release_74e75c3), against the architecture's 1%.
- The fillers are placed again around the spares, as in the grade's own
  fill stage, so that every row is filled.

.. list-table:: Clusters by the unit of the named flop nearest each cluster's flop
   :header-rows: 1

   * - Unit
     - Clusters
   * - u_turbo_decoder
     - 54
   * - u_frontend
     - 35
   * - u_backend
     - 26
   * - u_idft
     - 14
   * - u_config
     - 13
   * - u_softbit_in
     - 5
   * - u_softbit_out
     - 3
   * - u_clock_reset, u_fe_port
     - 2 each
   * - u_decoded_out
     - 1

Port buffers
~~~~~~~~~~~~

The constant outputs (cfg_axi_bresp[1:0], cfg_axi_rresp[1:0]) already have
a BUFx2 each in release 1.4, placed by synthesis, but the four share one
tie-low. ECO 3 gives the buffers of bresp[1], rresp[0] and rresp[1] a
tie-low of their own beside them, and bresp[0]'s keeps the start's. Every
output port then has a buffer, and ECO 4 reconnects only the inputs of the
bresp[1] and rresp[1] buffers, leaving their ties placed and unconnected
without touching the other two outputs.

Spare list
~~~~~~~~~~

ECO 3 writes one list of its spare instances with each one's type, place,
cluster and nearest unit (views/psrx_1g_spares/spares.tsv, also in the
hand-off). Every project script that counts cells by class excludes
exactly the listed cells and fails on a listed spare on a chain or a clock
net, or on an SDFH flop that is not listed and is off the chains:

- the hold report (spare buffers are no hold buffers);
- the clock report (spare flops are no sinks);
- the SLVT share;
- the scan description and the scan shift simulation;
- the floorplan check (chain cover, scan enable, utilization).

ECO 4 writes its own list, without the spares that it uses.

Decode and mapping
~~~~~~~~~~~~~~~~~~

A word address is mapped when address[11:7] is 0 and either address[5] is
0 or address[4:2] is 0. The slave holds the write address in registers
from its handshake to the end of the response, and their QN outputs carry
the inverted bits. On the read side the address comes from the port, and
the design already has the OR of araddr[11:7] and the OR of araddr[4:2]
in its read decode, as well as the read handshake (arvalid and arready)
and its inverse. The ECO's script finds each of these nets by its logic
function, not by its name, and stops if one is missing or of the other
polarity.

.. list-table:: ECO 4's gates (w = write_address, r = araddr, n = inverted)
   :header-rows: 1

   * - Gate
     - Cell
     - Function
   * - w_hi_a, w_hi_b
     - NAND2
     - w[7] or w[8]; w[9] or w[10]
   * - w_hi_c
     - NOR2
     - none of w[10:7]
   * - w_hi
     - NAND2
     - any of w[11:7]
   * - w_lo_a, w_lo_b
     - NAND2, INV
     - neither w[2] nor w[3]
   * - w_lo
     - AOI22
     - w[5] and any of w[4:2]
   * - w_ok
     - NOR2
     - write address mapped
   * - bresp1
     - NOR2
     - bvalid and not mapped, into the bresp[1] buffer
   * - r_ok
     - AOI22
     - read address mapped
   * - r_next
     - AOI22
     - taken ? not mapped : held value
   * - r_clear, r_d
     - NAND2, INV
     - 0 in the cfg reset, into the flop's D
   * - flop
     - SDFH
     - the held read answer
   * - rresp1
     - NOR2
     - rvalid and the held value, into the rresp[1] buffer

- 14 gates and the flop: five NAND2, four NOR2, two INV and three AOI22,
  taken from the five clusters nearest the slave's flops.
- The flop's clock joins the cfg_clk leaf net of the read-data flops. Its
  scan input and enable join that leaf's chain right after the read-data
  flop nearest to it, never after a synchronizer's first stage, so that
  chain grows by one flop.
- The nets that the change needs are the slave's write-address and
  handshake registers' QN, the cfg reset register's QN, the read address
  from its input buffers, and the read decode and handshake terms. Each
  is found by its function and polarity, and the mapping stops on any
  that is missing, so a netlist that synthesis built otherwise is caught
  before any edit; a selftest shows it stopping on a bvalid of the other
  polarity and on a list without a NAND2.
- The new read path starts at the read address's input buffers, which
  take the port's 0 ns of minimum input delay against a cfg_clk leaf of
  about 285 ps of insertion. The cluster's buffer is kept for the flop's
  D as a hold delay, if sign-off finds that path short at FF.
- The new scan step is from a read-data flop to the spare flop, and on
  to that flop's old successor, all on one cfg_clk leaf, so the chain
  gains no step between two leaves. One more SDFH inverts the rest of
  the chain; the scan description and the shift simulation follow it.

Masks
~~~~~

ECO 4 connects spares and routes wires, so it may change the routing
layers M2 to M5 and the vias V1 to V4, and M1 only if a V1 via's landing
does not fall on a cell's pin shape; the comparison of the two GDS
(make psrx_1g_metal_change) shows which masks changed. M6
to M9 and the vias above M5 are held by the sign-off's frozen layers, and
the base layers (every cell in its place, fill included) by its frozen
base_layers. The flow has no metal fill.

- New nets and nets that lose a pin (the used clusters' tie nets, the
  chain step that the flop splits) are routed again whole.
- A net that only gains a pin keeps its wire, the clock leaf and the scan
  enable among them, and gets a branch to the new pin. In the scratch
  session the branch runs from the new pin to a stretch of the net's own
  wire, cut out as a pin; once spliced, the branch lands on the unbroken
  wire.
- The changed nets are routed on M2 to M5 in a scratch session from the
  DEF in which every other net is held as special wiring, and their wires
  are spliced into the patched DEF, since the plain incremental router
  also moves neighbours and the clock trunks (which run on M4 to M7).
- The router's own check over the changed area must find no fault that
  release 1.5 lacks there. A branch whose route keeps a fault gives up its
  stretch for the next round, three rounds at most.
- The kit has no antenna rules, so long new wires are not checked for
  antenna effects.

Prediction
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 3
     - ECO 4
   * - Spare area
     - 0
     - 185.3 um2, 1.40% of cell area
     - 1.7 um2 fewer (14 gates, the flop and two ties)
   * - Utilization of the core, final database
     - about 57.5%
     - +0.28 points (185 / 66,446), about 57.8%
     - unchanged
   * - Setup at SS, func
     - +33.2 ps
     - within 2 ps
     - within 5 ps; the new port paths keep over 500 ps of their 0.83 ns
   * - Hold at FF
     - +5.9 ps
     - within 1 ps
     - the new read path above +5 ps
   * - Nets routed again
     - 
     - 314 changed nets, and the neighbours that the router moves
     - about 45, all on M2 to M5, 19 of them as branches

Release 1.4's column is from run psrx_release_74e75c3. The 56.23% of the
floorplan figure is the scan netlist's at the floorplan, which neither ECO
changes.

State of the ECOs
~~~~~~~~~~~~~~~~~

Both are signed off: ECO 3 as release 1.5 in run psrx_release_a0dde93 and
ECO 4 as release 1.6 in run psrx_release_15596e3, each from a fresh clone
with the release bars. Each run record sets the predictions above against
the run. The predictions held, but for two details: ECO 4 needed no hold
delay on the new read path (+36.3 ps at FF), and its new wires moved the
flow's extraction of 391 nets that it did not route, so that cfg_clk
arrives 3.9 ps later in the project's clock report while sign-off's
setup and hold stay release 1.5's.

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
   * - Decode within 100,000 core cycles, at the slowest HARQ memory that
       the interface allows
     - Sign-off goal on bench_decode_cycles, from the bench run workload
   * - 56% utilization at the floorplan, 1.25:1 outline, pin sides, macro
       orientation, chains, layers
     - Project floorplan check in CI
   * - Size: about 50,000 placed instances was the estimate; W at 12, its
       smallest value, gives 85,285 placed standard cells
     - Sign-off size figures (synthesized and placed cells), and the unit
       counts under Size
