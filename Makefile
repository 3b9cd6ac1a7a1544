# Vavau-DOA build

# The tools' own make include gives ROUTER_EXE and the rule for SYNTH_NETLIST
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

NUM_CORES ?= 8
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= flow/vavau_doa.sdc
FLOW_SHIFT_SDC ?= flow/vavau_doa_shift.sdc
# Layout settings; a speed grade names its own, which include these
FLOW_CONFIG ?= flow/config.mk
# Layout whose pins a grade's floorplan copies (none for release 1.1)
FOOTPRINT_DEF ?=
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RESULTS := $(FLOW_BUILD)/results/asap7/vavau_doa/base
REPORTS := $(FLOW_BUILD)/reports/asap7/vavau_doa/base

# DFFHQx4 has no scan twin, and RVT cells are read only for the port driver.
# The platform overwrites DONT_USE_CELLS of the design settings.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# The flow's own make runs its stages one at a time, also under a parallel
# make of several layouts: its rules for a stage's files are not safe to
# run side by side (CI stopped on 2_1_floorplan.sdc, R56)
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  FLOW_DIR=$(CURDIR)/flow \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  $(if $(FOOTPRINT_DEF),FOOTPRINT_DEF=$(abspath $(FOOTPRINT_DEF))) \
  DONT_USE_CELLS='$(DONT_USE)'

# Keep the flow from redoing synthesis or earlier stages
KEEP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
KEEP_FLOORPLAN = $(KEEP_SYNTH) -o $(RESULTS)/2_floorplan.odb -o $(RESULTS)/2_floorplan.sdc
KEEP_PLACE = $(KEEP_FLOORPLAN) -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc
KEEP_CTS = $(KEEP_PLACE) -o $(RESULTS)/4_cts.odb -o $(RESULTS)/4_cts.sdc
KEEP_GRT = $(KEEP_CTS) -o $(RESULTS)/5_1_grt.odb -o $(RESULTS)/5_1_grt.sdc
KEEP_ROUTE = $(KEEP_GRT) -o $(RESULTS)/5_2_route.odb -o $(RESULTS)/5_3_fillcell.odb \
  -o $(RESULTS)/5_route.odb -o $(RESULTS)/5_route.sdc

# Write a stage's database as DEF beside it
define stage_def
	STAGE_ODB=$(RESULTS)/$(1).odb STAGE_DEF=$(FLOW_BUILD)/$(1).def $(ROUTER_EXE) -exit flow/write_def.tcl
endef

# Report a stage's slack by path group at both corners, with the clocks
# propagated from the tree on ($(2) = 1), parasitics from $(3) and the
# constraints $(4), into $(5)
define stage_timing
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	STAGE_NAME=$(1) STAGE_ODB=$(RESULTS)/$(1).odb STAGE_TREE=$(2) STAGE_PARASITICS=$(3) \
	  STAGE_SPEF=$(FLOW_BUILD)/$(1).spef FLOW_SDC=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(FLOW_BUILD)/$(5)
	sed -n -e '/^corner/,/^Utilisation/p' -e '/^Clock .* pins:/p' $(FLOW_BUILD)/$(5)
endef

LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

FLOORPLAN_SCRIPTS = flow/config.mk $(FLOW_CONFIG) $(if $(FOOTPRINT_DEF),$(FOOTPRINT_DEF) flow/pins_copy.tcl) flow/floorplan.tcl flow/plan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl flow/supply_connect.tcl
# A configuration may add its own scripts after global placement
SPARE_PLACE_SCRIPTS ?=
PLACE_SCRIPTS = $(wildcard flow/scan_stitch.tcl) $(SPARE_PLACE_SCRIPTS)

.PHONY: synth floorplan place timing cts grt route eco final gds flow picture check-floorplan check-floorplan-fails \
  check-floorplan-straps-fail clean

synth: $(SYNTH_NETLIST)

# Hand the netlist and constraints to the flow
$(RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(RESULTS)
	cp $(FLOW_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_BUILD)/2_floorplan.def

$(FLOW_BUILD)/2_floorplan.def: $(RESULTS)/1_2_yosys.v $(FLOORPLAN_SCRIPTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) $(KEEP_SYNTH) floorplan
	$(call stage_def,2_floorplan)

place: $(FLOW_BUILD)/3_place.def

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/corner_libs.env $(PLACE_SCRIPTS)
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) $(KEEP_FLOORPLAN) place
	$(call stage_def,3_place)
	$(call stage_timing,3_place,0,placement,$(FLOW_SDC),3_place_timing.rpt)

