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
   * - ``scan_description``
     - ``scripts/scan_description.tcl``
     - Every chain traced from scan_out to scan_in equals the chain list, and
       a lockup latch clocked from the launching tree stands at every
       passage between trees
   * - ``scan_shift``
     - ``scripts/scan_shift/scan_tb.sv`` with
       ``scripts/scan_shift/scan_places.py``
     - Every scan_out returns its chain's pattern after the chain's length,
       and every flop holds the bits of its place in the chain list and in
       the scan description

On the ECO's database the same scripts run through ``make -k eco_checks``,
which points them at ``build/psrx_eco1``, the ECO's patched RTL and its
chain list, and writes to ``build/checks_eco1``. ``make eco_check_floorplan``
runs the floorplan check on the ECO's routed and filled DEF with
``--final``: the macros' pin-side blockages are gone at that stage, since
the fill step removes them, so that item is skipped with its reason, and
fill cells, which may go into the halos, are left out of the keep-out count.
Its rows in the pending lists are named ``check_floorplan_eco1``.

ECO 2's database runs them through ``make -k eco2_checks`` (``build/psrx_eco2``,
ECO 1's patched RTL and synthesized netlist, ECO 2's chain list, output in
``build/checks_eco2``), where the hold report also holds the class of scan
steps within one clock tree to at most 974 buffers
(``HOLD_CLASS_LIMITS``). ``make eco2_check_floorplan`` is the floorplan
check on its final DEF, with rows named ``check_floorplan_eco2``.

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

The database folder is a parameter. A make call such as the one below
reports on another folder, the ECO's database for example::

   make BUILD_DIR=build/psrx_eco1 CHECKS=build/checks_eco1 hold_report

The script itself takes ``--build-dir``, from which it picks the newest
numbered database (``10_*`` after ``9_*``), the SPEF of the same name and
``hold_buffers.txt``, unless ``--database``, ``--spef`` or ``--hold-list``
name them.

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
   * - Scan steps within one clock tree
     - Ends at a scan flop's SI pin and is launched from a scan flop
       (``SDF*``) on the same clock tree
   * - Functional paths within one domain
     - In func, launched and captured by the same clock, at any pin but SI
   * - Rest
     - Any other

A register's clock tree is the cell at the root of its clock net, found
back through the tree's buffers, inverters and clock gates. That cell is the
domain's clock multiplexer (``u_clock_reset.u_core_mux`` and the others, and
``u_divider_mux`` for the divider). The SI pins keep their hold checks in
func, where scan_en is 0, so chain steps are classed in both modes. In shift
scan_clk is the only clock, so both crossing classes and the functional paths
within one domain are empty there. The timer keeps the scan flops' hold
checks on D in shift, where scan_en is 1, and since every tree hangs on
scan_clk there it checks them between any two trees. Those endpoints are
rest.

Only the worst path of an endpoint is classed, so a path that is not the
worst at its endpoint shows in no class. Each session checks that its
classes hold every endpoint of the timer: the worst class slack must equal
the timer's worst hold slack, and the endpoints below zero its failing
count, or the session stops. Each report also gives its number of endpoints
with a hold check (``hold_endpoints``), and the class counts of every report
must add up to it, or the report fails.

A hold buffer belongs to the class of the endpoints in its fan-out, traced
forward to the next endpoints with a hold check. A buffer whose fan-out
reaches several classes is counted once, under the class of its fan-out
endpoint with the least hold slack over all six sessions, which is the
endpoint that needs its delay most. Where sessions give the same least
slack, the first of func SS, TT, FF, shift SS, TT, FF decides, so a buffer
with equal slack in both modes counts under its func class. The ``shared``
column counts these buffers. A buffer that reaches no endpoint with a hold
check in any session is counted as rest. The class counts must add up to
the list's count, and their areas to its area within 0.01 um2, or the report
fails.

A rest endpoint carries its pin and the trees of both its registers, so the
report lists the rest buffers by the mode, pin and trees of the endpoint that
decided their class.

The summary (``build/checks/hold_report.txt``) holds three short tables:
worst slack and endpoints per class for each mode and corner, and hold
buffers per class with their area and share of standard-cell area. The list
of rest buffers follows them.
``build/checks/hold_classes.txt`` repeats them and adds the worst path of
each class in each session and the shared buffers by the classes that they
reach.

