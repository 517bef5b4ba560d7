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

Path classes
~~~~~~~~~~~~

The report also breaks hold down by path class, so that it shows where hold
was closed. Every endpoint with a hold check takes the class of its worst
hold path in that session. The rules are tried in the order of the table,
and the first that the path meets decides. Named structures come before the
clock and port rules, so the path from the cfg_rst_n synchronizer to
``cfg_rst`` is a reset path and not a core_clk to cfg_clk one.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst hold path of the endpoint
   * - Scan steps between trees
     - Ends at a scan flop's SI pin and is launched from another clock tree,
       or starts or ends at a lockup latch (``scan_lockup_*``)
   * - SRAM macro pins
     - Ends at a fakeram pin or starts at one
   * - Reset synchronizers
     - Starts or ends at a register of ``u_clock_reset.u_*_reset_sync``
   * - Ports
     - Starts at an input port or ends at an output port
   * - core_clk to cfg_clk, cfg_clk to core_clk
     - Launched by one of the two clocks and captured by the other
   * - Rest
     - Any other

A register's clock tree is the cell at the root of its clock net, found
back through the tree's buffers, inverters and clock gates. That cell is the
domain's clock multiplexer (``u_clock_reset.u_core_mux`` and the others, and
``u_divider_mux`` for the divider). The SI pins keep their hold checks in
func, where scan_en is 0, so chain steps are classed in both modes. In shift
scan_clk is the only clock and both crossing classes are empty.

Only the worst path of an endpoint is classed, so a path that is not the
worst at its endpoint shows in no class. Each session checks that its
classes hold every endpoint of the timer: the worst class slack must equal
the timer's worst hold slack, and the endpoints below zero its failing
count, or the session stops.

A hold buffer belongs to the class of the endpoints in its fan-out, traced
forward to the next endpoints with a hold check. A buffer whose fan-out
reaches several classes is counted once, under the class of its fan-out
endpoint with the least hold slack over all six sessions, which is the
endpoint that needs its delay most. The ``shared`` column counts these
buffers. A buffer that reaches no endpoint with a hold check in any session
is counted as rest. The class counts must add up to the list's count, and
their areas to its area within 0.01 um2, or the report fails.

The summary (``build/checks/hold_report.txt``) holds three short tables:
worst slack and endpoints per class for each mode and corner, and hold
buffers per class with their area and share of standard-cell area.
``build/checks/hold_classes.txt`` repeats them and adds the worst path of
each class in each session and the shared buffers by the classes that they
reach.

The selftest calls every fifth standard cell of the layout a hold buffer,
which the report fails at about 20%. On copies of that run's reports it
then removes the SRAM class from one report, which the report cannot read,
and one buffer's line from all six, so that the classes add up to one cell
fewer than the list. Last, it cuts one session's report short. Each input
must fail with its own message.

Hold on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the routed database of commit 49ec1bd, the one that
run psrx_signoff_49ec1bd signed off, with its SPEF and its hold buffer list.
Hold is met in both modes at every corner, and the 6,766 hold buffers take
552.290 um2, 4.06% of the 13,587.277 um2 of standard cells. Slack is in ps,
for SS, TT and FF, and the endpoint counts are those at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
     - Endpoints, func / shift
     - Hold buffers
     - Area (um2)
   * - core_clk to cfg_clk
     - +28.3, +21.4, +18.1
     - none
     - 21 / 0
     - 0
     - 0.000
   * - cfg_clk to core_clk
     - +116.3, +66.2, +35.2
     - none
     - 164 / 0
     - 424
     - 34.263
   * - SRAM macro pins
     - +78.5, +36.9, +12.3
     - +78.5, +36.9, +12.3
     - 1,244 / 1,244
     - 856
     - 73.658
   * - Scan steps between trees
     - +44.5, +26.5, +17.1
     - +44.5, +26.5, +17.1
     - 19 / 24
     - 33
     - 2.901
   * - Reset synchronizers
     - +16.9, +15.6, +12.3
     - +18.4, +14.0, +8.6
     - 23 / 29
     - 17
     - 1.414
   * - Ports
     - +22.6, +12.6, +9.1
     - +25.2, +16.4, +8.4
     - 795 / 918
     - 811
     - 68.249
   * - Rest
     - +24.2, +13.8, +6.6
     - +24.2, +13.8, +6.6
     - 33,715 / 33,835
     - 4,625
     - 371.805
   * - All
     - +16.9, +12.6, +6.6
     - +18.4, +13.8, +6.6
     - 35,981 / 36,050
     - 6,766
     - 552.290

