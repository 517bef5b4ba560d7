Decoder macro pairs
===================

On the RTL of commit ea1e29e (76,178 cells, 18,840 registers) the floorplan
check failed extrinsic X as well as extrinsic Y. The placer had put the logic
of both right above and below the back-to-back X and Y, between the two SISO
channels, and the logic of LLR B beside LLR A, 108 um from B's pins:

::

   FAIL pins_face_logic:u_turbo_decoder.u_extrinsic_x.u_macro: pin edge at x 189.3, its 217 cells centred at x 205.2
   OPEN pins_face_logic:u_turbo_decoder.u_extrinsic_y.u_macro: pin edge at x 230.0, its 238 cells centred at x 204.0
   PASS pins_face_logic:u_turbo_decoder.u_llr_b.u_macro: pin edge at x 257.8, its 111 cells centred at x 149.1

The logic of the four decoder macros falls in two places: the loading and
reading of the LLR memories, and the extrinsic crossbar. The macros now form
one facing pair around each: LLR A (MY) and LLR B (R0) around the first, then
LLR B and extrinsic X back to back, then extrinsic X (MY) and extrinsic Y (R0)
around the second, with the fabric strip east of Y. Every macro passes.

.. list-table::
   :header-rows: 1

   * - Arrangement (same RTL and constraints)
     - Floorplan check
     - func WNS (ns)
     - func TNS (ns)
   * - A | X Y | B, SISO channels on both sides of X and Y
     - X fails, Y open
     - -0.013
     - -0.088
   * - A | B X | Y, LLR pair and extrinsic pair
     - pass
     - -0.008
     - -0.028

The commit that made the change compared -66 ps from an older RTL; at the
same RTL the gain is 4.3 ps of WNS and 60 ps of TNS. The worst path in both is
a fabric-to-core FIFO word, not a decoder path.

The same run showed that the tap grid can drop taps into the pin-side
blockages, which the legalizer refuses (624 of them on this RTL). The
floorplan now removes those taps in both passes; the end cap at the row's end
beside the macro, 2 um away, serves that stretch of row.

Not checked
-----------

Only placement timing with ideal clocks was compared. An earlier arrangement
(LLR B facing LLR A across the dematcher, X facing Y) failed LLR B by 3 um on
the older RTL and was not tried again.