The selftest calls every fifth standard cell of the layout a hold buffer,
which the report fails at about 20%. On copies of that run's reports it
then removes the SRAM class from one report, which the report cannot read,
and one buffer's line from all six, so that the classes add up to one cell
fewer than the list. In a fresh copy it takes one endpoint from the scan
steps within one clock tree in the func FF report, so that its classes hold
one endpoint fewer than the session. Last, it cuts one session's report
short. Each input must fail with its own message. The endpoint case was also
run on a copy of the routed database's reports, where it was the only
failure.

Hold on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the routed database of run psrx_release_6052ca8,
with its SPEF and its hold buffer list. Hold is met in both modes at every
corner, and the 6,655 hold buffers take 538.746 um2, 3.97% of the
13,581.110 um2 of standard cells. Slack is in ps, for SS, TT and FF, and the
endpoint counts are those at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
     - Endpoints, func / shift
     - Hold buffers
     - Area (um2)
   * - core_clk to cfg_clk
     - +31.1, +18.8, +11.7
     - none
     - 21 / 0
     - 5
     - 0.452
   * - cfg_clk to core_clk
     - +117.1, +66.4, +38.3
     - none
     - 162 / 0
     - 0
     - 0.000
   * - SRAM macro pins
     - +87.0, +40.0, +12.4
     - +87.0, +40.0, +12.4
     - 1,244 / 1,244
     - 1,210
     - 105.034
   * - Scan steps between trees
     - +38.9, +20.8, +11.6
     - +38.9, +20.8, +11.6
     - 20 / 24
     - 40
     - 3.178
   * - Reset synchronizers
     - +36.2, +22.2, +13.0
     - +36.2, +22.2, +13.0
     - 20 / 27
     - 18
     - 1.545
   * - Ports
     - +35.1, +22.7, +12.0
     - +29.1, +17.1, +9.2
     - 876 / 890
     - 660
     - 58.320
   * - Scan steps within one clock tree
     - +18.8, +13.2, +5.7
     - +18.8, +13.2, +5.7
     - 17,151 / 17,151
     - 3,889
     - 300.625
   * - Functional paths within one domain
     - +30.7, +19.7, +9.3
     - none
     - 16,489 / 0
     - 99
     - 7.363
   * - Rest
     - none
     - +22.3, +19.7, +9.3
     - 0 / 16,714
     - 734
     - 62.227
   * - All
     - +18.8, +13.2, +5.7
     - +18.8, +13.2, +5.7
     - 35,983 / 36,050
     - 6,655
     - 538.746

- Hold was closed mainly on scan steps within one clock tree, with 3,889
  buffers (58% of them, 2.21% of cell area). The class holds every SI pin
  that no earlier rule takes, and its worst path sets the worst slack in
  every session, +18.8 ps at SS, +13.2 ps at TT and +5.7 ps at FF. At FF it
  is the step from ``u_frontend.u_equalizer.g_fifo[3].value[13]`` to
  ``g_fifo[4].value[13]``.
- Functional paths within one domain have 16,489 endpoints at FF but only
  99 buffers, each of which also reaches another class. Their worst path at
  FF is a butterfly slot of the IDFT engine (+9.3 ps). For 97 of the 99
  buffers shift gives the same least slack as func, and the tie goes to
  func.
- The rest keeps 734 buffers (0.46% of cell area). 729 of them have their
  endpoint of least slack on a D pin in shift, launched on one tree and
  captured on another, all of them on scan_clk. 447 of these sit on
  cfg_clk to core_clk paths. Each has less slack in shift than in func,
  and their least slack at FF is +37.0 ps in shift against +38.3 ps in
  func. The other 282
  sit on crossings to or from fe_clk and fab_clk, whose hold is false in
  func, so they are timed in shift alone, with at least +16.1 ps. The last
  5 sit on scan_en, which both modes hold constant, and reach no endpoint
  with a hold check.
- The least slack of any class but the scan steps within one tree is that
  of the ports in shift at FF (+9.2 ps), on the path from scan_clk to the
  output cfg_clk_out.
- The cfg_clk to core_clk class has no buffer of its own, since its 447
  buffers count under rest as above. Four of the 5 core_clk to cfg_clk
  buffers also reach rest endpoints, and one reaches rest and a scan step
  within one tree. Two more buffers reach that class and the ports, and
  count under ports.