- The rest holds two thirds of the buffers (2.74% of cell area). About half
  of its endpoints are SI pins (17,150 of 33,682 in func at SS), and its
  worst path in every session is a chain step within one tree. It sets the
  worst slack at FF in both modes and at TT in shift.
- The reset synchronizers set the worst slack at SS in both modes, on the
  path from the cfg_rst_n synchronizer to ``cfg_rst``. Ports set it in func
  at TT, on scan_in[6].
- Every one of the 424 cfg_clk to core_clk buffers also reaches rest
  endpoints. The core_clk to cfg_clk class has no buffer of its own: the
  four buffers that reach it also reach rest endpoints with less slack, and
  count there.
- The worst SRAM path at FF ends at an address pin of the turbo decoder's
  llr_b memory (+12.3 ps). At SS the class has 105 more endpoints, whose
  worst path starts at a macro output. We take this to come from the
  macros' one typical view, whose delays do not grow at SS as the cells'
  delays do.
- 880 buffers reach more than one class. The 12 buffers that reach no timed
  endpoint sit on scan_en, which both modes hold constant, and count as
  rest.

With four threads the six sessions took about 1 min 15 s, against 1 min 3 s
without the breakdown, and the selftest about 1 min 30 s.

Clock report
------------

The report runs the same six sessions and measures func's four domains
(core_clk, cfg_clk, fe_clk and fab_clk) and shift's scan_clk across every
register. The sinks are the rising-edge flops of each domain and the SRAMs'
clock pins, which hang on the register trees. Clock gates, lockup latches
and the excluded sinks below are left out. A sink's latency
is the mean of its early and late arrival, from the clock's source to the
flop, so the 5% derates do not count as skew. Skew is the spread of these
latencies in a domain, and insertion is the largest. cfg_clk is measured from
the core_clk port through the divider, which is why its limit is 420 ps.

Ideal clocks have neither skew nor insertion, so a database without a tree
fails with ``no clock tree in the database``.

Excluded sinks
~~~~~~~~~~~~~~

In func the cfg_clk divider (``u_clock_reset.divider$_DFF_P_``) is clocked
beside the core_clk port through a multiplexer of its own, well ahead of the
core registers, so that the cfg_clk tree behind it stays within 420 ps. It
is the source of cfg_clk and cfg_clk_out, not a data register of core_clk,
so it is left out of core_clk's skew and insertion. The script keeps the
excluded sinks in a list of register names (glob patterns), and every
session checks the list against the database:

- Each entry must match a register of the database.
- In a mode with generated clocks, the listed registers must be exactly the
  registers that the generated clocks' sources lead back to, so that no data
  register is left out and no clock source counts as a sink.

Each session prints a line for every excluded sink with its mode, corner,
domain, clock pin, latency, the range of the domain's other sinks and the
reason. In shift there is no generated clock, and the line gives the
divider's latency as a scan_clk sink instead.

