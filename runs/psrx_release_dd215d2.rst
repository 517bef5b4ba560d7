Release run of release 1.8, both parts, commit dd215d2
======================================================

Release 1.8 is release 1.7 with a second repair of the RTL in both parts:
the flush of a subframe that ends at the ingress marks its held symbols as
dropped and the next subframe takes its number again, and the scheduler
keeps nine stale tags in place of one (eco/rtl_repair2.patch, with the
bench patch eco/tb_repair2.patch). Both parts were laid out afresh with
release 1.7's flow.

The run used a fresh clone of commit dd215d2 with an empty build folder,
the locked limits beside it and nothing changed in the clone during the
run. A script outside the clone hashed both patched copies and both final
DEFs every two minutes through the run: 58 samples of the 900 MHz part's
DEF and 56 of the grade's, each always the same. It took:

- ``make signoff THREADS=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``: both
  patched copies, both layouts to GDS and views, the sign-off command with
  the release bars on each part side by side (signoff/psrx_18.toml,
  signoff/psrx_1g_18.toml), and the project's scripts on each database.
  01:59 to 03:56, 117 minutes; both layouts were done by 02:08. The memory
  in use, sampled every two minutes, peaked at 36 GB of 47 GB.
- ``make psrx_18_picture psrx_1g_18_picture psrx_18_handoff_checks
  psrx_1g_18_handoff_checks psrx_18_handoff_selftest
  psrx_1g_18_handoff_selftest``: 03:56 to 04:00.

Both final DEFs equal those of the development build of the same inputs,
whose figure checks recorded runs/signoff.csv: 900 MHz part
6600b44499e856fb..., grade with spares 9c13d5bd1f441f43....

Verdicts
--------

Excerpt of the sign-off command's reports (build/signoff_full_18 and
build/signoff_full_1g_18). The checks left out here passed, as the last
lines count.

::

   psrx_18
   PASS  bench        18 of 18 items passed
   PASS  coverage     11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 463 of 54646 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS psrx_18: 31 passed; not applicable: frozen, antenna, levels

   psrx_1g_18
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 506 of 54649 compare points rest on 20000 random cycles
   PASS  frozen       8 of 8 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS psrx_1g_18: 32 passed; not applicable: antenna, levels

The faults check caught each planted fault by its named run, the second
repair's two among them:

::

   repair2_flush_unwired : caught by bench:run/test=over_limit.held_symbols
   repair2_one_stale_tag : caught by bench:run/test=descriptor_reset.reset_order.drop_count_reset.stale_drops

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 900 MHz part
     - 1 GHz grade
     - Release 1.7, part / grade
   * - Setup, func SS / TT / FF, ps
     - +69.6 / +244.3 / +293.7
     - +71.2 / +243.0 / +284.2
     - +57.5 / +35.1 at SS
   * - Setup, shift SS, ps
     - +1,555.0
     - +1,566.9
     - +1,548.9 / +1,553.5
   * - Hold, SS / TT / FF, ps
     - +18.2 / +10.0 / +2.5
     - +17.3 / +11.6 / +5.8
     - +5.6 / +5.2 at FF
   * - Decode cycles (fast HARQ memory)
     - 89,540 (88,745)
     - 88,084 (87,279)
     - the same
   * - Power at TT, mW
     - 82.42
     - 91.52
     - 82.55 / 91.46
   * - Static IR drop
     - 2.18% (15.2 mV)
     - 2.76% (19.3 mV)
     - 2.31% / 2.53%
   * - Cell area, um2; placed cells
     - 13,439; 84,266
     - 13,777 with the spares; 87,353
     - 13,430.9; 83,626 / 13,599.9; 86,083
   * - Coverage, lines / branches
     - 96.1% / 98.0%
     - 96.1% / 98.0%
     - the same
   * - Mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - Hold buffers (project report); on scan steps in one tree
     - 3,342, 2.01%; 148
     - 4,022, 2.38%; 200
     - 3,058, 1.89%; 131 / 3,697, 2.26%; 145
   * - Skew at SS, core_clk (project report)
     - 34.3 ps
     - 50.4 ps
     - 46.9 / 44.6 ps
   * - SLVT share (project report)
     - 6.31%
     - 8.67%
     - 6.79% / 7.61%

The worst hold of the 900 MHz part, +2.5 ps at FF in both modes, is a scan
step inside the demapper (s4_high[13] to the scan input of
s5_product[23]). The project's hold report gives +7.0 ps at FF in func and
+3.7 ps in shift, on a port. The
grade's cell area rose by 177 um2 against release 1.7, the 900 MHz part's
by 8 um2; the grade's hold buffers rose by 325.

Mutants
-------

Both parts draw the same mutants, and the draw is release 1.1's (testbench
README of the patched copy, Mutant check). The survivors are 4 and 23 over
all modules and 94, 105, 107 and 108 in control; 4, 23 and 107 are caught
by the back-end unit bench, and 94, 105 and 108 are the survivors that no
port shows. Release 1.7's survivor 11 is not drawn.

Project scripts
---------------

On the release run's databases (``make psrx_18_signoff_checks
psrx_1g_18_signoff_checks`` inside ``make signoff``): hold report PASS on
both, clock report PASS, SLVT 6.31% and 8.67%, reset simulation PASS on
RTL and netlist, scan description and shift PASS through all 16 chains
(1,105 to 1,106 flops; on the grade the 155 spare flops on none),
floorplan check with ``--final`` PASS (utilization after the scan swap
56.58% against 56.6% and 56.63% against 56.2%), the grade's spare selftest
failing on its five bad lists, and both parts' generated constraints equal
to the template's.

Hand-off
--------

Made in the release clone from the release run's databases: 16 files and
the manifest for the 900 MHz part, 17 and the manifest for the grade (its
spare list), each manifest naming commit dd215d2 with a clean work tree.
Both checks pass on both parts: the constraints read back alone give the
flow's figures within 0.00 ps at SS and FF in both modes, and the 618 pins
equal the LEF's and the DEF's. The hand-off selftests fail on their bad
inputs.

Pictures
--------

runs/psrx_18_route.png and runs/psrx_1g_18_route.png are the pictures that
this run drew.

Not checked
-----------

- No proof that the nine stale tags suffice or that the IDFT and the
  demapper hold values of at most two subframes received in full; both
  are argued in the plan.
- The decode = 0 variant of held_symbols ran as a scratch probe only.
- Antenna: the kit has no antenna rules.