# Libraries of both corners, as the flow reads them
$(FLOW_BUILD)/corner_libs.env: flow/config.mk $(FLOW_CONFIG)
	mkdir -p $(FLOW_BUILD)
	$(ORFS) $(KEEP_SYNTH) print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	  | sed -n "s/^\(SLOW\|FAST\)_LIB_FILES: \(.*\)/\1_LIB_FILES='\2'/p" > $@

# Placed slack by path group at both corners
timing: $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/corner_libs.env
	$(call stage_timing,3_place,0,placement,$(FLOW_SDC),3_place_timing.rpt)

# Clock tree, with timing repair on the propagated clocks
CTS_SCRIPTS = flow/clock_tree.tcl flow/clock_repair.tcl flow/clock_balance.tcl flow/scan_restitch.tcl \
  flow/scan_hold.tcl

cts: $(FLOW_BUILD)/4_cts.def

$(FLOW_BUILD)/4_cts.def: $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/corner_libs.env $(CTS_SCRIPTS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) $(KEEP_PLACE) cts
	$(call stage_def,4_cts)
	$(call stage_timing,4_cts,1,placement,$(FLOW_SDC),4_cts_timing.rpt)

# Global route, with repair on its parasitics and antenna repair
grt: $(FLOW_BUILD)/5_1_grt.def

$(FLOW_BUILD)/5_1_grt.def: $(FLOW_BUILD)/4_cts.def flow/route_layers.tcl
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/congestion*.rpt
	$(ORFS) $(KEEP_CTS) grt
	$(call stage_def,5_1_grt)
	$(call stage_timing,5_1_grt,1,global_routing,$(FLOW_SDC),5_1_grt_timing.rpt)
	sed -n '/GRT-0096/,/^Total/p' $(FLOW_BUILD)/logs/asap7/vavau_doa/base/5_1_grt.log

# Detailed route and filler cells, kept as routed beside the database that
# the skew repair writes
route: $(FLOW_BUILD)/5_route.def

$(FLOW_BUILD)/5_route.def: $(FLOW_BUILD)/5_1_grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) $(KEEP_GRT) route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb
	$(call stage_def,5_route)
	$(call stage_timing,5_route,1,extracted,$(FLOW_SDC),5_route_timing.rpt)

# Clock skew repair on the routed layout, by threshold swaps of clock cells
ECO_SETUP_FLOOR ?= 10
ECO_HOLD_FLOOR ?= 8
ECO_ROUNDS ?= 100

# A configuration may also name a hold repair of the last misses, run after
# the skew repair with its own floor and buffer
HOLD_ECO ?=
HOLD_ECO_FLOOR ?= 0
HOLD_ECO_CELL ?= HB3xp67_ASAP7_75t_L

# A configuration with a hold repair may also name ECO 3's reset of the
# stream ports on its routed layout, spare or new for its cells, with the
# hold repair's settings
PORT_RESET_ECO ?=

eco: $(FLOW_BUILD)/5_eco.def

$(FLOW_BUILD)/5_eco.def: $(FLOW_BUILD)/5_route.def flow/clock_skew_eco.tcl flow/clock_balance.tcl $(HOLD_ECO) \
  $(if $(PORT_RESET_ECO),eco/eco3/connect.tcl eco/legalise.tcl eco/eco2/route.tcl eco/eco2/splice.py)
	rm -f $(RESULTS)/6_*
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	ECO_INPUT=$(RESULTS)/5_4_routed.odb ECO_OUTPUT=$(RESULTS)/5_route.odb ECO_SPEF=$(FLOW_BUILD)/5_eco.spef \
	  ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_ROUNDS=$(ECO_ROUNDS) \
	  FLOW_SDC=$(FLOW_SDC) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/clock_skew_eco.tcl > $(FLOW_BUILD)/5_eco.log
	grep -E '^Clock skew repair: [0-9]|setup at slow' $(FLOW_BUILD)/5_eco.log
	$(if $(HOLD_ECO),$(call hold_eco))
	$(if $(PORT_RESET_ECO),$(call eco3_connect,$(RESULTS)/5_route.odb,$(FLOW_BUILD)/eco3,$(PORT_RESET_ECO),$(FLOW_BUILD)/hold_eco.env))
	$(if $(PORT_RESET_ECO),$(call eco3_route_held,$(FLOW_BUILD)/eco3,$(RESULTS)/5_route.odb,$(FLOW_BUILD)/hold_eco.env))
	$(call stage_def,5_route)
	cp $(FLOW_BUILD)/5_route.def $@

