Power grid and static IR drop of psrx
=====================================

The first full sign-off run on a routed database of the final RTL (run
psrx_signoff_35f39c0, commit 35f39c0) passed every check but two:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.2536 % (at most 3), 29.8 mV at u_frontend.u_ingress.g_buffer[0].u_buffer.u_macro
           fail drop/VSS: 7.643 % (at most 3), 53.5 mV at u_frontend.u_ingress.g_buffer[1].u_buffer.u_macro
   OPEN  drc          3 of 4 items passed
           fail rule/M6.W.2: 138 of 'Max. vertical width of M6 : 640nm' at (90.06, 147.16) ...

Both came from the stacked vias that bring the M8 mesh down to the M5 straps.

Blocked stacks
--------------

The drop was not local: the median standard cell saw 11 mV on VDD but 22 mV
on VSS, and VSS was worse everywhere. M6 and M8 both run across, and the
stack from an M5 strap to an M8 strap needs a pad on M6 under the M8 strap.
With M8 at a 20 um pitch and M6 at 5.4 um, an M6 strap of the other net lay
under some M8 straps and took every stack along them. At the M8 centrelines
of the old grid, VDD at y = 7.16 + 20k cleared the M6 straps, while the VSS
strap at 29.76 um had the VDD M6 strap at 30.66 um under it, and so on for
one VSS strap in five.

The M8 pairs now repeat every four M6 periods (21.6 um) and sit in the
4.7 um gap between two M6 pairs, 0.26 um from each, so every M8 strap has
its stacks. The mesh also comes down onto the macros' own M5 straps.

Tall M6 pads
------------

The marker places of M6.W.2 are the crossings of M5 straps and M8 straps:
each stack under the 1.6 um M8 strap had a full-height array of cuts and an
M6 pad 1.57 um tall, against the deck's 640 nm. The stacks now keep two rows
of cuts, and their M6 pads are 134 nm tall.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - VDD worst
     - VSS worst
     - Cells, VDD median / worst
     - Cells, VSS median / worst
     - M6.W.2
   * - psrx_signoff_35f39c0
     - 29.8 mV (4.25%)
     - 53.5 mV (7.64%)
     - 10.9 / 29.8 mV
     - 22.0 / 53.5 mV
     - 138 markers
   * - psrx_signoff_e0c7eb4
     - 22.0 mV (3.14%)
     - 24.3 mV (3.47%)
     - 7.8 / 15.0 mV
     - 8.4 / 16.0 mV
     - none
   * - psrx_signoff_49ec1bd
     - 14.5 mV (2.08%)
     - 15.9 mV (2.27%)
     - cells at most 14.5 mV
     - cells at most 15.3 mV
     - none

After the change every standard cell is within 2.3%, and the worst points
are the SRAMs. Sign-off draws each macro's current (3 to 5 mW from the
plan's figures) at the macro's centre, and the IDFT memory at (113.12,
44.06) um reads 22.0 and 24.3 mV where the cells around it read 12 to 15 mV.
The nearest core-pitch M5 straps stand 1.3 to 1.5 um from that point, and
the current runs along one 0.096 um M4 rail and 0.12 um straps to the next
M6 and M8 crossings. Commit 49ec1bd makes the M5 straps over the macros
three times as dense (1.8 um pitch), and the drop at the IDFT memory falls to
15.9 mV, near that of the cells: both rails pass with 2.08% and 2.27%.