- The worst SRAM path at FF ends at a write data pin of RE buffer 1
  (+12.4 ps). At SS the class has 114 more endpoints than at FF (1,358
  against 1,244). In run psrx_release_e49c548, where the difference was 132,
  the worst paths of those endpoints started at a macro output. This is taken
  to come from the macros' one typical view, whose delays do not grow at SS
  as the cells' delays do.
- 1,257 buffers reach more than one class, against 911 before rest was
  split, because 346 buffers that reached rest alone now reach two or three
  of its parts, mostly a functional path in func and the same D pin in
  shift.

Rest by the endpoint that decided each buffer's class:

.. list-table::
   :header-rows: 1

   * - Mode and pin
     - Launch tree
     - Capture tree
     - Hold buffers
   * - shift, D
     - ``u_cfg_mux``
     - ``u_core_mux``
     - 447
   * - shift, D
     - ``u_fe_mux``
     - ``u_core_mux``
     - 183
   * - shift, D
     - ``u_core_mux``
     - ``u_fab_mux``
     - 73
   * - shift, D
     - ``u_fab_mux``
     - ``u_core_mux``
     - 13
   * - shift, D
     - ``u_fe_mux``
     - ``u_cfg_mux``
     - 8
   * - shift, D
     - ``u_core_mux``
     - ``u_fe_mux``
     - 5
   * - no endpoint with a hold check
     - none
     - none
     - 5

The tree names are those of the clock multiplexers in ``u_clock_reset``.
With four threads the six sessions took between 1 min 14 s and 1 min 32 s,
and the selftest about 1 min 42 s.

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

The line ``clock tree cells`` counts the cells whose output carries a clock
of the session's mode, found from the nets and sorted by their Liberty
function: buffers and inverters, with clock gates and other clock cells
(the multiplexers) apart. ECO 1's eight sibling leaf buffers therefore count:
in func the line reads 596 on release 1.1 and 604 on release 1.2, in shift
626 and 634. Ideal clocks have neither skew nor insertion, so a database in
which no buffer or inverter drives a register's clock pin fails with ``no
clock tree in the database``.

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

On the routed database of run psrx_release_6052ca8 the report passes. The
divider's latency, against the range of the other sinks of its domain:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Divider (ps)
     - Other sinks (ps)
   * - func
     - SS
     - 78.2
     - core_clk, 254.9 to 293.1
   * - func
     - TT
     - 59.9
     - core_clk, 198.3 to 226.6
   * - func
     - FF
     - 50.0
     - core_clk, 167.3 to 191.7
   * - shift
     - SS
     - 278.6
     - scan_clk, 237.6 to 278.6
   * - shift
     - TT
     - 203.0
     - scan_clk, 184.2 to 212.5
   * - shift
     - FF
     - 158.1
     - scan_clk, 154.6 to 179.0

In func at SS the divider is clocked 177 ps ahead of the earliest core_clk
sink and 215 ps ahead of the latest. In shift at SS it is the latest
scan_clk sink.

The selftest runs the report on the placed database and on a missing file.
It then runs the FF sessions on a copy of the database in which the divider
has another name, which fails because the listed sink is missing and
because the register that drives cfg_clk is not listed. Counted as a sink
there, the divider widens core_clk's skew at FF to 160 ps on the routed
database of run psrx_release_6052ca8, read without its SPEF, so on the
placement estimate of the wires. Last, it sets the list to
``u_clock_reset.divider*`` through ``CLOCK_EXCLUDED_SINKS``, a pattern that
also takes in ``divider_hold``, a data register of core_clk, and expects that
failure.
With four threads the six sessions took about 1 min 5 s, as before, and the
selftest under 1 min.

cfg_clk_out report
------------------

``scripts/cfg_clk_out_timing.tcl`` gives the figures of the cfg_clk_out
table in the integration notes (Mezdra-PSRX integration notes,
cfg_clk_out). It times SS, TT and FF in a session each, with the functional
constraints and the SPEF, as the clock report does. Each session prints the
early and late rising edge of cfg_clk_out at its port, the mean, earliest
and latest arrival of the cfg_clk registers, and the port's lag behind that
mean, in ps from the edge at the core_clk port. The registers are the
rising-edge flops of cfg_clk, each at the midpoint of its early and late
arrival. Latches, macros and registers that drive a clock are left out.

