# Spare base of speed grade 1600 (release 1.4): the grade with spare islands

# Release 1.3's function, netlist, constraints and footprint, laid out by
# the grade's flow with spare islands placed after global placement, into a
# build folder of its own. The grade's own layout and records stay as they
# are. The stages run in a make of their own, as the grade's do.
ifndef GRADE_STAGES

SPARES_BUILD := build/spares
SPARES_WORK := $(CURDIR)/$(SPARES_BUILD)/flow
SPARES_RESULTS := $(SPARES_WORK)/results/asap7/vavau_doa/base
SPARES_REPORTS := $(SPARES_WORK)/reports/asap7/vavau_doa/base
SPARES_LOGS := $(SPARES_WORK)/logs/asap7/vavau_doa/base
SPARES_CONFIG := flow/config_1600_spares.mk

# Floor of the hold repair on the routed layout, in ps at the fast corner.
# Sign-off read the grade's least hold 5.2 ps under the flow's (R35: 10.8
# against 5.6), so the repair lifts the flow's figure to 8 ps, which keeps
# sign-off above zero.
SPARES_HOLD_FLOOR ?= 8

SPARES_VARS = GRADE_STAGES=1 FLOW_BUILD=$(SPARES_WORK) FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) FLOW_SDC=$(GRADE_SDC) \
  FLOW_CONFIG=$(SPARES_CONFIG) FOOTPRINT_DEF=$(GRADE_FOOTPRINT) SPARE_PLACE_SCRIPTS=flow/spares.tcl \
  HOLD_ECO=flow/hold_eco.tcl HOLD_ECO_FLOOR=$(SPARES_HOLD_FLOOR)
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_VARS)

.PHONY: spares spares-floorplan spares-place spares-cts spares-grt spares-route spares-eco spares-picture \
  spares-checks spares-check-route spares-check-floorplan spares-check-floorplan-fails \
  spares-check-floorplan-straps-fail spares-equivalence spares-lefs spares-check-lef spares-handoff \
  spares-handoff-trial-abstract spares-handoff-trial-ss spares-paths spares-check-floorplan-island-fail spares-check-final

# Stages, each kept as a database as for the grade
spares-floorplan spares-place spares-cts spares-grt spares-route spares-eco: spares-%: $(GRADE_SYNTH_NETLIST) $(GRADE_FOOTPRINT)
	$(SPARES_MAKE) $*

# The whole flow; its own make decides which stages are stale
spares: $(SPARES_WORK)/final.gds

$(SPARES_WORK)/final.gds: $(GRADE_SYNTH_NETLIST) $(GRADE_FOOTPRINT) grade-always
	$(SPARES_MAKE) flow

# Layout picture with the islands marked
spares-picture: $(SPARES_BUILD)/layout.png

$(SPARES_BUILD)/layout.png: flow/picture.tcl flow/picture_spares.py | $(SPARES_WORK)/final.gds
	LAYOUT_GDS=$(SPARES_WORK)/final.gds LAYOUT_DEF=$(SPARES_WORK)/final.def LAYOUT_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_spares.py

# Setup endpoints of a stage by unit: make spares-paths STAGE=4_cts
spares-paths:
	set -a; . $(SPARES_WORK)/corner_libs.env; set +a; \
	STAGE_NAME=$(STAGE) STAGE_ODB=$(SPARES_RESULTS)/$(STAGE).odb STAGE_TREE=$(if $(filter 3_place,$(STAGE)),0,1) \
	  STAGE_PARASITICS=$(if $(filter 3_place 4_cts,$(STAGE)),placement,$(if $(filter 5_1_grt,$(STAGE)),global_routing,extracted)) \
	  STAGE_SPEF=$(SPARES_WORK)/$(STAGE).spef FLOW_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CLASS_SLACK=$(CLASS_SLACK) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/report_classes.tcl > $(SPARES_WORK)/$(STAGE)_classes.rpt
	sed -n '/^Stage/,/^$$/p' $(SPARES_WORK)/$(STAGE)_classes.rpt

# Release 1.1's own target checks with the grade's constraints, loop floors
# and utilisation bound
SPARES_CHECK_VARS = DFT_BUILD=$(SPARES_BUILD)/dft DFT_RESULTS=$(SPARES_RESULTS) DFT_PLACED=$(SPARES_RESULTS)/6_final.odb \
  DFT_FINAL=$(SPARES_WORK)/final.def DFT_FLOORPLAN_DEF=$(SPARES_WORK)/final.def DFT_CORNER_LIBS=$(SPARES_WORK)/corner_libs.env \
  DFT_ROUTED=$(SPARES_RESULTS)/6_final.odb DFT_ROUTED_SPEF=$(SPARES_WORK)/6_final.spef DFT_RTL='$(GRADE_RTL)' \
  DFT_SDC=$(GRADE_SDC) LOOP_TIMING=$(SPARES_WORK)/6_final_timing.rpt LOOP_FLOORS='$(GRADE_LOOP_FLOORS)' \
  UTILISATION_MAX=$(GRADE_UTILISATION_MAX)

