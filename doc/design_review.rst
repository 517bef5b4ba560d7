Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below gives the failing case that was
shown, its severity, the fix that the plan and the specification now carry,
and the bench run, check or record that covers it. The second table holds
the cases of a later review of the same plan. Where a covering test is not
passing yet, the row says so and the test stays listed as open in
tb/pending.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A core reset alone while the soft-bit output FIFO holds words moves
       the core pointer from Gray 00101 to 00000 in one edge, and the fabric
       side then reads 30 stale words. A short core reset lets the core read
       stale ingress entries before the front-end side knows of it.
     - Every asynchronous FIFO resets by request and acknowledge. A side
       that enters reset closes its port and freezes its pointer, both
       pointers clear only when each side has seen the other in reset, and
       the ports reopen after both are released.
     - Bench run resets, with each reset of the minimum length; the FIFO
       unit bench; the crossings check on the netlist.
   * - DR-02
     - high
     - A cfg_clk divider without reset stays unknown in a four-state
       simulation, so every AXI4-Lite output is unknown. Reset by cfg_rst_n
       it stops its own clock, and released in the wrong order the slave
       starts unknown.
     - The divider is reset by the core reset sequencer, cfg_clk_out stops
       during a core reset, and the cfg domain is held in reset while either
       reset is asserted and for 8 cfg_clk cycles after the clock restarts.
     - Four-state reset simulation; bench runs reset_order (both release
       orders) and resets (core reset in mid-transaction).
   * - DR-03
     - high
     - Utilization read as cells over the area left by the macros gives a
       core of about 216 x 173 um for 7,000 um2 of cells, a placeable
       density of 71 to 84% after halos, and under 8 um of height beside the
       166.6 um tall macros.
     - Utilization counts cells, taps and macros over the core, as the
       floorplan tool and the sign-off command count it. The core is near
       268 x 215 um, macros sit on edges and back to back, and the floorplan
       check also reports the density left after macros and halos.
     - Floorplan check in CI on every placed run.
   * - DR-04
     - medium
     - An outline sized on the netlist before scan insertion reads above 56%
       after 12,500 flops are swapped to scan flops (about 911 um2 more).
     - The outline is sized on the synthesized area plus 0.0729 um2 a flop,
       and the floorplan check reads the same figure.
     - Floorplan check in CI.
   * - DR-05
     - medium
     - In shift, scan_clk reaches every register through four trees. A
       300 ps core tree against a 120 ps front-end tree gives about 180 ps
       of scan_clk skew and shift hold misses between trees.
     - The functional trees are balanced to one insertion target, so that
       scan_clk meets the skew and insertion targets across all registers.
       Chains that change tree get hold buffers or a lockup latch.
     - Clock report in shift; scan shift simulation on the routed netlist;
       shift hold in sign-off. Open until the clock trees are built.
   * - DR-06
     - medium
     - At the last data symbol the HARQ memory can return the first
       transmission's code block 1 within tens of cycles, into an IDFT
       memory that still holds symbol 12. Staging also adds onto old
       estimates and samples.
     - Staging is handed over only after the last symbol has been read out
       of the IDFT memories, and cleared before the soft-bit input opens.
       After each copy a pass of its own clears staging (256 cycles),
       since a row cannot be cleared as the copy reads it (RC-02).
     - Bench run back_to_back (HARQ memory answering at once); back-end unit
       bench.
   * - DR-07
     - medium
     - Staging cannot be spread evenly over three macros of different
       widths, a 50 PRB code block gets 14,400 values on a retransmission,
       and the in-place IDFT on a single-port memory makes the last symbol's
       step about 3,700 cycles.
     - The A image is in the CE memory and the B image in the IDFT
       memories. The budget is restated at about 84,000 cycles, with the
       HARQ return latency that it allows. The images were later split over
       all three macros by row bit 5 (see below).
     - Bench run workload, FIGURE decode_cycles.
   * - DR-08
     - medium
     - A blind retransmission with a late HARQ memory: the last 1,000
       values of the first transmission's code block 0 arrive after code
       block 0 has started, when A and B are read every cycle.
     - Code block 0 starts only after the last symbol's values and the last
       value of the first transmission's code block 0 packet. The
       specification gives this deadline.
     - Bench run two_cb (packet (0, 0) after the last data symbol).
   * - DR-09
     - medium
     - On the front-end port, which has no ready, an RE with the subframe
       strobe in the first cycle after reset release is dropped while the
       ingress is still in reset, and the subframe is lost without notice.
     - The specification gives each port's closing and opening latency. REs
       before the first subframe strobe after release are dropped and
       counted, and handshakes close before the logic behind them enters
       reset.
     - Bench run resets (first-cycle subframe strobe, DROP_COUNT).
   * - DR-10
     - medium
     - A transport block with one code block has no CRC24B, so checking one
       fails every such block.
     - CRC24B only with several code blocks; CRC24A over the transport block
       always.
     - Bench run resets (qpsk_single case).
   * - DR-11
     - not taken
     - The window length W is chosen to approach an instance count, which
       was read as adding logic to reach a size.
     - No change. W is planned at 16 and accepted from 12 to 24 once trial
       synthesis gives the area, and every W in that range is a complete
       decoder, so the choice is sizing, not padding.
     - Trial synthesis and placement record in runs/.

