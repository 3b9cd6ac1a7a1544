# Vavau-DOA layout settings

export DESIGN_NAME = vavau_doa
export DESIGN_NICKNAME = vavau_doa
export PLATFORM = asap7

# Netlist and constraints, named by the Makefile
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# Libraries: LVT base, SLVT for repair, both corners with the SRAM views
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The port driver of the constraints is an RVT buffer, so its library is read
# too; the Makefile keeps RVT cells out of the netlist
export DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_LIB_SLOW) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_LIB_FAST) $(SRAM_LIBS)

# Outline: cells after scan insertion plus macros at 66% of the core
export FLOORPLAN_UTILIZATION = 0.66
# Outline frozen at RTL freeze: the core that 66% gave for the frozen RTL
export FLOORPLAN_CORE_SIZE = 198.990 136.080
export FLOORPLAN_ASPECT = 1.45
export FLOORPLAN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Macro columns
export MANIFOLD_CHANNEL = 16.74
export DECISION_WIDTH = 24.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MIN_TAPPED_ROW = 12.0
export MACRO_PAIR_SPACING = 0.072
export MACRO_CORNER_KEEPOUT = 4.0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Pins are placed with the floorplan under edge constraints, which the
# database keeps; the flow's pin step after global placement reorders them
# within the same stretches of edge, and clk_core stays fixed
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# Scan flops replace plain ones once the outline exists
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Taps and the supply grid
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export M5_STRAP_PITCH = 2.7
export M8_STRAP_WIDTH = 0.5
export M8_STRAP_PITCH = 2.16
export M9_STRAP_WIDTH = 1.6
export M9_STRAP_PITCH = 5.4

# Routing layers: signals up to M7, M8 and M9 carry the supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan chains, stitched by location after global placement
export SCAN_CHAINS = 8
export SCAN_BAND = 10.8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree: a trunk buffer at the die centre, LVT buffers below it, and the
# constraints sourced again once the tree stands
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_MARGIN = 15
# Clock regions: name and instance pattern, the first match counting. Each
# lane and the beam scan are entered at their clock gate; each lane's south
# bank, beam buffers and north bank and the manifold couple through a tap
# buffer at their centre. Free registers join the zone of the floorplan
# that they lie in.
export CLOCK_REGIONS = \
  south_0 g_lane?0?.*bank_0.u_macro spine_0 g_lane?0?.*buffer_*.u_macro north_0 g_lane?0?.*bank_1.u_macro \
  south_1 g_lane?1?.*bank_0.u_macro spine_1 g_lane?1?.*buffer_*.u_macro north_1 g_lane?1?.*bank_1.u_macro \
  south_2 g_lane?2?.*bank_0.u_macro spine_2 g_lane?2?.*buffer_*.u_macro north_2 g_lane?2?.*bank_1.u_macro \
  south_3 g_lane?3?.*bank_0.u_macro spine_3 g_lane?3?.*buffer_*.u_macro north_3 g_lane?3?.*bank_1.u_macro \
  manifold u_scan.*u_macro \
  lane_0 g_lane?0?.*u_icg lane_1 g_lane?1?.*u_icg lane_2 g_lane?2?.*u_icg lane_3 g_lane?3?.*u_icg \
  scan u_scan.*u_icg
export CLOCK_REGION_CELL = BUFx16f_ASAP7_75t_L
# Region inputs are matched within 2 ps at the slow corner. The delay
# buffers and the region inputs may take any of these cells, SLVT ones too,
# since one LVT delay buffer alone adds 17 to 26 ps.
export CLOCK_MATCH_TOLERANCE = 2
export CLOCK_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CLOCK_REGION_SIZES = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_SIZES = ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL
# Rounds of SLVT swaps on the latest clock branches after the matching
export CLOCK_SWAP_ROUNDS = 150

# Repair margins in ps. The slow corner keeps 15 ps of setup in hand for
# the routed skew repair, which spends setup on the latest branches (run
# R15: 28.2 to 24.5 ps; with 5 ps, run R14 ended at 22.5 ps with a wider
# spread). The fast corner keeps 11 ps of hold in hand: on release 1.0's
# layout, where the global-route estimate gave an endpoint under 30 ps,
# sign-off's slack was at most 10.5 ps lower (plan, section Hold repair).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 11
# Extra setup uncertainty at the accumulators' clock pins, in the repairs only
export LOOP_SETUP_EXTRA = 65

# Chains stitched again by leaf clock group once the tree stands, with the
# skew of a hop into a later-clocked group priced in um of distance for each
# ps; SI pins that miss hold are padded on their own branch up to the hold
# margin plus the headroom for the change to global-route parasitics
export SCAN_SKEW_WEIGHT = 4
export SCAN_HOLD_HEADROOM = 3
export SCAN_HOLD_BUFFER = HB2xp67_ASAP7_75t_L
# The kit's hold buffers, which the platform bars with its other fractional
# drive cells to ease congestion, are freed for the hold repair after the
# tree only; they give 1.3 to 1.7 times a buffer's delay for the same area
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SCAN_HOLD_ROUNDS = 6

# Global routing: layer adjustments and clock layers are set just before it,
# so that the placer does not read them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_ADJUST_M2 = 0.30
export ROUTE_ADJUST_M3 = 0.20
export ROUTE_ADJUST_M4_M5 = 0.15
export ROUTE_ADJUST_M6_M7 = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# Fill every row, then the final report and the GDS merge. The fakerams come
# with no GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# Drop analysis in the final report: supply layer resistance and activity
# first, then the grid fed from bumps on M9 with the macros at their
# analysis power
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_drop.tcl
export MACRO_POWER_W = fakeram_256x64 0.002 fakeram7_64x28 0.0006
export BUMP_PITCH = 50
export BUMP_SIZE = 16
export SUPPLY_VOLTAGE = 0.63
export SUPPLY_ACTIVITY = 0.5