The report has no limit, so ``make cfg_clk_out_report`` runs it outside
``make checks``. It writes ``build/checks/cfg_clk_out.txt`` and ends with
``CFG_CLK_OUT PASS`` only when every figure was read. A missing database,
SPEF or constraints file, a missing cfg_clk_out port or clock, a cfg_clk
without registers and an arrival that the timer does not give all fail. The
timer takes a generated clock that its master does not reach as ideal, with
its edge at 0 ps, so cfg_clk must also reach its source after the core_clk
port edge, and cfg_clk_out its port after that.

``make cfg_clk_out_report_selftest`` feeds it a database and a SPEF that do
not exist, and at FF constraints without the cfg_clk_out generated clock and
constraints that disable the cfg_clk_out port buffer. All four were seen to
fail with their own messages. The last one passed, with cfg_clk_out at
0.0 ps, until the script compared each clock with its master. On the routed
database of run psrx_release_6052ca8 the report passes at every corner. With
four threads the three sessions took about 40 s and the selftest about 25 s.

Cells by unit
-------------

``scripts/cells_by_unit.py`` gives the table of cells by unit in the plan
(Mezdra-PSRX plan, Size). It reads the synthesized netlist, the final DEF
and netlist, the list of hold buffers and the kit's cell LEF, and counts
each top-level instance's cells by the rule that the plan gives, then the
cells that later steps added, by kind. It has no limit, so ``make
cells_by_unit`` runs it outside ``make checks``. It prints no table and
fails when the rows do not add up to the cells of the netlist and the
layout, or to the totals of the sign-off report where there is one, when the
layout and the final netlist hold different cells, or when an added cell is
of no known kind. ``make cells_by_unit_selftest`` feeds it a DEF cut off
inside its components and one that has lost a standard cell, and both were
seen to fail. On the routed database of run psrx_release_6052ca8 it gives
72,919 synthesized and 85,285 placed standard cells, as sign-off does.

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

Each flop's place is checked as well. Each chain loads a 12-bit
maximal-length sequence, the clock stops at twelve successive cycles and
every flop's QN is read at each stop by its netlist name, so each place in a
chain of up to 4,095 flops holds a code of its own. The codes that the
chain list and the scan description predict must both match, and a flop in
the wrong place fails with ``FAIL scan: chain C place P flop NAME holds X,
expected Y``.

The selftest ties the first stitched SI in a copy of the netlist to 0,
gives chain 5 one flop too many in a copy of the chain list, and swaps two
neighbouring flops of chain 3 in another copy, which only the place check
catches. All three fail.

Scan description
----------------

The hand-off's scan description (``psrx.scandef``) is written from the
final database by tracing each chain backward from its scan_out port:
through the port buffer and the scan_out gate to the last flop, from each
flop's SI and each latch's D to the driving QN or Q, through buffers and
pairs of inverters, to the scan_in port. It is DEF's SCANCHAINS section, one
partition a chain, with flops as ``( IN SI ) ( OUT QN )`` and lockup latches
as ``( IN D ) ( OUT Q )``. A comment block for each chain gives its segments
between latches with the tree's root, the functional clock that it carries,
scan_clk in shift and the capturing edge (rising for the flops; the latches
are open while their clock is low). The script fails on a trace it cannot
finish, a flop or latch on no chain, a loop, a difference from the chain
list, a passage between trees without a latch, and a latch that is not
clocked from the launching flop's clock net as stitched, the net where the
tree builder started. Its selftest bypasses one latch and moves another
onto a clock net of another tree in a copy of the database, and swaps two
flops in a copy of the chain list. All three fail.

Spare cells
-----------

ECO 3 places spare clusters on the 1 GHz grade and writes their list,
``spares.tsv`` in the layout's folder: comment lines, a header with the
columns ``instance`` and ``master`` among others, then one row a cell. ECO 4
writes its own list without the spares that it uses. The scripts take the
list through ``CHECK_SPARES``, which is empty by default, so a layout without
spares is checked exactly as before. A list that is named must be readable
and name each instance once. An empty list, a missing one or a repeated row
fails every script.

Every script holds each listed cell to what a spare is:

