# 1 GHz SPEED GRADE
# Read after flow/settings.tcl when the 1 GHz grade is built (PART_SETTINGS);
# everything not set here is the 900 MHz part's.

# UTILIZATION
# The outline is release 1.3's (frozen_core), so the core holds what the
# grade's own netlist gives. The floorplan check holds the grade to the
# utilization of its first synthesis at 1.000 ns after the scan swap.
set core_utilization 0.560

# PINS
# Every signal pin stays, fixed, where release 1.3's final DEF has it, so
# that the grade drops into the 900 MHz part's place. No later stage moves a
# port.
set pin_places flow/psrx_1g_pins.txt

# SCAN ORDER
# Hold margin of the repair after the chains are ordered by clock leaf, and
# the order's bound for a step predicted safe without buffers.
set scan_order_hold_margin 8