Changes since review
--------------------

The staging layout changed after both reviews. With the A image in the CE
memory alone, the first transmission's values, which fall mostly on A, went
through one macro at one read-modify-write every two cycles, and a worst-case
code block took about 24,600 cycles to scatter, leaving under 1,000 of the
9,600 cycles that the interface gives the HARQ memory. Both images are now
split over the three staging macros by row bit 5, with one scatter engine
each, and the back end's unit bench scatters a worst-case code block in about
15,000 cycles. At the top level the one-beat soft-bit input port sets the
pace instead (about 20,000 cycles for the two packets of a code block), which
the plan's throughput section derives.

Two changes came from the first routed databases:

- The cfg_clk divider flop has a scan multiplexer of its own, so that it is
  clocked beside the core_clk port in functional mode and at the other
  registers' mean in shift (DR-05). The clock report covers it in both modes.
- Each scan_out is the chain's last flop gated with scan_mode, so that it is
  0 in functional operation as the interface note says. The gate is added by
  the scan stitch, not the RTL, and the gate-level bench runs cover it.

These three changes were taken up in a later review, whose cases are in the
third table.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-12
     - high
     - 16QAM on 50 PRBs with 8,760 bits gives two code blocks of K = 4,416.
       Code block 0 decodes in about 18,600 cycles, while code block 1
       needs about 21,600 cycles of scatter plus the HARQ latency. A copy of
       staging at the end of code block 0 would decode code block 1 without
       its last values.
     - The staging copy starts only when the current code block has ended
       and the last value of the next code block's last packet is in
       staging. The soft-bit input stalls until the copy ends.
     - Bench run two_cb with a slow HARQ memory; back-end unit bench.
   * - DR-13
     - high
     - A three-block subframe directly followed by a retransmission: the
       new subframe's code block 0 values would be scattered into A and B
       while code block 2 of the previous one still decodes from them.
     - A and B have one owner at a time. Code block 0 values of a new
       subframe, from the demapper or the soft-bit input, wait until the
       previous transport block's last code block has been decoded and A
       and B have been cleared.
     - Bench run back_to_back.
   * - DR-14
     - high
     - The core reset stops cfg_clk, so a cfg domain with synchronous
       resets is never reset by it, and a frozen awready with awvalid high
       completes a handshake at the first edge after restart while the
       slave clears. The write is lost and the master hangs.
     - On a core reset the sequencer closes the AXI4-Lite port, answers the
       accesses already taken, resets the cfg domain while cfg_clk still
       runs, and only then stops the divider. After restart the cfg domain
       stays in reset for 8 cfg_clk cycles.
     - Bench runs resets and reset_order (an access in flight at the core
       reset, cfg_clk_out running until the cfg domain reset); four-state
       reset simulation.
   * - DR-15
     - high
     - A fabric reset alone loses the tlast beat of code block 0 in the
       soft-bit input FIFO, and decoding then waits for ever. A core reset
       alone while fab_so offers a beat would withdraw tvalid and leave the
       packet without tlast.
     - A reset of either side aborts the transport block in the core and
       reports it. A beat already offered is held until taken, and the
       packet then ends with tlast and the error bit.
     - Bench run resets.
   * - DR-16
     - medium
     - Scatter is a read-modify-write, so its target must start at zero.
       Staging handed over for code block 1 still holds estimates and
       samples, and A and B still hold the previous transport block when
       code block 0 of the next one arrives.
     - Staging is cleared at hand-over (256 cycles) before the soft-bit
       input opens, and A and B are cleared after each transport block
       before any new code block 0 value is taken. The clear after a
       decoded block wrote nothing until RC-04 was fixed.
     - Bench runs back_to_back and workload (two subframes); back-end unit
       bench, which checks every row of A and B at the next block's first
       scatter.
   * - DR-17
     - low
     - During reception, code block 0 takes values from the demapper and
       from the soft-bit input in an order that depends on the fabric's
       timing, and saturating sums depend on that order.
     - The specification states that the order is free. The bench checks
       decoded bits, CRC flags and packet sizes rather than LLRs.
     - Bench runs workload and back_to_back.

