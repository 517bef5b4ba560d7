Release run of psrx_1g_spares, ECO 3 on the 1 GHz grade, commit a0dde93
=======================================================================

Release 1.5 is release 1.4 with spare cells in its base layers: 155 spare
clusters on the free sites of release 1.4's final database, a tie of its
own for three of the four constant outputs' buffers, and the tie nets
routed incrementally (Mezdra-PSRX plan, Spare cells and metal-only ECO).
It was built from a fresh clone of commit a0dde93 with an empty build
folder and the locked limits beside it, with nothing changed in the clone
during the run. The run took, in this order:

- ``make psrx_1g_spares_signoff THREADS=4 SIGNOFF_CORES=8
  SIGNOFF_FLAGS=--release``: release 1.1's flow from synthesis to the GDS
  and the views, ECO 1, ECO 2, the grade and ECO 3, the check of the final
  DEFs of releases 1.1 to 1.5 by SHA-256 (``make release_defs``), the
  sign-off command with the release bars on ECO 3
  (signoff/psrx_1g_spares.toml), and the project's scripts on its
  database (``make -k psrx_1g_spares_signoff_checks``).
- ``make -k psrx_1g_spares_handoff_checks psrx_1g_spares_handoff_selftest
  psrx_1g_spares_picture``.

The run went from 00:27 to 01:32 (the five builds to about 00:45), and the
hand-off steps and the picture to 01:35, each with exit 0. Two development
runs shared the machine: a sign-off of ECO 4 and a hand-off of release 1.3.

Its runs/signoff.csv held ECO 3's figures from a recording run on a
development build of the same database (psrx_1g_spares_record_87b4764 in
runs/runs.csv).

Final DEFs (SHA-256), each equal to runs/release_defs.sha256: release 1.1
a4f9570a..., release 1.2 1ccb55a0..., release 1.3 1937f0e6..., release 1.4
fc697d06..., release 1.5 e3407b16... The last equals the development
builds' at four and at eight threads.

Verdict
-------

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         2 of 2 items passed, 3 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  design       14 of 14 items passed, 248 s
   PASS  bench        18 of 18 items passed, 306 s
   PASS  coverage     11 of 11 items passed, 343 s
   PASS  frozen       8 of 8 items passed, 416 s
   PASS  placement    4 of 4 items passed, 713 s
   PASS  lvs          7 of 7 items passed, 792 s
   PASS  grid         7 of 7 items passed, 957 s
   PASS  electrical   13 of 13 items passed, 1016 s
   PASS  parasitics   3 of 3 items passed, 1019 s
   PASS  slack        36 of 36 items passed, 1023 s
   PASS  corners      11 of 11 items passed, 1023 s
   PASS  equiv        6 of 6 items passed, 1363 s
   PASS  power        6 of 6 items passed, 1367 s
   PASS  gatesim      24 of 24 items passed, 1744 s
   PASS  macros       15 of 15 items passed, 1791 s
   PASS  exceptions   3 of 3 items passed, 1854 s
   PASS  constrained  19 of 19 items passed, 1854 s
   PASS  clocks       19 of 19 items passed, 1854 s
   PASS  sdc          23 of 23 items passed, 1854 s
   PASS  rtl          7 of 7 items passed, 2008 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  routing      6 of 6 items passed, 2326 s
   PASS  mutants      2 of 2 items passed, 2496 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 291 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_1g_spares: 32 passed; not applicable: antenna, levels

Release 1.5 is signed off. The frozen check held ports, pins, pin order,
outline, placement, clock tree and logic to release 1.4's final DEF, with
the 155 spare flops listed under except (the logic and clock-tree items
take them as added registers; their clock, scan enable, scan input and
data are tied low). A development sign-off before that entry failed
frozen on exactly those 155 flops and nothing else.

Spares
------

From ECO 3's report (build/psrx_1g_spares/spares_report.txt):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - SDFHx1 (low Vt, the design's scan flop)
     - 155
     - 56.50
   * - AOI22x1, OAI22x1
     - 155 each
     - 22.60 each
   * - NAND2x1, NOR2x1
     - 155 each
     - 13.56 each
   * - XOR2x2 / XNOR2x2
     - 78 / 77
     - 12.51 / 12.35
   * - BUFx2
     - 155
     - 11.30
   * - INVx1, TIELOx1, TIEHIx1
     - 155 each
     - 6.78 each
   * - All
     - 1,550
     - 185.31

