# Vavau-DOA speed grade 1600 spare base layout settings
#
# The grade's settings, with spare islands placed after global placement.
# The netlist, constraints and footprint are the grade's, named by the
# Makefile.

include $(FLOW_DIR)/config_1600.mk

# Placement: spare islands on a regular grid over the standard-cell area,
# then the chains stitched with the spare flops among the others. A pitch
# of 25 um puts every point of a grid cell within 25 um (Manhattan) of its
# centre (plan, section Spare base).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH = 25
export SPARE_REACH = 25
# Least spare flops by region: a change of ECO 1's size takes 12 hclk
# flops in the AHB half of the bridge, 6 clk_core flops beside its core
# half and 6 beside the decision
export SPARE_REGION_FLOPS = hclk 12 bridge_core 6 decision 6
# Islands keep the macros' row halo from their edges
export SPARE_MACRO_CLEARANCE = 1.08
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
# Kind, master and count of the cells of each island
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