Review of the later changes
---------------------------

Three cases were shown against the staging split, the divider's own scan
multiplexer and the scan_out gate, on the plan and the routed database of
run psrx_signoff_49ec1bd. Each got the test or report line in the last
column, and the fix went into the specification. The fourth row was found
while RC-03 was traced, and its test failed on the RTL, so the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-01
     - minor
     - The cfg_clk divider flop is clocked ahead of the core registers
       (67.3 ps at SS against 240.9 to 289.9 ps) and is fed by the core_clk
       register divider_hold over a timed path. The clock report passed
       because it left out registers that drive a generated clock, without
       saying so.
     - The plan (Clocks) names the divider flop as the one sink left out of
       core_clk's figures in functional mode, with the reason. The clock
       report prints it on a line of its own with its arrival in every
       corner, and fails if the excluded register is missing or drives no
       generated clock.
     - Clock report and its selftest (renamed divider, too wide a
       pattern).
   * - RC-02
     - minor
     - The plan (Memories, step 3) said each staging row is cleared as the
       copy reads it. The CE macro is read in every copy cycle and most
       32-row block boundaries fall inside a macro row, so an early clear
       would zero values still to be copied.
     - The plan now gives the separate 256-cycle clear after each copy,
       as the RTL and the interface note have it, and keeps the budget
       (about 10,280 cycles for the HARQ memory in the back end's unit
       bench).
     - Back-end unit bench: every staging image is checked after each
       copy and clear (make unit).
   * - RC-03
     - minor
     - A and B are cleared after a transport block's last code block is
       decoded. With three code blocks and fab_rst_n pulsed while code
       block 1 decodes, code block 2 is never decoded, and the next block
       would add onto its values unless A and B are cleared after the
       abort too. The specification did not say so.
     - The interface note and the plan state every clear of A and B
       (after the core reset, after a reception that ends in error, after
       an aborted decode, and after the last code block's reads), its
       2,048 cycles, and that code block 0 values wait for it.
     - Bench run clears (an abort while code block 1 of three decodes, then
       k2048, which must decode) and steps 5 and 6 of the bench run resets
       (the first subframe after a core reset alone). Each failed on a
       scratch copy of the RTL without that clear.
   * - RC-04
     - major
     - Found while tracing RC-03: the clear after a decoded transport
       block was started in the cycle after the last code block's start,
       before the decoder raised its hold on A and B, so the decoder
       dropped its writes. At K = 6,144 no row was cleared, and the next
       transport block's code block 0 values were added to the old ones.
       The top-level bench still decoded, and the back-end unit bench's
       memory model ignored the decoder's hold.
     - RTL: the scheduler waits until the decoder has released A and B
       (commit 60588c4, runs/rtl_changes.rst).
     - Back-end unit bench: the model drops accesses while the decoder
       holds A and B, and every row must be zero at the next transport
       block's first scatter. It failed on the earlier RTL.

Review of ECO 1
---------------

The section ECO 1 of the plan (second soft-bit input entry) was reviewed on
the requirements and the plan alone, with the cases of the change worked
through by hand: both resets and a cancel with both entries full, the early
packet after a fabric reset, the Gray pointers at two entries, the input
budget, hold on the crossing and the chain lengths. Eight findings came
back. Where a finding rested on a part of the design that the plan did not
describe, the RTL was read, and the plan now says what it does.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-01
     - major
     - A fabric reset of one cycle with both entries full: the write
       pointer is cleared while the synchronized read pointer still shows
       the old count, so the difference reads as room and tready could
       rise and overwrite unread entries.
     - No RTL change. The reset handshake closes both ports and freezes the
       pointers, clears them on both sides, and opens tready only after the
       read side shows the run phase again, several synchronizer passes after
       its own pointers are zero. The plan (ECO 1, Crossing and timing) now
       says so.
     - Bench run two_entries: fabric reset with both entries full and
       tvalid high from the first cycle after the release.
   * - EC-02
     - major
     - A core reset with both entries full and the read pointer two
       behind: if the read side cleared its pointer at once, the write side
       would see room before it closes and take beats in reset.
     - No RTL change. The read side's pointers are frozen while it is in
       reset and clear only when the write side shows its clear phase, after
       tready has fallen. The plan's table of resets now says so.
     - Bench run two_entries: core reset alone in mid-packet with both
       entries full, and no beat taken from the synchronized request until
       the port opens.
   * - EC-03
     - minor
     - The plan said the entries are chosen by the pointer's low bit. Bit 0
       of the Gray pointer maps counts 0 to 3 onto entries 0, 1, 1, 0, which
       would overwrite an unread entry.
     - The plan names bit 0 of the binary pointers, as the RTL has it.
     - Bench run two_entries (a full packet at the sustained rate) and the
       planted fault that holds the read select on entry 0.
   * - EC-04
     - major
     - The cancel row said that a begun packet (0, 0) is discarded with
       both entries. With the next packet's first beat behind its tlast
       beat, that beat would be lost too.
     - Wording: the packet is taken up to its tlast beat, and a beat of the
       next packet stays in the port. The RTL takes values one at a time and
       stops at tlast.
     - Bench run two_entries: a cancel in mid-packet with the next packet
       offered straight behind it.
   * - EC-05
     - minor
     - 148 new registers, each behind its twin, take one chain from 1,074
       to 1,213 flops.
     - Stated in the run record of the ECO with every chain's length. No
       chain changes tree and shift time grows by 13%.
     - Scan shift through every chain on the ECO database.
   * - EC-06
     - minor
     - The plan did not say whether entry 0 is behind a clock gate, which
       would make its twin's clock leaf wrong for entry 1.
     - The plan says the entries are plain enable registers on fab_clk.
     - Sign-off equiv and rtl on the ECO database, clock report.
   * - EC-07
     - minor
     - The readiness marker moves from the first to the second beat, so a
       HARQ memory that probes with one empty beat starts its latency count
       at once.
     - The interface note gives the new rule, and the bench's HARQ memory
       probes with two empty beats.
     - Bench run workload with the slowest HARQ memory.
   * - EC-08
     - minor
     - The plan said an entry is written in the cycle before the pointer
       moves; it is written on the same edge. The crossing bound was not
       derived.
     - The plan gives the same edge and the bound of 1,000 ps on the data
       path, against two core_clk periods of synchronizer latency.
     - Sign-off crossings and timing on the ECO database.

Review of ECO 2
---------------

The section ECO 2 of the plan (scan chains by clock leaf) was reviewed on
the requirements and the plan alone. The cases worked through were chain
cuts on small trees, the latch passages, the divider at a chain's end, long
scan nets at the fixed ports, gates and latches, the functional loads on
the launching flops' outputs, the prediction's arithmetic, the hold report's
classes and the frozen check. Ten findings came back, five of them major.
Where a finding rested on a part of the ECO that the plan did not describe,
the scripts were read, and the plan now says what they do.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E2-01
     - major
     - A cut on an fe_clk, cfg_clk or fab_clk leaf puts that tree in two
       chains and adds a passage, so the twelve latches may not match the
       passages, and the nearest latch could serve two passages.
     - The order script takes each latch once and stops when a launching
       tree has no latch left, since the frozen clock tree takes no new
       latch. The build has twelve passages and uses each of the twelve
       latches once.
     - The scan description, which fails on a passage without a latch or a
       latch on another tree (its selftest plants both), and the scan shift
       simulation on the final netlist.
   * - E2-02
     - major
     - With the divider last in its chain, its output, the source of cfg_clk
       and cfg_clk_out, drives a scan_out gate that may stand far away, and
       repair could buffer it.
     - The divider ended chain 7 in release 1.2 as well, and scan_out_gate_7
       stands 0.4 um from it. A scan input whose net does not change keeps
       the net's wires and is left out of the repair, so the divider's
       output is not touched.
     - The frozen clock_tree check and the clock report's cfg_clk arrivals
       against release 1.2.
   * - E2-03
     - major
     - Long scan nets at the fixed scan_in port buffers, scan_out gates and
       latches, with the old slew buffers removed, and no design-rule
       repair named in the plan.
     - The repair runs design-rule repair on the changed nets in each mode
       ahead of its hold repair; the plan now says so.
     - Sign-off electrical (slew, capacitance, fanout) on the ECO database.
   * - E2-04
     - major
     - Each SI hangs on a flop's output that also carries functional loads.
       A net that loses a buffered scan branch gets faster, and one that
       gains wire gets slower, with no repair of functional paths.
     - No change: the functional endpoints are not repaired by the ECO.
       Sign-off times setup and hold on every endpoint at SS, TT and FF, and
       the run record compares the worst slack per mode and corner with
       release 1.2.
     - Sign-off slack on the ECO database.
   * - E2-05
     - major
     - The prediction's 1.2 buffers a step is not release 1.2's ratio; at
       4,002 buffers per 2,544 steps below the margin (1.57) the upper end
       reaches 1,260 buffers, over the limit of 974 and the area goal, and
       the ranges did not follow from 1.2 either.
     - The plan's prediction now uses 1.57 and gives both ends, with the
       area goal at risk at the upper end; the run record compares.
     - The hold report's class limit of 974 and the sign-off goals on the
       ECO database.
   * - E2-06
     - minor
     - Steps into and out of latches, from the scan_in ports and to the
       scan_out gates are not in the measurement; a latch on a later leaf
       than the launching flop can miss hold.
     - These 56 steps are left to the hold repair of the changed nets, in
       both modes, and stated as not measured.
     - Sign-off hold in both modes at SS, TT and FF.
   * - E2-07
     - minor
     - The measurement counts 4,043 buffers on steps within one tree; the
       hold report's class holds 3,895, and 3,964 hold buffers are removed.
     - The plan says how the two differ: the measurement counts every cell
       on a step, the report gives each hold buffer the class of its
       endpoint of least slack, and the removal takes every buffer that
       served only scan inputs. The limit of 974 is the report's.
     - The hold report on both databases.
   * - E2-08
     - minor
     - The removal rule as written misses buffers in series, and a port
       buffer is named in the removed count.
     - The rule is transitive (a buffer goes when every load is a scan input
       or a buffer that goes), and buffers fed by a scan_in port stay; the
       plan says so and gives the removed cells by kind.
     - The frozen check against the committed list of removed start cells,
       and the scan shift simulation on the final netlist.
   * - E2-09
     - minor
     - The rule that keeps a sole follower behind its flop would match a
       Gray register that feeds only the other domain's synchronizer, and
       cross trees without a latch.
     - The order script stops when such a group spans two trees; none
       does, since every Gray register also feeds its own domain.
     - The order script's check, and the scan description.
   * - E2-10
     - minor
     - The frozen check and the hold report may not match the ECO: removed
       cells, the changed scan inputs under logic, and new buffers named
       eco2_.
     - The removed start cells are listed by name; logic is not kept, with
       the reason in the configuration; the flow's list of hold buffers
       names the eco2_ ones, which the hold report reads.
     - The frozen check and the hold report on the ECO database.

Review of the 1 GHz speed grade
-------------------------------

The section "1 GHz speed grade" of the plan was reviewed on the
requirements and the plan alone: the measurement and its classes, the
closure plan, the grade's constraints and the reasons of its exceptions at
1.000 ns, the floorplan in release 1.3's outline and pins, and the
prediction's arithmetic. Thirteen findings came back, two of them major;
each major finding has a check or a run. The table ends with the five
faults of the grade's decisions that were known before the section was
written (SG-01 to SG-05), each with its test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1-01
     - major
     - The FIFO crossing bound first proposed, 850 ps, with the launch skew
       between a Gray pointer's bits and the skew between the first stages
       that capture them each counted at the 80 ps skew target, lets the
       bits of one step spread over 1,010 ps, more than the 1,000 ps core
       period.
     - The bound is 840 ps (constraints/parts.toml, with the derivation in
       its reason), so one step stays within a period with both skews at
       the target.
     - make sdc_parts_check in CI, which fails where a committed
       constraints file is not what the template and the table give, and
       sign-off's crossings and slack on the grade's database.
   * - G1-02
     - major
     - The decode figure was judged with the HARQ memory answering at the
       grade's 9.6 us, while a memory that is legal for the 900 MHz part
       takes 10.67 us; a grade that drops into the 900 MHz part's place may
       meet such a memory.
     - make psrx_1g_harq_probe runs the bench at 9.6 us and at 10.67 us and
       fails above 100,000 cycles; the interface notes state the bounds in
       time. The figure at 10.67 us is a probe, not a test.
     - make psrx_1g_harq_probe (88,084 and 89,482 cycles in the development
       build of commit a5f0565) and its selftest, which fails on a log
       above the bound.
   * - G1-03
     - minor
     - The floorplan called release 1.3's die the frozen core.
     - The plan gives the die, 293.166 x 234.360 um, around the core of the
       settings, 288.846 x 230.040 um.
     - The floorplan check with --final on the grade's database.
   * - G1-04
     - minor
     - The plan's utilization of 56.24% and the settings' 0.560 disagreed.
     - The grade's settings hold its measured 0.5624.
     - The floorplan check on the grade's database.
   * - G1-05
     - minor
     - The measurement's class rows summed to 126 of its 127 failing
       endpoints.
     - The measurement was run again with the 840 ps bound and its excerpt
       committed. Its rows sum to 126 paths over 125 endpoints: one
       endpoint fails from two clocks, and each clock group keeps its worst
       path. The plan and the excerpt say so.
     - make psrx_1g_measure (runs/psrx_1g_measure.rst).
   * - G1-06
     - minor
     - The measurement's slack (the project's script on the extracted
       database) and sign-off's differ by at least 5.9 ps on release 1.3 at
       1.111 ns, so the measurement is not a sign-off figure.
     - The plan and the run record say which figure comes from which, and
       the grade is judged by sign-off.
     - Sign-off slack on the grade's database.
   * - G1-07
     - minor
     - The 2.7 ps loss of the routed repair, on which the grade's hold
       margins rest, is one database's figure and a lower bound.
     - The plan says so; the margins keep 8 ps on extracted wires.
     - Sign-off hold at SS, TT and FF in both modes, and the hold report.
   * - G1-08
     - minor
     - The cell area predicted from release 1.1's growth gave 13,225 um2,
       below the range's own floor of 13,300 um2.
     - The prediction's text gives the arithmetic that leads to its range.
     - The run record compares the signed-off area with it.
   * - G1-09
     - minor
     - The setup prediction was made after a development build had been
       timed at placement, so it is not independent of that build.
     - The plan says so above the prediction.
     - The run record.
   * - G1-10
     - minor
     - The limit of 255 hold buffers on scan steps within one tree is
       release 1.3's count on one layout; a fresh layout at another period
       need not land under it.
     - No change: the limit is the grade's locked target. The run record
       states the count and what drives it.
     - The hold report's class limit on the grade's database.
   * - G1-11
     - minor
     - No part of the grade ran in CI, and the check of the generated
       constraints compared text only.
     - CI runs the grade's lock check, the check and selftest of both
       parts' generated constraints and the HARQ probe reader's selftest;
       sign-off times the constraints on the database.
     - make ci.
   * - G1-12
     - minor
     - The plan did not say which macro powers sign-off uses for the IR
       drop at 1 GHz.
     - Sign-off takes the macro powers of the grade's limits, scaled with
       the clock (41.1 mW in all); the plan says so.
     - Sign-off ir on the grade's database.
   * - G1-13
     - minor
     - The reason of the reset inputs' bound spoke of asynchronous
       assertion, while the plan's Test section says that no scan flop has
       an asynchronous reset.
     - The reason now says that the reset inputs may change at any time
       outside the block and are taken in by two-stage synchronizers of
       each domain; the bound caps only the wire.
     - make sdc_parts_check, and the reset simulation on the RTL and the
       grade's netlist.
   * - SG-01
     - major
     - A fresh placement could move a port, so the grade would not drop
       into the 900 MHz part's place.
     - Every one of the 618 pins is placed fixed from release 1.3's final
       DEF, found by name, and no stage moves a port.
     - Sign-off frozen (ports, pins, pin order and outline against release
       1.3's final DEF), make psrx_1g_pins_check, and the floorplan check's
       fixed pins.
   * - SG-02
     - major
     - The floorplan check would hold the grade to the 900 MHz part's
       utilization, which the grade's netlist in the same outline does not
       give.
     - The check takes the grade's bound from its first synthesis, 56.24%.
     - make psrx_1g_check_floorplan.
   * - SG-03
     - major
     - Sign-off would run the bench and the power workload at the 900 MHz
       clock, and a hand-off selftest whose bad period equals one part's
       period cannot fail on that part.
     - The grade's design description gives core_clk 1.000 ns; the
       hand-off selftest's bad period is 900 ps, neither part's.
     - Sign-off bench and power on signoff/psrx_1g.toml, and make
       psrx_1g_handoff_selftest.
   * - SG-04
     - major
     - The HARQ memory's bounds in cycles shrink in time at 1 GHz (9.6 us
       and 16 ns a beat against 10.67 us and 17.8 ns).
     - The interface and integration notes state the bounds in time; the
       probe gives the decode at 10.67 us.
     - make psrx_1g_harq_probe (G1-02).
   * - SG-05
     - minor
     - The grade's area goal alone would not hold its width and height to
       the 900 MHz part's.
     - The grade's limits carry goals on die area, width and height.
     - Sign-off goals on the grade's database.