# Hold repair on the routed layout, with the flow's fill and routing settings
define hold_eco
	$(ORFS) $(KEEP_SYNTH) print-FILL_CELLS print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  print-ROUTE_ADJUST_M2 print-ROUTE_ADJUST_M3 print-ROUTE_ADJUST_M4_M5 print-ROUTE_ADJUST_M6_M7 \
	  | sed -n "s/^\([A-Z0-9_]*\): \(.*\)/\1='\2'/p" > $(FLOW_BUILD)/hold_eco.env
	set -a; . $(FLOW_BUILD)/corner_libs.env; . $(FLOW_BUILD)/hold_eco.env; set +a; \
	ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(RESULTS)/5_route.odb ECO_SPEF=$(FLOW_BUILD)/5_hold_eco.spef \
	  ECO_DRC_REPORT=$(REPORTS)/5_hold_eco_drc.rpt HOLD_ECO_FLOOR=$(HOLD_ECO_FLOOR) HOLD_ECO_CELL=$(HOLD_ECO_CELL) \
	  FLOW_SDC=$(FLOW_SDC) FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit $(HOLD_ECO) > $(FLOW_BUILD)/5_hold_eco.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/5_hold_eco.log; exit 1)
	grep -E '^Hold repair:|violations' $(FLOW_BUILD)/5_hold_eco.log | tail -12
endef

# Final report, drop analysis and GDS merge, with copies where sign-off reads them
final: $(FLOW_BUILD)/final.gds

