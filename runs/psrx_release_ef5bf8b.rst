Release run of release 1.7, both parts, commit ef5bf8b
======================================================

The second release run of release 1.7 (the first is
runs/psrx_release_662c059.rst, whose repair, tests and figures this run
repeats). The grade failed the sign-off command's rtl check in the first
run and passed it when the check ran alone; this run repeats the whole
release on a fresh clone with nothing else on the machine.

The run used a fresh clone of commit ef5bf8b, whose inputs of both
databases equal 662c059's (the commits between change documents, run
records and pictures), with an empty build folder, the locked limits
beside it and nothing changed in the clone during the run. A script outside
the clone hashed both patched copies and both final DEFs every two minutes
through the run: 54 samples, all equal. It took:

- ``make signoff THREADS=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``: both
  patched copies, both layouts to GDS and views, the sign-off command with
  the release bars on each part side by side (signoff/psrx_17.toml,
  signoff/psrx_1g_17.toml), and the project's scripts on each database.
  20:58 to 22:44, 106 minutes; both layouts were done by 21:05. The memory
  in use peaked at 34.9 GB of 47 GB, with both sign-offs running.
- ``make psrx_17_picture psrx_1g_17_picture psrx_17_handoff_checks
  psrx_1g_17_handoff_checks psrx_17_handoff_selftest
  psrx_1g_17_handoff_selftest``: 22:44 to 22:52.

Both final DEFs equal the first run's and the recording run's: 900 MHz
part 5100daaf7b7918a9..., grade with spares d38c40dcd5b39f7c....

Verdicts
--------

Excerpt of the sign-off command's reports (build/signoff_full_17 and
build/signoff_full_1g_17); the times are those that the command prints. The
checks left out here passed, as the last lines count.

::

   psrx_17
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  bench        18 of 18 items passed, 2095 s
   PASS  coverage     11 of 11 items passed, 2171 s
   PASS  mutants      2 of 2 items passed, 4270 s
   PASS  gatesim      24 of 24 items passed, 3624 s
   PASS  equiv        6 of 6 items passed, 1859 s
   PASS  rtl          7 of 7 items passed, 2497 s
   PASS  crossings    8 of 8 items passed, 114 s
   N/A   frozen
   PASS  drc          3 of 3 items passed, 4008 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  slack        36 of 36 items passed, 1965 s
   PASS  faults       3 of 3 items passed, 991 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psrx_17: 31 passed; not applicable: frozen, antenna, levels

   psrx_1g_17
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        18 of 18 items passed, 2571 s
   PASS  coverage     11 of 11 items passed, 2498 s
   PASS  mutants      2 of 2 items passed, 4586 s
   PASS  gatesim      24 of 24 items passed, 3910 s
   PASS  equiv        6 of 6 items passed, 2381 s
   PASS  rtl          7 of 7 items passed, 4377 s
   PASS  crossings    8 of 8 items passed, 1713 s
   PASS  frozen       8 of 8 items passed, 188 s
   PASS  drc          3 of 3 items passed, 4331 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  slack        36 of 36 items passed, 2181 s
   PASS  faults       4 of 4 items passed, 1226 s
   PASS  record       19 of 19 items passed, 0 s
           note: not a full proof: 605 of 54418 compare points rest on 20000 random cycles
   SIGNOFF PASS psrx_1g_17: 32 passed; not applicable: antenna, levels

Both parts of release 1.7 are signed off. The grade's rtl check passed with
605 of its 54,418 compare points on 64 random runs of 20,000 cycles instead
of a proof (the 900 MHz part's has the same kind of note). In this run the
check took 4,377 s against 706 s alone, because it waited for free jobs
between its steps; the first run's failure (1,166 registers of the RTL and
1,177 of the netlist without a partner by name) did not recur, and its
cause was not traced. Every figure of the sign-off reports equals the first
run's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 900 MHz part
     - 1 GHz grade
   * - Setup, func SS / TT / FF, ps
     - +57.5 / +282.2 / +325.5
     - +35.1 / +234.2 / +272.5
   * - Setup, shift SS, ps
     - +1,548.9
     - +1,553.5
   * - Hold, SS / TT / FF, ps
     - +22.8 / +13.3 / +5.6
     - +23.6 / +12.5 / +5.2
   * - Decode cycles (fast HARQ memory)
     - 89,540 (88,745)
     - 88,084 (87,279)
   * - Power at TT, mW
     - 82.55
     - 91.46
   * - Static IR drop
     - 2.31% (16.2 mV)
     - 2.53% (17.7 mV)
   * - Cell area, um2; placed cells
     - 13,430.9; 83,626
     - 13,599.9; 86,083
   * - Coverage, lines / branches
     - 96.1% / 98.0%
     - 96.1% / 98.0%
   * - Mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - Hold buffers (project report); on scan steps in one tree
     - 3,058, 1.89%; 131
     - 3,697, 2.26%; 145
   * - Skew at SS, core_clk (project report)
     - 46.9 ps
     - 44.6 ps
   * - SLVT share (project report)
     - 6.79%
     - 7.61%

Mutants
-------

Both parts draw the same mutants. The survivors are 4, 11 and 23 over all
modules and 94, 105, 108 and 109 in control; 4, 23 and 108 are caught by the
back-end unit bench, 94, 105 and 109 are the survivors that no port shows
(testbench README of the patched copy, Mutant check). Survivor 11, crc_a
cleared in every idle cycle of the scheduler's decoding sequence, is new
with the repair; after this run ``make mutant_proofs`` proved on both
parts' copies that it changes no output (testbench README of the patched
copy, Mutants of the repaired RTL).

Project scripts
---------------

On the release run's databases (``make psrx_17_signoff_checks
psrx_1g_17_signoff_checks`` inside ``make signoff``): hold report PASS on
both, clock report PASS, SLVT 6.79% and 7.61%, reset simulation PASS on
RTL and netlist, scan description and shift PASS through all 16 chains
(1,098 to 1,100 flops; on the grade the 155 spare flops on none),
floorplan check with ``--final`` PASS, the grade's spare selftest failing
on its five bad lists, and both parts' generated constraints equal to the
template's.

Hand-off
--------

Made in the release clone from the release run's databases: 16 files for
the 900 MHz part and 17 for the grade (its spare list), each with a
manifest that names commit ef5bf8b and a clean work tree.
Both checks pass on both parts: the constraints read back alone give the
flow's figures at SS and FF in both modes, and the 618 pins equal the
LEF's and the DEF's. The hand-off selftests fail on their bad inputs.

Pictures
--------

runs/psrx_17_route.png and runs/psrx_1g_17_route.png, as committed, equal
byte for byte the pictures that this run drew.

Not checked
-----------

- The cause of the first run's rtl failure.
- No proof that the scheduler's refusal of a subframe while two receptions
  are open is unreachable without an RE-buffer overrun.
- Antenna: the kit has no antenna rules.