Review of the spare cells and the metal-only ECO
------------------------------------------------

The section "Spare cells and metal-only ECO" of the plan was reviewed on
the requirements and the plan alone: the cluster, the count and pitch,
the port buffers, the spare list, the decode and its mapping onto spares,
the masks and the predictions. Thirteen findings came back (SR-01 to
SR-13), five of them major. The table ends with the six faults that were
known before the section was written (MO-01 to MO-06). Each row gives the
fix that the plan and the flow now carry and the check or run that covers
it; the runs are named in the release records of 1.5 and 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-01
     - major
     - The section names no RTL patch, bench change or sign-off
       configuration for ECO 4, and the spare flop's name will not match
       the RTL register, so equivalence may fail or be skipped.
     - The RTL and bench patches are in eco/, with a planted fault; ECO 3
       and ECO 4 each have a sign-off configuration with a frozen check
       (release 1.4's database for ECO 3, release 1.5's base layers for
       ECO 4). The spare flop keeps its name, and equivalence matches it
       to the RTL register by its function.
     - Sign-off equiv and rtl on ECO 3 and ECO 4; the bench with the patch
       and faults 2 of 2 on ECO 4.
   * - SR-02
     - major
     - A reused spare input keeps its tie wire, which shorts to the new
       net, and rerouting whole the nets that only gain a load (the
       cfg_clk leaf, scan_en, the write-address registers) rebuilds them.
     - Nets that lose a pin, the used clusters' tie nets among them, are
       routed again whole. Nets that only gain a pin keep their wire and
       get a branch, routed to a stretch of their own wire and spliced.
     - Sign-off lvs and frozen (base_layers, M6 to M9 and V5 to V9) on ECO
       4; the router's check around the change, no fault beyond release
       1.5's.
   * - SR-03
     - major
     - Each cluster's tie-low holds up to 14 inputs; a fanout limit below
       that fails 155 nets, or a later repair splits the clusters.
     - The spares are dont_touch, and no repair runs after ECO 3. The
       electrical check judges the tie nets with every other net.
     - Sign-off electrical on ECO 3.
   * - SR-04
     - major
     - The inverted bvalid and rvalid and the active-low reset are not in
       the list of nets found by function, and the read decode's terms may
       not exist, with no fallback.
     - Every net that the change takes is found by function and polarity
       (the write-address registers against their port, bvalid, rvalid and
       arready through their ports' inverters, the cfg reset against
       arready's next state), and the mapping stops on any that is
       missing.
     - make psrx_1g_metal_map_selftest: a bvalid of the other polarity and
       a list without a NAND2 each stop it.
   * - SR-05
     - major
     - Hold on the new read path from the port is not derived, and
       inserting the flop after a leaf's last flop makes a scan step
       between two leaves.
     - The flop goes after a read-data flop on its own leaf, ahead of
       that flop's successor on the same leaf. Hold is judged at every
       corner in both modes, and the cluster's buffer stays ready as a
       hold delay.
     - Sign-off slack on ECO 4; the hold report by class.
   * - SR-06
     - minor
     - A sink added to the leaf of cfg_clk_out would move every AXI4-Lite
       budget.
     - The added sink goes on the read-data flops' leaf, which is not the
       forwarded clock's.
     - Sign-off clocks and slack on ECO 4; the clock report.
   * - SR-07
     - minor
     - One more SDFH inverts the rest of its chain.
     - The chain list, the scan description and the shift simulation
       follow the new flop.
     - The scan shift simulation through every chain on ECO 4.
   * - SR-08
     - minor
     - 155 spare flops with their clock tied low are unclocked endpoints.
     - No exception: the sign-off command takes registers with a constant
       clock as constant.
     - Sign-off constrained and clocks on ECO 3.
   * - SR-09
     - minor
     - The table of clusters by unit summed to 165, ECO 4's spare area was
       given as 13 um2, the utilization step was taken on the placeable
       area, and 130 clusters was not derived.
     - Clusters are counted by the unit of their flop (155); ECO 4 takes
       1.7 um2; utilization is 57.5% to 57.8% of the core; the count
       comes from the architecture's 1% at its 0.99 um2 a cluster.
     - The spare report and the floorplan check's utilization line on ECO
       3.
   * - SR-10
     - minor
     - The fill after the spares and the masks that ECO 4 may touch were
       not stated.
     - ECO 3 fills again around the spares; ECO 4 may touch M2 to M5 and
       V1 to V4, and the flow has no metal fill.
     - Sign-off frozen base_layers and layers on ECO 4; make
       psrx_1g_metal_change, which finds eight masks changed (V1 to V4, M2
       to M5) and M1 equal.
   * - SR-11
     - minor
     - The kit has no antenna rules, so long new wires go unchecked.
     - Stated as unchecked in the plan and the integration notes.
     - Sign-off antenna is not applicable.
   * - SR-12
     - minor
     - The three port ties are not in the spare list, two of them float
       after ECO 4, and the BUFx2 sized for a constant now drives a timed
       output.
     - The port ties are not spares; after ECO 4 two stay placed and
       unconnected, as the architecture asks. The two outputs are timed
       with every other output.
     - Sign-off slack and electrical on ECO 4.
   * - SR-13
     - minor
     - The baselines cite no run, the margin of the new port paths is not
       derived, and aliases above the 12-bit address were not ruled out.
     - Release 1.4's figures are those of run psrx_release_74e75c3; the
       new paths' slack is measured; the port has 12 address bits, so no
       alias exists.
     - The release record of 1.6.
   * - MO-01
     - major
     - bresp[1] and rresp[1] driven from a spare gate through the pin wire
       would have no port buffer and a slow edge.
     - Release 1.4 already has a BUFx2 on each constant output, from
       synthesis, but the four share one tie; ECO 3 gives three of them a
       tie of their own, and ECO 4 drives only the buffers' inputs.
     - Sign-off electrical on ECO 4; ECO 4's mapping finds a buffer alone
       on a tie at each of the two ports, or stops.
   * - MO-02
     - major
     - The spare SDFH flops would be taken as scan flops on no chain by
       the scan description, the shift simulation and the floorplan check.
     - One spare list; every script excludes exactly the listed cells and
       fails on a listed spare on a chain or clock, or an unlisted SDFH off
       the chains. ECO 4 takes its used cells off the list.
     - make psrx_1g_spares_selftest (five bad lists); the scripts on ECO 3
       and ECO 4.
   * - MO-03
     - major
     - A decode of fewer bits would pass a bench whose unmapped addresses
       all set address[2] or address[11].
     - The bench judges every response against the register map and
       covers each decoded bit alone; the planted fault leaves address[3]
       out.
     - Sign-off faults on ECO 4 (over_limit fails on the fault).
   * - MO-04
     - minor
     - The new flop after a synchronizer's first stage would fail the
       crossings check.
     - It goes after a read-data flop.
     - Sign-off crossings on ECO 4; the scan description.
   * - MO-05
     - minor
     - A 20 um pitch gives 92 clusters, and the 56.23% is the scan
       netlist's figure, not the final database's.
     - A 17 um pitch and the final database's utilization before and after.
     - The spare report and the floorplan check on ECO 3.
   * - MO-06
     - minor
     - The incremental router moves neighbours and clock trunks, so
       changed M6 and M7 shapes would pass a check that held no layers.
     - The changed nets are routed with every other net held and spliced;
       the frozen check holds M6 to M9 and V5 to V9.
     - Sign-off frozen layers and nets_rerouted on ECO 4.