- 146 clusters on the 17 um grid and 9 around the configuration port's
  slave; 18 within 30 um of its flops. The widest cluster spreads 6.2 um.
- Clusters by the unit nearest their flop: u_turbo_decoder 54, u_frontend
  35, u_backend 26, u_idft 14, u_config 13, u_softbit_in 5, u_softbit_out
  3, u_clock_reset 2, u_fe_port 2, u_decoded_out 1.
- Utilization of the final database (the floorplan check): 57.50% of the
  core without the listed spares, 57.78% with them; 56.23% at the
  floorplan after the scan swap, which ECO 3 does not change.
- The three port ties (TIELOx1, low Vt, 0.13 um2) are not spares.
  bresp[0]'s buffer keeps release 1.4's tie.

Changes against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.4 (psrx_release_74e75c3)
     - Release 1.5
   * - Cells added, removed, resized, moved
     - 
     - 1,553 added (1,550 spares, 3 port ties), 0, 0, 0
   * - Nets routed again
     - 
     - 410: the 310 cluster tie nets, the 3 new port tie nets, the shared
       tie net, and 96 neighbours that the router moved
   * - Setup, func, SS / TT / FF
     - +33.2 / +174.2 / +222.8 ps
     - +33.2 / +174.2 / +222.8 ps
   * - Setup, shift, SS
     - +1,555.7 ps
     - +1,553.3 ps
   * - Hold, both modes, SS / TT / FF
     - +24.1 / +14.1 / +5.9 ps
     - +24.1 / +14.1 / +5.9 ps
   * - Cell area
     - 13,213 um2
     - 13,398.8 um2
   * - Placed cells
     - 82,927
     - 84,480
   * - Power at the workload, TT
     - 90.57 mW
     - 90.575 mW
   * - IR drop, worst rail
     - 2.52% (17.6 mV)
     - 2.515% (17.6 mV)
   * - Clock slew
     - 42.2 ps
     - 42.2 ps
   * - Hold buffers (hold report)
     - 2,795, 1.71%
     - 2,795, 1.71%, the 155 spare buffers left out
   * - Scan steps within one tree
     - 150 hold buffers
     - 150
   * - SLVT share
     - 7.74%
     - 7.74% (6,419 of 82,930 cells)
   * - Skew and insertion at SS (clock report)
     - core_clk 43.3 / 281.7, cfg_clk 12.4 / 285.1, scan_clk 47.9 /
       269.3 ps
     - the same; 17,355 register clock pins, the spare flops left out

The predictions of the plan held: setup and hold within 2 ps and 1 ps
(0.0 ps in func, 2.4 ps less in shift setup), utilization 57.5% to 57.8%.

Project scripts
---------------

``make psrx_1g_spares_signoff_checks`` passed: HOLD PASS, CLOCK PASS in all
six sessions, VT PASS, the reset simulation on RTL and netlist, SCAN
DESCRIPTION PASS and the scan shift through all 16 chains (1,083 to 1,084
flops), the floorplan check with the spare list (CHECK_FLOORPLAN PASS, 155
of 155 spare flops on no chain, 17,336 of 17,336 scan flops on a chain),
the pins against release 1.3's DEF and both parts' constraints. The spare
selftest saw all five bad lists fail: a spare flop left off the list
(the scan description), a chain flop added to it (scan description, clock
report, VT report, floorplan check), a hold buffer added (hold report), a
list of comments only and a missing list.

Hand-off
--------

``make psrx_1g_spares_handoff`` wrote 17 files, the 16 of release 1.4's
hand-off and the spare list (psrx_spares.tsv); its manifest is
runs/psrx_release_a0dde93_manifest.txt. Both checks passed:
check_handoff_sdc within 0.05 ps of the flow's figures in both modes (this
commit's export still loads SS, TT and FF), check_handoff_pins with every
pin equal. Every selftest failed on its bad inputs.

Layout picture: runs/psrx_1g_spares_route.png (``make
psrx_1g_spares_picture``).

Not checked
-----------

- Antenna: the kit has no rules.
- DRC is judged on 144 of the die's 720 windows, as the command does at
  this size; the spares fall in all of them only by chance.
- The SRAMs' figures rest on their typical-only views.
