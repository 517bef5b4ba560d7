Scan ports in functional mode
=============================

The functional constraints of commit 4c772d4 replaced the false paths on
scan_in and scan_out with a budget of 500 ps against core_clk. That closed
the open endpoints of the first placement, and the check_setup of both modes
came out clean. It also timed the chain heads and tails for the first time,
and they became the worst paths of the design:

::

   Startpoint: u_decoded_out.u_fifo.u_read_handshake.u_peer_sync.q[0]$_DFF_P_
   Endpoint: scan_out[14] (output port clocked by core_clk)
      147.39  497.32 ^ _233655_/Y (BUFx2_ASAP7_75t_L)
      127.64  624.95 ^ scan_out[14] (out)
                    -124.95   slack (VIOLATED)

Three causes showed in the paths and the chain report:

- The scan ports kept the places that pin placement gave them at the
  floorplan, before any chain existed, so some stood far from their chains.
- Each scan_out kept the BUFx2 port buffer that synthesis put behind the
  RTL's tie, and after the stitch that weak buffer drove 40 fF of wire.
- One chain ended on a synchronizer's first stage. The stitch kept two flops
  together only where one's output went straight to the other's D, but a
  DFFHQN holds its value inverted, so synthesis puts an inverter between the
  stages of every synchronizer. The floorplan check had the same blind spot,
  and passed that chain.

The stitch now follows up to two single-load inverters or buffers between
stages, removes the scan_out port buffers, and moves each chain's scan_in and
scan_out along the south edge under its first and last flop. The floorplan
check follows the same inverters and looks past the scan_out buffers.

.. list-table::
   :header-rows: 1

   * - Placement (RTL aa5d4ac, constraints 4c772d4)
     - func WNS (ns)
     - func TNS (ns)
     - Chains ending on a first stage
   * - Scan ports moved under the chain ends
     - -0.106
     - -0.231
     - 1
   * - Stages kept together through the inverter
     - -0.125
     - -0.300
     - 0
   * - scan_out port buffers removed
     - -0.029
     - -0.079
     - 0

The worst paths are still the scan ports (scan_out[14] and [15], then the
chain heads behind scan_in), with 16 to 29 ps to find. Repair after the clock
tree should close them; this flow ends before it.

Macro arrangement tried
-----------------------

One other arrangement of the decoder macros was placed to clear the open
floorplan item (extrinsic Y's pins away from its logic): LLR B facing LLR A
across the dematcher, and extrinsic X facing extrinsic Y across the SISO
logic, with A and X back to back. Y then passed, but LLR B failed instead:
its logic settled beside the macro, 13 um west of its pin edge. Since it moved
the fault rather than removing it, the first arrangement stays, and the item
stays open in tb/pending.

Not checked
-----------

The arrangement was compared on the floorplan check alone. Its timing came
from the run before the scan ports moved, which the scan paths dominated.
