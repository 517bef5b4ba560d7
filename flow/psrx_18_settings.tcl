# 900 MHZ PART, RELEASE 1.8
# Read after flow/settings.tcl when release 1.8 of the 900 MHz part is built
# (PART_SETTINGS). The part is laid out afresh from the repaired RTL with
# the grade's stages, in release 1.3's outline and pins.

# UTILIZATION
# The outline is release 1.3's (frozen_core), so the figure below sizes
# nothing. The floorplan check holds the part to the utilization of release
# 1.8's synthesis after the scan swap, 0.6% above release 1.7's with the
# second repair's logic.
set core_utilization 0.5658

# PINS
# Every signal pin stays, fixed, where release 1.3's final DEF has it.
set pin_places flow/psrx_1g_pins.txt

# SCAN ORDER AND SHIFT HOLD
# As for the grade (flow/psrx_1g_settings.tcl): shift hold is repaired on
# extracted wires only, the order keeps a step without buffers where its
# predicted hold is 8 ps or more, and only a synchronizer's first stage
# keeps its second stage right behind it.
set shift_hold_on_estimates 0
set scan_order_bound 8
set scan_follow_first_stages 1
