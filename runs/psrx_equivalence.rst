Equivalence of the stitched netlist
===================================

The stitched, repaired and legalized netlist is proved equal to the RTL in
functional mode, with scan_en held low and scan_out left out of both sides.
The job and its settings are described with the tools (tools/README.rst).

The first job went from the RTL straight to the stitched netlist of RTL
aa5d4ac (127,477 cells) and ended without an answer twice, each time at its
budget, with 693 registers of the reference left without a partner. Three
causes came out, one after another:

- The synthesis stages, which guide the search, named the macros without
  defining them, and the checker left them all out. The macro boxes are now
  appended to each stage; on the temporary top the proof fell from 227 s to
  55 s.
- The job named no reset, so the netlist could start in a state that the RTL
  never reaches. The four resets are now held low for 80 cycles, and
  registers without a reset may start as the reset leaves them.
- The reference holds unknown values where the RTL reads past the end of an
  array, and the job made the netlist match every value of each. It now lets
  such a value be whatever the netlist gives, as the reference's own findings
  ask.

The proof also runs in two steps now: the RTL against the synthesized netlist
with the stages as hints, then the synthesized netlist against the stitched
one, whose registers keep their names.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Wall time
   * - RTL to stitched netlist, no reset
     - no answer
     - 20 min (budget)
   * - The same with the resets held
     - no answer
     - 40 min (budget)
   * - RTL to synthesized netlist, unknowns free to match
     - equivalent
     - 82 s
   * - Synthesized to stitched netlist
     - equivalent
     - 8 s

On RTL ea1e29e (76,178 cells) the two steps took 51 s and 6 s.

Not checked
-----------

Shift mode, the scan chains and the lockup latches are outside this proof,
which holds scan_en at 0. Glitches on clocks and resets are not looked for,
since the proof runs with four clocks.
