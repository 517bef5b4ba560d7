# 1 GHz SPEED GRADE
# Read after flow/settings.tcl when the 1 GHz grade is built (PART_SETTINGS);
# everything not set here is the 900 MHz part's.

# UTILIZATION
# The outline is release 1.3's (frozen_core), so the core holds what the
# grade's own netlist gives. The floorplan check holds the grade to the
# utilization of its first synthesis at 1.000 ns after the scan swap.
set core_utilization 0.5624

# PINS
# Every signal pin stays, fixed, where release 1.3's final DEF has it, so
# that the grade drops into the 900 MHz part's place. No later stage moves a
# port.
set pin_places flow/psrx_1g_pins.txt

# SCAN ORDER AND SHIFT HOLD
# Shift-mode hold is repaired on extracted wires only: after the order and on
# the global routes the repairs leave it alone, and the routed database's
# repair (hold_margin_routed) mends it. In a full build of the grade that
# repaired shift hold after the order (margin 0) and on the global
# routes (margin 5), the 441 hold buffers on scan steps within one tree
# served endpoints that ended at +11 to +43 ps at FF (median +23 ps), two to
# five times the margins: the estimates read those steps' misses too large.
set shift_hold_on_estimates 0
# The order's bound for a step predicted safe without buffers, ps.
set scan_order_bound 8
# Only a synchronizer's first stage (a flop whose D comes from a port or
# from another clock tree) keeps its second stage right behind it, so that a
# first stage feeds nothing but its second stage. A delay line's flops go
# with their own leaves: in the development build of commit a5f0565 the
# delay-line followers made 261 of the 927 steps between two leaves of one
# tree, and 123 of the 290 steps that the routed database's repair had to
# buffer (below 8 ps at FF on extracted wires). With this rule the order
# makes 508 steps between leaves from the same tree database.
set scan_follow_first_stages 1