gds: final

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/5_eco.def flow/supply_rc.tcl flow/supply_drop.tcl
	rm -f $(RESULTS)/6_*
	$(ORFS) $(KEEP_ROUTE) finish
	cp $(RESULTS)/6_final.def $(FLOW_BUILD)/final.def
	cp $(RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(FLOW_SDC) $(FLOW_BUILD)/final.sdc
	$(call stage_timing,6_final,1,extracted,$(FLOW_SDC),6_final_timing.rpt)
	$(call stage_timing,6_final,1,extracted,$(FLOW_SHIFT_SDC),6_final_shift_timing.rpt)
	cp $(RESULTS)/6_final.gds $@

# Every stage from the netlist to the GDS
flow: $(FLOW_BUILD)/final.gds

picture: $(FLOW_BUILD)/layout.png

$(FLOW_BUILD)/layout.png: flow/picture.tcl $(wildcard $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/final.def)
	LAYOUT_LEFS='$(LAYOUT_LEFS)' LAYOUT_DEF=$(lastword $(wildcard $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/final.def)) \
	  LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Hold the layout to the floorplan and scan targets. The layouts are named
# order-only, by a relative path that no flow rule makes, so that the check
# never starts the flow.
CHECK = LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_CONFIG=$(FLOW_CONFIG) openroad -no_init -exit scripts/check_floorplan.tcl
CHECK_FLOORPLAN_DEF ?= build/flow/2_floorplan.def
CHECK_PLACED_DEF ?= build/flow/3_place.def
FLOORPLAN_CHECK_BUILD ?= build/floorplan_check

CHECK_FINAL_DEF ?= build/flow/final.def

check-floorplan: | $(CHECK_FLOORPLAN_DEF)
	CHECK_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_STAGE=floorplan $(CHECK)
	if [ -f $(CHECK_PLACED_DEF) ]; then CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_STAGE=placed $(CHECK); fi
	if [ -f $(CHECK_FINAL_DEF) ]; then CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_STAGE=final $(CHECK); fi

# Show that the check fails on a floorplan with the R0 south banks turned and clk_core moved west
check-floorplan-fails: | $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(FLOORPLAN_CHECK_BUILD)
	sh scripts/faults/turn_banks.sh $(CHECK_FLOORPLAN_DEF) $(FLOORPLAN_CHECK_BUILD)/bad_floorplan.def
	! CHECK_DEF=$(FLOORPLAN_CHECK_BUILD)/bad_floorplan.def CHECK_STAGE=floorplan $(CHECK)
	@echo "check-floorplan-fails: the check rejected the spoiled floorplan"

# Show that the count of straps over each macro fails on a final layout with
# a beam buffer shifted out from under the grid's east end
check-floorplan-straps-fail: | $(CHECK_FINAL_DEF)
	@mkdir -p $(FLOORPLAN_CHECK_BUILD)
	python3 scripts/faults/shift_macro.py $(CHECK_FINAL_DEF) $(FLOORPLAN_CHECK_BUILD)/shifted_macro.def
	CHECK_DEF=$(FLOORPLAN_CHECK_BUILD)/shifted_macro.def CHECK_STAGE=final $(CHECK) > $(FLOORPLAN_CHECK_BUILD)/shifted_macro.log || true
	grep '^FAIL macro_straps' $(FLOORPLAN_CHECK_BUILD)/shifted_macro.log
	@echo "check-floorplan-straps-fail: the strap count rejected the shifted macro"

clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports \
	  $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.png $(FLOW_BUILD)/*.rpt $(FLOW_BUILD)/*.env $(FLOW_BUILD)/*.spef \
	  $(FLOW_BUILD)/final.*

# Supply bumps for the sign-off drop analysis, written by the final stage
bumps: $(FLOW_BUILD)/final.gds
	( echo "# Supply bumps: 16 um pads on M9, 50 um apart on each rail"; \
	  echo "# Generated by flow/supply_drop.tcl in the final stage (make bumps); do not edit"; \
	  cat $(FLOW_BUILD)/reports/asap7/vavau_doa/base/supply_sources.txt ) > signoff/vavau_doa.bumps.toml

# Own checks of targets that the sign-off does not measure
include scripts/checks.mk

# Hand-off views and their trial
include flow/handoff.mk

# ECO 1 on release 1.1's routed database; its final stage, as ECO 2's,
# reads ECO 3's database
ECO3_BUILD := build/eco3
include eco/eco.mk

# Speed grade 1600, from the patched copy in release 1.2's footprint
include grade/grade.mk

# Spare base of speed grade 1600
include spares/spares.mk

# ECO 2: the patched copy, its stages on the spare base, and the planted
# faults of the guard tests
include eco/eco2/eco2.mk
include eco/eco2/stages.mk
include eco/eco2/bench.mk

# Two-lane derivative: its patched copy, bench and layout
include l2/l2.mk
include l2/bench.mk
include l2/handoff.mk
include l2/regions.mk

# ECO 3: the port handshakes held low by the core reset, on every delivered
# layout
include eco/eco3/eco3.mk
include eco/eco3/bench.mk

# Continuous integration: the function checks of release 1.1, of ECO 1, of
# speed grade 1600 and of ECO 2, the planted faults of the separation and
# guard tests, ECO 3's reset test against the RTL without the change, the
# flow at full size to GDS, the early constraint check on the placed DEF,
# the layout gates, ECO 1's and ECO 3's stages with their route gates and
# equivalence, the spare base's flow to GDS and the stages of ECO 2 and ECO
# 3 on it, each with its route gate and equivalence; and the two-lane
# derivative's function checks, lane-count tests, flow to GDS with ECO 3,
# early check and layout gates. The layout gates run two at a time: each takes one or four
# threads, and their order-only inputs are built before, so that the pair
# stays within eight threads and starts no flow.
#
# The derivative takes its pin order from release 1.1's layout, so it
# starts once release 1.1's flow has ended, and then runs beside the rest
# on CI_L2_CORES threads of its own: both chains together stay within the
# machine's cores, and CI within about half an hour. Its flow gives the same
# layout at any thread count (R56).
SIGNOFF_CONFIG := signoff/vavau_doa.toml
ECO_SIGNOFF_CONFIG := signoff/vavau_doa_eco1.toml
GRADE_SIGNOFF_CONFIG := signoff/vavau_doa_1600.toml
SPARES_SIGNOFF_CONFIG := signoff/vavau_doa_1600_spares.toml
ECO2_SIGNOFF_CONFIG := signoff/vavau_doa_1600_eco2.toml
L2_SIGNOFF_CONFIG := signoff/vavau_doa_l2.toml
CI_BUILD := build/ci
CI_L2_CORES ?= 6

.PHONY: ci ci-block ci-l2 signoff signoff-layouts bumps

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_BUILD)/function
	python3 model/check_model.py
	$(MAKE) --no-print-directory eco-source eco2-source l2-source l2-bench eco3-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(CI_BUILD)/eco_function
	$(MAKE) --no-print-directory eco-bench-faults
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(CI_BUILD)/grade_function
	$(MAKE) --no-print-directory eco3-bench-faults
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory -j4 -Oline ci-block ci-l2

ci-block:
	$(MAKE) --no-print-directory -j2 -Oline check-floorplan check-floorplan-fails check-route check-route-fails \
	  equivalence equivalence-fails
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def -j $(NUM_CORES) --out $(CI_BUILD)/early
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-check-route eco-equivalence
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(CI_BUILD)/eco2_function
	$(MAKE) --no-print-directory eco2-bench-faults
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory -j2 -Oline spares-check-floorplan spares-check-floorplan-island-fail \
	  spares-check-route spares-equivalence
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory eco2-check-route eco2-equivalence eco2-equivalence-fails

ci-l2:
	signoff run $(L2_SIGNOFF_CONFIG) --only lock,design,bench -j 2 --out $(CI_BUILD)/l2_function
	$(MAKE) --no-print-directory l2-bench-faults
	$(MAKE) --no-print-directory l2 NUM_CORES=$(CI_L2_CORES)
	signoff run $(L2_SIGNOFF_CONFIG) --early $(L2_WORK)/3_place.def -j $(CI_L2_CORES) --out $(CI_BUILD)/l2_early
	$(MAKE) --no-print-directory l2-check-floorplan l2-check-floorplan-fails l2-check-floorplan-straps-fail \
	  l2-check-floorplan-island-fail l2-check-route l2-equivalence

# Whole sign-off of release 1.1, ECO 1, speed grade 1600, its spare base,
# ECO 2 and the two-lane derivative, from the netlist to GDS, each followed
# by its own target checks; all run to the end so that every miss is
# reported. SIGNOFF_FLAGS passes --record or --release; a release run also
# builds the hand-off views of every layout and their trials first, since
# its faults spoil and try them.
#
# The layouts are built first. Release 1.1's comes alone, since every other
# starts from it; ECO 1's stages, the grade, the spare base and the
# derivative are independent of each other and build two at a time on
# SIDE_CORES threads each, then ECO 2's stages on the spare base. The
# sign-off runs follow one at a time.
SIGNOFF_FLAGS ?=
SIDE_CORES ?= 7
RELEASE_RUN = $(filter --release,$(SIGNOFF_FLAGS))
SIGNOFF_SOURCES = $(ECO_SRC)/patched $(GRADE_SYNTH_NETLIST) $(ECO2_SRC)/patched $(ECO2_SYNTH_NETLIST) \
  $(L2_SYNTH_NETLIST) $(L2_BENCH)/patched $(ECO3_SYNTH_NETLISTS)
SIGNOFF_NEEDS = $(FLOW_BUILD)/final.gds $(ECO_WORK)/final.gds $(GRADE_WORK)/final.gds $(SPARES_WORK)/final.gds \
  $(ECO2_WORK)/final.gds $(L2_WORK)/final.gds $(ECO2_SRC)/patched $(ECO2_SYNTH_NETLIST) $(L2_BENCH)/patched \
  $(ECO3_SYNTH_NETLISTS) \
  $(HANDOFF)/vavau_doa.lef $(if $(RELEASE_RUN),$(HANDOFF_VIEWS) $(HANDOFF_TRIAL)/top.v $(HANDOFF_TRIAL)/flat_ss.tsv)

signoff-layouts:
	$(MAKE) --no-print-directory $(FLOW_BUILD)/final.gds $(SIGNOFF_SOURCES)
	$(MAKE) --no-print-directory -j2 -Oline NUM_CORES=$(SIDE_CORES) $(ECO_WORK)/final.gds $(GRADE_WORK)/final.gds \
	  $(SPARES_WORK)/final.gds $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory $(ECO2_WORK)/final.gds

signoff: signoff-layouts
	$(MAKE) --no-print-directory $(SIGNOFF_NEEDS)
	$(MAKE) --no-print-directory $(if $(RELEASE_RUN),eco-handoff grade-handoff spares-handoff eco2-handoff l2-handoff,eco-lefs \
	  grade-lefs spares-lefs eco2-lefs l2-lefs)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks check-route check-floorplan || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-check-route eco-check-lef eco-check-floorplan || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks grade-check-route grade-check-lef grade-check-floorplan \
	  grade-check-floorplan-straps-fail || status=1; \
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spares-checks spares-check-route spares-check-lef spares-check-floorplan \
	  spares-check-floorplan-island-fail spares-check-floorplan-straps-fail || status=1; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks eco2-check-route eco2-check-lef eco2-check-floorplan || status=1; \
	signoff run $(L2_SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory l2-checks l2-check-route l2-check-lef l2-check-floorplan \
	  l2-check-floorplan-island-fail l2-check-floorplan-straps-fail || status=1; \
	exit $$status