- It is in the layout as its listed master.
- Every input is on a net that a tie cell drives, and every output is open.
- A listed tie cell feeds listed spares only.

An SDFH flop that is not listed must take SI from a chain, because one with
SI tied or open is a spare left off the list. So a listed spare on a chain or
a clock net fails each script, and so does a spare flop missing from the
list. On top of this, each leaves the listed cells out of its own count:

.. list-table::
   :header-rows: 1

   * - Script
     - Listed cells are left out of
     - Fails in addition on
   * - ``hold_report``
     - Hold buffers and the standard-cell area
     - A listed cell on the hold buffer list, and a session report without
       the spare figures
   * - ``clock_report``
     - Register clock pins and each domain's sinks
     - Any pin of a listed cell on a clock net
   * - ``vt_report``
     - The counts by threshold voltage (the spares' own are printed)
     - Only the rules above, read from the DEF's nets
   * - ``scan_description``
     - The flops that must be on a chain
     - A listed flop that a chain trace reaches
   * - ``scan_shift``
     - The flops that must be on a chain
     - A listed flop in the chain list or the scan description, and an SDFH
       flop of the netlist that is in neither the list nor the chain list
   * - ``check_floorplan``
     - ``chain_cover`` and ``scan_enable``
     - ``spares_off_chains``, ``spare_cells``, and ``spare_list`` when the
       list cannot be read

The scan shift bench itself is unchanged. ``scan_places.py`` reads the final
netlist as well when a list is given, and a spare fault fails the run as a
misplaced flop does.

On a final layout the floorplan check also prints the utilization of the
core without fill and decap, once without the listed spares and once with
them, beside the floorplan figure after the scan swap. The grade's final
database is already fuller than its floorplan, because the tree, the hold
buffers and the repair were added after it.

Targets
~~~~~~~

``scripts/spares_checks.mk`` runs the scripts on ECO 3's layout:

- ``make -k psrx_1g_spares_checks`` runs ``checks`` on
  ``build/psrx_1g_spares`` with the grade's RTL, constraints, settings and
  hold class limit, and writes to ``build/checks_1g_spares``.
- ``make psrx_1g_spares_check_floorplan`` runs the grade's floorplan check
  on the final DEF, with rows named ``check_floorplan_1g_spares``.
- ``make psrx_1g_spares_selftest`` must see five bad lists fail, made from
  the good one: a spare flop left off (scan description), a flop of chain 0
  added (scan description, clock report at FF, vt report and floorplan
  check), the first hold buffer added (hold report), a list of comments only
  (vt report) and a missing file (floorplan check).

The layout, the list and the output folder are ``SPARES_LAYOUT``,
``SPARES_LIST`` and ``SPARES_CHECKS``. The chain list and hold buffer list
are the layout's own where it has them and else the grade's
(``SPARES_BASE``), and ``SPARES_RTL`` and ``SPARES_SYNTH_NETLIST`` name the
source and synthesized netlist. ECO 4 runs the same targets with its own
folder, list and patched source. None of these targets has a database as a
prerequisite, so they never rebuild a layout, and a missing one fails the
scripts.

Results on ECO 3's layout
~~~~~~~~~~~~~~~~~~~~~~~~~

With the list of 155 clusters (1,550 cells, 185.3 um2) every script passes,
and every figure that the spares could touch matches release 1.4's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 3, spares left out
   * - Hold buffers
     - 2,795, 230.145 of 13,473.320 um2 (1.71%)
     - 2,795, 230.145 of 13,473.451 um2 (1.71%)
   * - SLVT share
     - 7.74%
     - 7.74% (6,419 of 82,930 cells)
   * - Register clock pins
     - 17,355
     - 17,355, and 155 spare flops on no clock net
   * - Chains
     - 16 of 1,083 to 1,084 flops, 17,336 flops
     - The same, and 155 spare flops on none
   * - Utilization of the core
     - 56.23% at the floorplan, 57.50% final
     - 57.50% final without spares, 57.78% with them

The 0.131 um2 of standard cells beyond release 1.4 are the three tie cells
that ECO 3 gives the constant outputs' buffers, which are not spares. Without
the list the same layout fails the scan description (155 flops on no chain)
and the floorplan check (``chain_cover`` and ``scan_enable``).

Results at placement
--------------------

The layout scripts were also run on the stitched placement of run
psrx_release_6052ca8 (``6_scan_stitch``), which has no clock tree, no SPEF
and no hold buffers (``make -k hold_report clock_report
CHECK_DB=build/psrx/6_scan_stitch.odb HOLD_BUFFER_LIST=`` with a CHECKS
folder of its own). The reset simulation reads the RTL and the synthesized
netlist at any stage, and the scan shift reads the stitch's chain list, so
their rows are those of ``make checks`` on the routed database of the same
run.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - hold_report
     - Fails. Worst hold -12.6 ps at SS, -13.3 ps at TT and -12.0 ps at FF
       in both modes, with ideal clocks and no hold buffers yet. At every
       corner the worst path starts at a scan_in port with zero minimum
       delay. The SRAM macro pins reach -9.4 ps at FF, and the reset
       synchronizers -11.7 ps in shift at FF.
   * - clock_report
     - Fails: no clock tree in the database.
   * - vt_report
     - Passes: 5.06% SLVT (3,897 of 77,060 cells).
   * - reset_sim, RTL
     - Passes, with 1,156 rising edges of cfg_clk_out after the restart.
   * - reset_sim, netlist
     - Passes on the synthesized netlist, with 1,156 rising edges of
       cfg_clk_out after the restart.
   * - scan_shift
     - Passes on the final netlist: 16 chains of 1,073 to 1,075 flops, the
       six chains of odd length inverting, and 1,139 to 1,141 bits compared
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

The export and the readback of the constraints time the handed-off
database (the hand-off's build folder). Until the 1 GHz grade they took
release 1.1's database for every hand-off, so the written constraints of
releases 1.2 and 1.3 picked their reference registers there; with release
1.1's clock tree kept by both ECOs this stayed within 0.53 ps of their own
flow, but on the grade, whose trees are new, the shift figures missed the
flow's by 4.04 ps at SS and 2.13 ps at FF, and the check failed as it
should. Timed on the grade's own database they agree within 0.05 ps.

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

Results
~~~~~~~

Both checks read the folder that ``make handoff`` writes. Their results on
the hand-off of run psrx_release_6052ca8 are in the record of that run.

Stand-in runs, kept as selftest evidence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before ``make handoff`` existed, the checks were tried on a stand-in folder
of an earlier final database's files (``9_final.v``, ``9_final.def``, one
``9_final.spef`` under each corner's name, and the views stage's LEF and
Liberty). These runs are kept only because they show ``check_handoff_sdc``
failing on both properties above, as a selftest would. Their slack figures
belong to that earlier database and are not repeated here.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Result
   * - Written by the timer in a session of slow and fast, constraints read
       before the parasitics
     - Fails at TT and FF in both modes. The sessions stop at the first
       ``set_driving_cell``, which names the slow library.
   * - The same, with ``-library`` removed
     - Passes. Every compared figure agrees to 0.00 ps.
   * - Written in a session of SS, TT and FF with the parasitics read
       first, with ``-library`` removed
     - Fails. Shift setup is 3.00 ps below the flow's report at SS and
       1.44 ps below it at FF, because the shift budgets refer to another
       register.

In the last set the worst shift setup path runs from scan_clk to the output
cfg_clk_out, and its required time follows the reference register's clock
arrival. The flow's report then referred to a register picked before
extraction, and the written constraints to one that the clock reaches
3.01 ps earlier at SS and 1.44 ps earlier at FF. The final stage now reads
each mode's constraints after the parasitics, as sign-off and the hand-off
constraints do, so both pick the same reference registers.

The export later still loaded SS, TT and FF together, while the flow's
final report loads SS and FF. The reference register of a budget is the
one whose distance from the mean arrival is smallest over the corners
loaded, so the two picked different registers on release 1.3's database,
and its hand-off again from its own database (hand-off 1.3.1) missed the
flow's shift figures by 2.19 ps at SS and 1.41 ps at FF. The export now
loads SS and FF, as the flow does, and every figure of that hand-off and of
the grade's agrees to 0.00 ps. The readback at TT then only checks that the
file reads without a fault and that check_setup finds what the project's
constraints give (runs/psrx_handoff_1.3.1.rst).

With four threads each timing session took 4 to 6 s and the six about half
a minute. The pin check took 6 s, and the selftests 20 s (constraints) and
15 s (pins).
