Equivalence of the stitched netlist
===================================

The stitched, repaired and legalized netlist of the first placements (RTL
aa5d4ac, 127,477 cells) is proved equal to the RTL in functional mode, with
scan_en held low and scan_out left out of both sides.

The first job went from the RTL straight to the stitched netlist and ended
inconclusive twice, each time at its budget:

::

   diagnosis: 693 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end
   of its wall budget; no-proof no relation between the registers was found

Three causes came out, one after another:

- The synthesis stages, which guide the search, named the macros without
  defining them, and the checker left them all out. The boxes are now
  appended to each stage (on the temporary top the proof fell from 227 s to
  55 s).
- The job named no reset, so the candidate could start where the golden
  cannot. The four resets are now held low for 80 cycles, and registers
  without a reset may start as the reset leaves them.
- The reference holds x where the RTL reads past the end of an array
  (``x Const``, ``x Index`` in its findings), and under ``golden_x: free``
  the netlist had to match every value of each x. The job now takes
  ``dont_care``, as the findings ask.

The proof also runs in two steps now: the RTL against the synthesized netlist
with the stages as hints, then the synthesized netlist against the stitched
one, whose registers keep their names.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Wall time
   * - RTL to stitched netlist, no reset, ``golden_x: free``
     - inconclusive
     - 20 min (budget)
   * - The same with the resets held
     - inconclusive
     - 40 min (budget)
   * - RTL to synthesized netlist, ``dont_care``
     - equivalent
     - 82 s
   * - Synthesized to stitched netlist
     - equivalent
     - 8 s

Not checked
-----------

Shift mode, the scan chains and the lockup latches are outside this proof,
which holds scan_en at 0. Glitches on clocks and resets are not looked for
(``control_rule`` is off with four clocks).
