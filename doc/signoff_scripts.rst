Mezdra-PSRX sign-off scripts
============================

The sign-off command times both modes at the slow and fast corners, checks
the tree's clock edges, the netlists and the layout. A few targets of the plan
are measured by none of its checks, and the project's own scripts cover them:
hold at the typical corner and the hold buffers' area, clock skew and
insertion, the SLVT share, a four-state reset simulation and a scan shift
through every chain. Each script reads the flow's checkpoints in
``build/psrx`` and writes to ``build/checks``. ``make -k checks`` runs them
all, and ``make checks_selftest`` feeds each one a bad input that it must
fail on.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
   * - ``hold_report``
     - ``scripts/hold_report.py`` with ``scripts/hold_report.tcl``
     - Hold slack not negative in func and shift at SS, TT and FF; hold
       buffers at most 10% of standard-cell area
   * - ``clock_report``
     - ``scripts/clock_report.tcl``
     - Skew at most 80 ps per domain; insertion at most 350 ps, 420 ps for
       cfg_clk
   * - ``vt_report``
     - ``scripts/vt_report.py``
     - SLVT at most 25% of standard cells
   * - ``reset_sim``
     - ``scripts/reset_sim/reset_tb.sv``
     - No control output unknown once the resets have acted
   * - ``scan_shift``
     - ``scripts/scan_shift/scan_tb.sv``
     - Every scan_out returns its chain's pattern after the chain's length

Flat timing across a hierarchy is not among them, because ``psrx`` is one
flat level with no hardened partition. Every script fails on a miss, on a
missing input and on a report that it cannot read. The layout scripts take
the newest numbered database in ``build/psrx`` (``CHECK_DB``), its DEF, and a
SPEF of the same name where one exists.

Hold report
-----------

Each corner is timed in a session of its own, with that corner's Liberty for
every threshold voltage and the macros' one typical view. Each mode reads its
own constraints, so a run takes six sessions. Clocks are propagated once the
database holds a tree (the tree builder's ``clkbuf_*`` cells), and
``::clock_tree_built`` is set before the constraints are read so that the
port budgets follow the tree. Parasitics come from the SPEF, or else from the
placement estimate, and the report says which. Without a tree the clocks
stay ideal and the report says so too.

Hold buffers are the cells that the flow lists in
``build/psrx/hold_buffers.txt``, one instance name a line. Without that list
they are the cells that the hold repair names ``hold<N>``. Their area is
divided by the standard-cell area as the floorplan counts it: every instance
but macros, fill and decap, with taps included. A listed name that the
database lacks fails the run.

The selftest calls every fifth standard cell of the layout a hold buffer,
which the report fails at about 20%, and cuts one session's report short,
which it cannot read.

Clock report
------------

The report runs the same six sessions and measures func's four domains
(core_clk, cfg_clk, fe_clk and fab_clk) and shift's scan_clk across every
register. The sinks are the rising-edge flops of each domain and the SRAMs'
clock pins, which hang on the register trees. Clock gates, lockup latches
and, in func, the divider register, which drives the cfg_clk definition and
is clocked beside the core_clk port on purpose, are left out. In shift the
divider is a sink like any other register. A sink's latency
is the mean of its early and late arrival, from the clock's source to the
flop, so the 5% derates do not count as skew. Skew is the spread of these
latencies in a domain, and insertion is the largest. cfg_clk is measured from
the core_clk port through the divider, which is why its limit is 420 ps.

Ideal clocks have neither skew nor insertion, so a database without a tree
fails with ``no clock tree in the database``. The selftest runs the report on
the placed database and on a missing file, and expects both failures.

Vt report
---------

The report counts the masters in the DEF's COMPONENTS section, which must
hold as many entries as it declares, or in a netlist. Taps, fill and decap
are left out, and so are the macros. Every other cell must carry the kit's
LVT, RVT or SLVT suffix, or the report fails. The SLVT share is by count.

The selftest turns every RVT cell of the layout into SLVT, which fails the
limit, and cuts the DEF inside its components, which the report cannot read.

Reset simulation
----------------

The testbench drives ``psrx`` from power-up in four states, with every reset
asserted and every register unknown. core_clk (1.111 ns), fe_clk (8.138 ns)
and fab_clk (1.876 ns) run, scan_mode and scan_en are 0, and the inputs are
idle with every ready high. The resets are released together at 400 ns and
the run ends at 3 us. Outputs are sampled half a cycle away from the edges
that change them.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known from
   * - fab_so_tvalid, fab_so_tlast, fab_si_tready, fab_db_tvalid,
       fab_db_tlast
     - 200 ns, about 100 fab_clk cycles into the reset
   * - cfg_axi_awready, cfg_axi_wready, cfg_axi_arready, cfg_axi_bvalid,
       cfg_axi_rvalid, cfg_irq
     - 100 ns after the release
   * - cfg_clk_out
     - 30 ns after the release, with at least 1,000 rising edges to the end

The AXI4-Lite outputs are only checked after the release, because the
divider is held during the core reset and the cfg domain has no clock then.
The bench runs on the RTL with the project's cell and macro models, and on the
synthesized netlist (``build/psrx/1_synth.v``) with the kit's cell models,
which have no timing there. The kit models one threshold voltage, so the
LVT and SLVT cells are copies of its RVT models under their own names, made
in ``build/checks/models``.

The selftest runs the RTL with the divider's hold taken out, which leaves
cfg_clk_out unknown from power-up, and expects that failure.

Scan shift simulation
---------------------

The testbench shifts through every chain of the stitched netlist, the newest
numbered one in ``build/psrx`` (``CHECK_NETLIST``), with scan_mode and
scan_en at 1, the functional clocks stopped and scan_clk at 100 MHz. Each
scan_in gets its own pseudo-random sequence for twice the longest chain plus
64 cycles, and each scan_out must give back every bit exactly its chain's
length later. Chain lengths come from ``build/psrx/scan_chains.txt``. The
inversions are taken from that list, not measured: the SDFH cells have only
QN, and the stitch passes QN to the next SI, so a chain inverts once per
flop and an odd chain returns the complement. Lockup latches and buffers do
not invert. Any unknown bit after the chain's length also fails. The cells
run without timing, so the run shows the chains' order, length and polarity,
and shift hold is left to the sign-off's timing in shift mode.

The selftest ties the first stitched SI in a copy of the netlist to 0, and
gives chain 5 one flop too many in a copy of the chain list. Both fail.

Results at placement
--------------------

On the stitched placement (``6_scan_stitch``), with no clock tree and no
SPEF:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - hold_report
     - Fails. Worst hold -9.6 ps at SS, -9.7 ps at TT and -11.7 ps at FF
       in both modes, on port inputs with zero minimum delay and ideal
       clocks. No hold buffers yet.
   * - clock_report
     - Fails: no clock tree in the database.
   * - vt_report
     - Passes: 5.61% SLVT (7,580 of 135,038 cells).
   * - reset_sim, RTL
     - Fails: fab_so_tlast and fab_db_tlast stay unknown to the end, since
       tlast is a data register without reset and no beat has loaded it.
   * - reset_sim, netlist
     - Fails: besides tlast, fab_so_tvalid, fab_si_tready and fab_db_tvalid
       turn unknown at the release. The fabric FIFOs' read-side pointers and
       reset handshake state are still unknown then, and the gates carry the
       unknown on where the RTL's if statements pick a branch.
   * - scan_shift
     - Passes: 16 chains of 1,985 flops, each inverting, 2,049 bits compared
       on each.