spares-checks: | $(SPARES_WORK)/final.gds
	$(MAKE) --no-print-directory checks $(SPARES_CHECK_VARS)

# The floorplan check on the floorplan, placed and final layouts, with the
# spare count and reach on the placed and final ones
SPARES_FLOORPLAN_VARS = FLOW_CONFIG=$(SPARES_CONFIG) CHECK_FLOORPLAN_DEF=$(SPARES_WORK)/2_floorplan.def \
  CHECK_PLACED_DEF=$(SPARES_WORK)/3_place.def CHECK_FINAL_DEF=$(SPARES_WORK)/final.def \
  FLOORPLAN_CHECK_BUILD=$(SPARES_BUILD)/floorplan_check

spares-check-floorplan spares-check-floorplan-fails spares-check-floorplan-straps-fail: spares-%: | $(SPARES_WORK)/final.gds
	$(MAKE) --no-print-directory $* $(SPARES_FLOORPLAN_VARS)

spares-check-route: | $(SPARES_WORK)/final.gds
	$(MAKE) --no-print-directory check-route ROUTE_FLOW=$(SPARES_WORK) ROUTE_BUILD=$(SPARES_BUILD)/route_check

# Equivalence of the last netlist with the patched RTL; the spares drive
# nothing but the chains
spares-equivalence: | $(SPARES_WORK)/final.gds
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_BUILD=$(SPARES_BUILD)/equivalence \
	  EQUIVALENCE_NETLIST=$(SPARES_WORK)/final.v SYNTH_RTL='$(GRADE_RTL)' SYNTH_STAGES=$(GRADE_SYNTH_DIR)/stages

# Hand-off views, built and tried by release 1.1's rules
SPARES_HANDOFF := $(SPARES_BUILD)/handoff
SPARES_HANDOFF_VARS = HANDOFF=$(SPARES_HANDOFF) FLOW_BUILD=$(SPARES_WORK) RESULTS=$(SPARES_RESULTS) FLOW_SDC=$(GRADE_SDC) \
  -o $(SPARES_WORK)/final.gds -o $(SPARES_WORK)/corner_libs.env

spares-handoff: | $(SPARES_WORK)/final.gds
	$(MAKE) --no-print-directory handoff handoff-trial handoff-trial-fails $(SPARES_HANDOFF_VARS)

spares-lefs: | $(SPARES_WORK)/final.gds
	$(MAKE) --no-print-directory $(SPARES_HANDOFF)/vavau_doa.lef $(SPARES_HANDOFF_VARS)

spares-handoff-trial-abstract spares-handoff-trial-ss: spares-handoff-trial-%:
	$(MAKE) --no-print-directory handoff-trial-$* $(SPARES_HANDOFF_VARS)

# The spare base keeps release 1.2's pins, outline and supply grid, so its
# abstract must equal ECO 1's line for line
spares-check-lef: | $(ECO_HANDOFF)/vavau_doa.lef $(SPARES_HANDOFF)/vavau_doa.lef
	$(MAKE) --no-print-directory grade-check-lef GRADE_HANDOFF=$(SPARES_HANDOFF)

# The floorplan check on the final layout alone, naming no flow rule, for
# the sign-off's planted fault
spares-check-final:
	CHECK_DEF=$(SPARES_WORK)/final.def CHECK_STAGE=final LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_CONFIG=$(SPARES_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the spare checks fail on a final layout with one island removed
spares-check-floorplan-island-fail: | $(SPARES_WORK)/final.gds
	@mkdir -p $(SPARES_BUILD)/floorplan_check
	python3 scripts/faults/remove_island.py $(SPARES_WORK)/final.def $(SPARES_BUILD)/floorplan_check/removed_island.def
	CHECK_DEF=$(SPARES_BUILD)/floorplan_check/removed_island.def CHECK_STAGE=final LAYOUT_LEFS='$(LAYOUT_LEFS)' \
	  FLOW_CONFIG=$(SPARES_CONFIG) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(SPARES_BUILD)/floorplan_check/removed_island.log || true
	grep '^FAIL spare_reach' $(SPARES_BUILD)/floorplan_check/removed_island.log
	@echo "spares-check-floorplan-island-fail: the reach check rejected the layout with an island removed"

endif