On the routed database of commit 49ec1bd (run psrx_signoff_49ec1bd) the
report passes, with the same skew and insertion figures that the script
gave before it printed the excluded sinks. The divider's latency, against the range of the other sinks of its
domain:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Divider (ps)
     - Other sinks (ps)
   * - func
     - SS
     - 67.3
     - core_clk, 240.9 to 289.9
   * - func
     - TT
     - 51.6
     - core_clk, 188.1 to 228.1
   * - func
     - FF
     - 43.2
     - core_clk, 159.2 to 195.6
   * - shift
     - SS
     - 280.8
     - scan_clk, 223.3 to 280.8
   * - shift
     - TT
     - 204.7
     - scan_clk, 173.8 to 213.8
   * - shift
     - FF
     - 159.7
     - scan_clk, 146.4 to 182.8

In func at SS the divider is clocked 174 ps ahead of the earliest core_clk
register and 223 ps ahead of the latest. In shift at SS it is the latest
scan_clk sink.

The selftest runs the report on the placed database and on a missing file.
It then runs the FF sessions on a copy of the database in which the divider
has another name, which fails because the listed sink is missing and
because the register that drives cfg_clk is not listed. Counted as a sink
there, the divider widens core_clk's skew at FF to 174 ps (with the
placement estimate of parasitics). Last, it sets the list
to ``u_clock_reset.divider*`` through ``CLOCK_EXCLUDED_SINKS``, a pattern
that also takes in ``divider_hold``, a data register of core_clk, and
expects that failure. With four threads the six sessions took about
1 min 5 s, as before, and the selftest under 1 min.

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

Hand-off checks
---------------

Chip integration takes ``psrx`` from one folder, ``build/psrx/handoff``
(``HANDOFF_DIR``), with the routed database, the GDS, the abstract LEF, a
Liberty view and a SPEF for each of SS, TT and FF, the final netlist and the
constraints of each mode written by the timer. Two scripts hold these files
to the final netlist before they leave. Both take the folder as a variable,
write to ``build/checks/handoff`` and end with ``CHECK PASS`` or
``CHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails on
   * - ``check_handoff_sdc``
     - ``scripts/check_handoff_sdc.py`` with ``scripts/check_handoff_sdc.tcl``
     - A constraint that names no object, a timing session that stops, a
       missing file, or a worst setup or hold slack more than 1 ps from the
       flow's final report
   * - ``check_handoff_pins``
     - ``scripts/check_handoff_pins.py``
     - A port whose name, direction or bus width differs between the
       netlist, the LEF, the DEF and any Liberty view, a LEF pin on another
       edge or layer than the placed pin, a placed pin off its planned edge
       or layer, a missing file, or a line that the script cannot parse

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Each mode is read at each corner in a session of its own, six in all. A
session links ``psrx.v`` against that corner's Liberty for every threshold
voltage and the macros' typical views, the same files that the views are
written from, then reads ``psrx_func.sdc`` or ``psrx_shift.sdc`` as handed
over, with nothing sourced before it, and the corner's SPEF. Its log must
hold none of the lines that stop the flow's timing stage, which include
every warning that a constraint names no clock, port, pin or library.

The worst setup and hold slack are taken as the flow's final report takes
them, from the worst path of every path group. That report
(``build/psrx/9_final_timing.rpt``) times slow and fast in one session, so
SS is compared with its slow rows and FF with its fast rows, and the two
must agree within 1 ps in both modes. TT has no row there and is only read.

Two properties of the written constraints decide whether they pass:

- The timer writes ``set_driving_cell`` with the name of the library that
  held the cell when the constraints were read, which is the slow one. A
  session at TT or FF does not have that library and stops at the first
  such line. The hand-off constraints must therefore leave ``-library``
  out, so that each corner takes its own BUFx4_ASAP7_75t_L.
- Port budgets refer to the register nearest the mean clock arrival
  (``-reference_pin``). Where the hand-off constraints pick another
  register than the flow's report did, port paths move by the difference
  in that register's clock arrival, and the check fails.

The selftest renames core_clk in the func constraints, renames the shift
constraints' fe_re_valid to a port that does not exist, raises the flow's func
setup slack at slow by 2 ps, and removes the TT SPEF. Each run must fail with
its own message.

