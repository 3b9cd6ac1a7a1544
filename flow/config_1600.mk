# Vavau-DOA speed grade 1600 layout settings
#
# Release 1.1's settings, with only what the grade changes, stage by stage.
# The netlist is the patched copy synthesised at 625 ps, and the
# constraints are the grade's, both named by the Makefile.

include $(FLOW_DIR)/config.mk

# Floorplan: the outline, macro columns and supply grid stay as they are.
# Every signal pin takes its layer, shape and position from release 1.2's
# layout (FOOTPRINT_DEF, named by the Makefile), so that the grade drops
# into the same hole.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_copy.tcl

# Repair after the tree: no extra setup uncertainty at the accumulators.
# Release 1.1 aimed its repairs 65 ps further at them to keep release 1.0's
# loop slack, for 2.2 points of SLVT. Without it the grade's loops ended at
# +38.5 ps (accumulator) and +94.4 ps (running best) in the flow's final
# report and at +43.2 and +100.2 ps at sign-off (run R30): sign-off reads
# them better than the flow, so no over-constraint is needed for the
# correlation, and the grade's plan sets no loop floor beyond its clock.
export LOOP_SETUP_EXTRA = 0

# Hold margin of the repairs: release 1.1's 11 ps, derived again from this
# layout's correlation (run R30, per endpoint at FF, sign-off less the
# global-route estimate that the last hold repair reads). The endpoints
# that the estimate put under 15 ps ended at +11.0 ps or more at sign-off;
# the least sign-off slack, +5.0 ps, lies on a scan link that the estimate
# put at 19.8 ps and the routing took down (final stage 9.8 ps). A margin
# of 15 ps (run R31) would not have reached that link, and put 7,667 hold
# buffers on the layout, over the 5,600 of the target, mostly on scan links.
export HOLD_SLACK_MARGIN = 11

# Global route: M2 keeps 25% of its tracks in reserve in place of release
# 1.1's 30%. With 30% the grade's first global route ended one track over
# on one M2 gcell edge at (128.8, 95.2) um (capacity 17, demand 18; run
# R30), which the route gate refuses, while M2 was 17% used overall; with
# 25% it ended with no overflow and the same slack (run R32).
export ROUTE_ADJUST_M2 = 0.25

# Clock tree stage: a repeater halfway along each input net whose loads lie
# more than 50 um from the port's buffer, before the repair. The timing
# model took the 86 um wire from ahb_hwdata[26]'s port buffer to its table
# registers 13.7 ps more pessimistically than flat timing (hold at SS, run
# R32), past the 12 ps that the hand-off trial allows; with 15 input nets so
# repeated the worst difference was 11.2 ps (run R34). Buffering every wire
# over 60 um (run R33) took SLVT to 24.7% and brought the overflow back.
export PORT_REPEATER_LENGTH = 50
export PORT_REPEATER_CELL = BUFx4_ASAP7_75t_L
