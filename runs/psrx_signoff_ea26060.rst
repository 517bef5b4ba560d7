Full sign-off of psrx after the soft-bit expectation fix, commit ea26060
========================================================================

The bench run resets found that after a fabric reset had cut a code block's
return, the soft-bit unpacker took the next packet before any subframe
expected one. Commit 41a8679 closes the scheduler's expectation in the cycle
of a fabric reset or a cancel (runs/rtl_changes.rst). The change is one more
term in the reset of one register, but it moved synthesis and so the whole
layout, so it was rebuilt and signed off again before the release.

A fresh clone of commit ea26060 was taken (the fix, and the views rebuilt from
its database) with an empty build folder and the locked limits beside it.
``make backend views`` took 8.6 minutes, and ``make signoff`` with
``SIGNOFF_FLAGS=--record`` then 74.3 minutes for the sign-off command with
eight cores and the project's scripts, with four threads for the flow. The
command renewed runs/signoff.csv, because the setup slack had moved by more
than the 22.2 ps (2% of the period) that the record allows.

Verdict
-------

::

   PASS  bench        17 of 17 items passed
   PASS  coverage     11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psrx: 30 passed; not applicable: frozen, antenna, levels, record

Every other check passed as well. The configuration of this commit held the
first two planted faults; the third came in a later commit and was run in a
faults-only run of its own (3 of 3 caught, 674 s with four cores).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (e49c548)
     - This run (ea26060)
   * - Setup slack, func, SS / TT / FF
     - +60.7 / +280.2 / +321.4 ps
     - +68.4 / +305.9 / +344.8 ps
   * - Hold slack, both modes, SS / TT / FF
     - +22.5 / +14.3 / +6.7 ps
     - +20.1 / +13.6 / +5.3 ps
   * - Setup slack, shift, SS (scan_clk to cfg_clk_out)
     - +4,300.7 ps (+1,547.7 ps)
     - +4,344.4 ps (+1,561.8 ps)
   * - Synthesized cells, placed standard cells
     - 73,115 and 84,991
     - 72,919 and 85,285
   * - Hold buffers (hold report)
     - 6,362, 3.81% of cell area
     - 6,655, 3.97% of cell area
   * - IR drop, VDD and VSS
     - 2.55% and 2.26%
     - 2.29% and 2.39%
   * - Power, workload_fast at TT
     - 82.0 mW
     - 82.0 mW
   * - Clock skew at SS, core_clk and cfg_clk (clock report)
     - 46.0 and 11.7 ps
     - 38.2 and 9.1 ps
   * - SLVT share
     - 5.47%
     - 6.04%
   * - DRC stock markers, 144 of 720 windows
     - 56,288
     - 54,260
   * - decode_cycles and decode_cycles_fast
     - 99,302 and 88,745
     - 99,302 and 88,745

The project's scripts (``make -k checks``) passed on the same database: hold
report func +18.8 / +13.2 / +5.7 ps and shift the same at SS / TT / FF, clock
report, SLVT share, the four-state reset simulation on the RTL and the
netlist, and the scan shift through all 16 chains (1,073 to 1,075 flops).

Not run or not judged
---------------------

- The bench of this commit does not yet hold the later checks of the
  reset_order run and of the back-end unit bench; the release run takes them.
- As in every run: SRAM paths rest on typical-only views, power and IR on
  the plan's macro figures, DRC on 144 of 720 windows, and 477 of 53,143
  compare points of the RTL check on 20,000 random cycles.
