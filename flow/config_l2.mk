# Vavau-DOA two-lane derivative layout settings
#
# Release 1.1's settings, with what the derivative changes, stage by stage.
# The netlist is the derivative's, synthesised at 678 ps, and the
# constraints are the block's, both named by the Makefile.

include $(FLOW_DIR)/config.mk

# Floorplan: the outline frozen at the derivative's first synthesis. Cells
# after scan (6,590 um2), spares (about 80) and macros (7,374) at 66% give
# 21,280 um2. A lane column is two facing banks and an 18 um channel, about
# as wide as the manifold couple's, for the pin escape of two banks. The
# decision strip takes the rest, at least 20 um.
export FLOORPLAN_CORE_SIZE = 176.040 120.960
export LANE_CHANNEL = 18.0
export DECISION_WIDTH = 20.0

# Pins: the block's order along each edge, from release 1.1's layout
# (FOOTPRINT_DEF, named by the Makefile), in the derivative's stretches
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_order.tcl

# Supply grid: the M8 pitch chosen again. A 0.5 um strap lies wholly over a
# 6 um beam buffer floor(5.5 / pitch) times at any offset, so 2.16 um keeps
# two straps of each net over every macro wherever it stands, and the core,
# 56 pitches tall, meets the south and north bank rows alike.
export M8_STRAP_PITCH = 2.16

# Placement: spare islands on a regular grid over the standard-cell area,
# then the chains stitched with the spare flops among the others, as in
# the spare base (flow/config_1600_spares.mk)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH = 25
export SPARE_REACH = 25
export SPARE_REGION_FLOPS = hclk 12 bridge_core 6 decision 6
export SPARE_MACRO_CLEARANCE = 1.08
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_CELLS = \
  flop:SDFHx1_ASAP7_75t_L:2 \
  nand2:NAND2x1_ASAP7_75t_L:2 \
  nor2:NOR2x1_ASAP7_75t_L:2 \
  inv:INVx1_ASAP7_75t_L:2 \
  ao22:AO22x1_ASAP7_75t_L:1 \
  aoi22:AOI22x1_ASAP7_75t_L:1 \
  oai22:OAI22x1_ASAP7_75t_L:1 \
  xor2:XOR2x1_ASAP7_75t_L:1 \
  buf:BUFx4_ASAP7_75t_L:1 \
  hold:HB1xp67_ASAP7_75t_L:1

# Clock tree: the regions of two lane columns. A lane's south banks (0 and
# 2), beam buffers and north banks (1 and 3) each get a tap.
export CLOCK_REGIONS = \
  south_0 g_lane?0?.*bank_[02].u_macro spine_0 g_lane?0?.*buffer_*.u_macro north_0 g_lane?0?.*bank_[13].u_macro \
  south_1 g_lane?1?.*bank_[02].u_macro spine_1 g_lane?1?.*buffer_*.u_macro north_1 g_lane?1?.*bank_[13].u_macro \
  manifold u_scan.*u_macro \
  lane_0 g_lane?0?.*u_icg lane_1 g_lane?1?.*u_icg \
  scan u_scan.*u_icg

# Repair after the tree: no extra setup uncertainty at the accumulators,
# as for the grade, since the derivative sets no loop floor beyond its clock
export LOOP_SETUP_EXTRA = 0

# Hold margin of the repairs: the block's 11 ps, derived again from the
# derivative's own correlation (per endpoint at FF, sign-off less the
# global-route estimate that the last hold repair reads). Every endpoint
# that the estimate put under 15 ps ended at +11.1 ps or more at sign-off,
# and the least sign-off slack, +9.2 ps, lies on an AHB table register
# that the estimate put at 16.5 ps.
export HOLD_SLACK_MARGIN = 11