Hand-off pins
~~~~~~~~~~~~~

The netlist's module ``psrx`` gives each port's direction and range. Every
Liberty view must hold the same ports, each bus with a ``type`` of the same
range and no bit outside it. The LEF lists one pin a bit, so its bits are
collected into buses and compared in the same way. VDD and VSS are no
netlist ports, but the LEF, the DEF and every Liberty view must name both.

The LEF outline must equal the DEF die. Each LEF pin shape is put on the
outline edge that it touches and compared with the placed pin in
``psrx.def``, edge and layer. Each placed pin must also lie on the edge
that the floorplan script gives its group, on the pin layer of that edge in
the flow settings. The groups are read from the floorplan script itself:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - fe_re_*, fe_rst_n
     - west
     - M4
   * - fab_so_*, fab_si_*, fab_db_*, fab_rst_n
     - east
     - M4
   * - AXI4-Lite, cfg_irq, cfg_clk_out, clocks, the other resets, scan
     - south
     - M5

The LEF, the DEF's PINS section and the Liberty files are parsed statement
by statement, and a statement of an unknown form fails the check. The script
reads only the opening port declarations of the netlist and only the DEF up
to its PINS section.

The selftest moves the LEF's first M5 pin to M4, narrows fe_re_data in the
FF view to 47 bits, puts a stray line into the TT view's cell and removes the
DEF. Each run must fail with its own message.

Results on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off folder was not built yet when the checks were written. They ran
on a folder of the final database's files (``9_final.v``, ``9_final.def``,
one ``9_final.spef`` under each corner's name, and the views stage's LEF and
Liberty), with four threads. Each timing session took 4 to 6 s and the six
about half a minute. The pin check took 6 s, and the selftests 20 s
(constraints) and 15 s (pins).

``check_handoff_pins`` passes: 53 ports of 618 bits, 52 pins on the west edge
on M4, 418 on the east edge on M4 and 148 on the south edge on M5, the same in
the LEF and the DEF.

``check_handoff_sdc`` was run on three sets of constraints:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Result
   * - Written by the timer in a session of slow and fast, constraints read
       before the parasitics
     - Fails at TT and FF in both modes: the sessions stop at the first
       ``set_driving_cell``, which names the slow library. SS agrees with
       the report to 0.00 ps.
   * - The same, with ``-library`` removed
     - Passes. Every compared figure agrees to 0.00 ps.
   * - Written in a session of SS, TT and FF with the parasitics read
       first, with ``-library`` removed
     - Fails: shift setup is 3.00 ps below the report at SS and 1.44 ps
       below it at FF, because the shift budgets refer to another register

The worst shift setup path runs from scan_clk to the output cfg_clk_out, and
its required time follows the reference register's clock arrival. The flow's
report refers to ``u_frontend.u_equalizer.denominator_6[0]``, picked before
extraction, and the last set of constraints to
``u_backend.u_dematcher.u_map.u_modmul.r9[3]``, which the clock reaches 3.01 ps
earlier at SS and 1.44 ps earlier at FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Flow's setup (ps)
     - Hold (ps)
     - Flow's hold (ps)
   * - func
     - SS
     - 55.41
     - 55.41
     - 16.87
     - 16.87
   * - func
     - TT
     - 348.56
     -
     - 12.62
     -
   * - func
     - FF
     - 451.59
     - 451.59
     - 6.60
     - 6.60
   * - shift
     - SS
     - 1519.44
     - 1519.44
     - 18.44
     - 18.44
   * - shift
     - TT
     - 1583.92
     -
     - 13.82
     -
   * - shift
     - FF
     - 1620.19
     - 1620.19
     - 6.60
     - 6.60

The table holds the passing run. The kit has one set of extraction rules,
so the three SPEF names carry one extraction and the corners differ only in
their Liberty. Both selftests fail as they must.
