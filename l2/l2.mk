# Two-lane derivative (release 1.5): L = 2 in its own outline

# The RTL is ECO 2's doubly patched copy with the derivative's own patch
# (two lanes and the lane-count field), synthesised at 678 ps. The bench is
# ECO 2's with the derivative's bench patch, in a folder of its own, so that
# a change of the bench never makes the layout stale.
ifndef GRADE_STAGES

L2_BUILD := build/l2
L2_SRC := $(L2_SOURCE_DIR)
L2_BENCH := $(L2_BUILD)/bench
L2_SDC := flow/vavau_doa.sdc
L2_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('l2/design.json'))['files']))")

.PHONY: l2-source l2-bench l2-synth

# Derivative RTL, with the synthesis script and the functional constraints
l2-source: $(L2_SRC)/patched

$(L2_SRC)/patched: $(ECO2_SRC)/patched l2/rtl.patch tools/synth.tcl $(L2_SDC)
	rm -rf $(L2_SRC)
	mkdir -p $(L2_SRC)/tools $(L2_SRC)/flow
	cp -r $(ECO2_SRC)/rtl $(L2_SRC)/
	patch -d $(L2_SRC) -p1 -s < l2/rtl.patch
	cp tools/synth.tcl $(L2_SRC)/tools/
	cp $(L2_SDC) $(L2_SRC)/flow/vavau_doa.sdc
	touch $@

# Derivative bench, with the model and the cases of ECO 2
l2-bench: $(L2_BENCH)/patched

$(L2_BENCH)/patched: $(ECO2_SRC)/patched $(wildcard l2/tb.patch)
	rm -rf $(L2_BENCH)
	mkdir -p $(L2_BENCH)
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(L2_BENCH)/
	if [ -s l2/tb.patch ]; then \
	  patch -d $(L2_BENCH) -p1 -s < l2/tb.patch || exit 1; \
	else \
	  echo "l2-bench: l2/tb.patch is missing or empty, so the copy keeps ECO 2's testbench"; \
	fi
	touch $@

l2-synth: $(L2_SYNTH_NETLIST)

endif

# Layout of the derivative: the full flow in a build folder of its own,
# with the derivative's settings, the block's constraints, spare islands
# after global placement and the pins in the order of release 1.1's layout.
# The stages run in a make of their own, as the grade's do.
ifndef GRADE_STAGES

L2_WORK := $(CURDIR)/$(L2_BUILD)/flow
L2_RESULTS := $(L2_WORK)/results/asap7/vavau_doa/base
L2_REPORTS := $(L2_WORK)/reports/asap7/vavau_doa/base
L2_CONFIG := flow/config_l2.mk
L2_FOOTPRINT := $(FLOW_BUILD)/final.def

# Floor of the hold repair on the routed layout, in ps at the fast corner,
# as for the spare base
L2_HOLD_FLOOR ?= 8

L2_VARS = GRADE_STAGES=1 L2_STAGES=1 FLOW_BUILD=$(L2_WORK) FLOW_NETLIST=$(L2_SYNTH_NETLIST) FLOW_SDC=$(L2_SDC) \
  FLOW_CONFIG=$(L2_CONFIG) FOOTPRINT_DEF=$(L2_FOOTPRINT) SPARE_PLACE_SCRIPTS=flow/spares.tcl \
  HOLD_ECO=flow/hold_eco.tcl HOLD_ECO_FLOOR=$(L2_HOLD_FLOOR) PORT_RESET_ECO=spare
L2_MAKE = $(MAKE) --no-print-directory $(L2_VARS)

.PHONY: l2 l2-floorplan l2-place l2-cts l2-grt l2-route l2-eco l2-picture l2-paths l2-checks l2-check-route \
  l2-check-floorplan l2-check-floorplan-fails l2-check-floorplan-straps-fail l2-check-floorplan-island-fail \
  l2-check-final l2-equivalence l2-bumps l2-hold-correlation

# Stages, each kept as a database. The pins' order comes from release
# 1.1's final DEF, which its own flow makes where it is missing.
l2-floorplan l2-place l2-cts l2-grt l2-route l2-eco: l2-%: $(L2_SYNTH_NETLIST) | $(FLOW_BUILD)/final.gds
	$(L2_MAKE) $*

# The whole flow; its own make decides which stages are stale
l2: $(L2_WORK)/final.gds

$(L2_WORK)/final.gds: $(L2_SYNTH_NETLIST) grade-always | $(FLOW_BUILD)/final.gds
	$(L2_MAKE) flow

# Picture of the latest stage's layout
l2-picture:
	$(L2_MAKE) picture
	cp $(L2_WORK)/layout.png $(L2_BUILD)/layout.png

# Setup endpoints of a stage by unit: make l2-paths STAGE=4_cts
l2-paths:
	set -a; . $(L2_WORK)/corner_libs.env; set +a; \
	STAGE_NAME=$(STAGE) STAGE_ODB=$(L2_RESULTS)/$(STAGE).odb STAGE_TREE=$(if $(filter 3_place,$(STAGE)),0,1) \
	  STAGE_PARASITICS=$(if $(filter 3_place 4_cts,$(STAGE)),placement,$(if $(filter 5_1_grt,$(STAGE)),global_routing,extracted)) \
	  STAGE_SPEF=$(L2_WORK)/$(STAGE).spef FLOW_SDC=$(L2_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CLASS_SLACK=$(CLASS_SLACK) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/report_classes.tcl > $(L2_WORK)/$(STAGE)_classes.rpt
	sed -n '/^Stage/,/^$$/p' $(L2_WORK)/$(STAGE)_classes.rpt

# Release 1.1's own target checks on the derivative's layout: its RTL,
# constraints and reset bench, the loop groups at SS and FF, hold buffers at
# most 7% of the placed cells, and the final utilisation under the area
# goal, (7,080 um2 of cells + 7,373.5 um2 of macros) / 21,293.8 um2
L2_LOOP_FLOORS ?= scan_accumulator=0 lane_running_best=0
L2_UTILISATION_MAX ?= 67.87
L2_CHECK_VARS = DFT_BUILD=$(L2_BUILD)/dft DFT_RESULTS=$(L2_RESULTS) DFT_PLACED=$(L2_RESULTS)/6_final.odb \
  DFT_FINAL=$(L2_WORK)/final.def DFT_FLOORPLAN_DEF=$(L2_WORK)/final.def DFT_CORNER_LIBS=$(L2_WORK)/corner_libs.env \
  DFT_ROUTED=$(L2_RESULTS)/6_final.odb DFT_ROUTED_SPEF=$(L2_WORK)/6_final.spef DFT_RTL='$(ECO3_RTL_L2)' \
  DFT_SDC=$(L2_SDC) LOOP_TIMING=$(L2_WORK)/6_final_timing.rpt LOOP_FLOORS='$(L2_LOOP_FLOORS)' \
  UTILISATION_MAX=$(L2_UTILISATION_MAX) HOLD_BUFFER_MAX=7% DFT_RESET_TB=$(L2_BENCH)/tb/vavau_doa_reset_tb.sv

l2-checks: | $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory checks $(L2_CHECK_VARS)

# The floorplan check on the floorplan, placed and final layouts, with the
# spare count and reach on the placed and final ones
L2_FLOORPLAN_VARS = FLOW_CONFIG=$(L2_CONFIG) CHECK_FLOORPLAN_DEF=$(L2_WORK)/2_floorplan.def \
  CHECK_PLACED_DEF=$(L2_WORK)/3_place.def CHECK_FINAL_DEF=$(L2_WORK)/final.def \
  FLOORPLAN_CHECK_BUILD=$(L2_BUILD)/floorplan_check

l2-check-floorplan l2-check-floorplan-fails l2-check-floorplan-straps-fail: l2-%: | $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory $* $(L2_FLOORPLAN_VARS)

# The floorplan check on the final layout alone, naming no flow rule, for
# the sign-off's planted fault
l2-check-final:
	CHECK_DEF=$(L2_WORK)/final.def CHECK_STAGE=final LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_CONFIG=$(L2_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the spare checks fail on a final layout with one island removed
l2-check-floorplan-island-fail: | $(L2_WORK)/final.gds
	@mkdir -p $(L2_BUILD)/floorplan_check
	python3 scripts/faults/remove_island.py $(L2_WORK)/final.def $(L2_BUILD)/floorplan_check/removed_island.def
	CHECK_DEF=$(L2_BUILD)/floorplan_check/removed_island.def CHECK_STAGE=final LAYOUT_LEFS='$(LAYOUT_LEFS)' \
	  FLOW_CONFIG=$(L2_CONFIG) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(L2_BUILD)/floorplan_check/removed_island.log || true
	grep '^FAIL spare_reach' $(L2_BUILD)/floorplan_check/removed_island.log
	@echo "l2-check-floorplan-island-fail: the reach check rejected the layout with an island removed"

# Routed layout gate, from the flow's route and from ECO 3's
l2-check-route: | $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory check-route ROUTE_FLOW=$(L2_WORK) ROUTE_BUILD=$(L2_BUILD)/route_check
	LAYOUT_LEFS='$(LAYOUT_LEFS)' CHECK_DRC_REPORT=$(L2_WORK)/eco3/2_route_drc.rpt CHECK_GRT_LOG=$(L2_WORK)/eco3/2_route.log \
	  CHECK_TIMING='$(L2_WORK)/6_final_timing.rpt $(L2_WORK)/6_final_shift_timing.rpt' \
	  CHECK_DEF=$(L2_WORK)/final.def CHECK_PENDING=signoff/pending \
	  openroad -no_init -threads 4 -exit scripts/check_route.tcl

# Equivalence of the last netlist with the derivative's RTL with ECO 3, in
# two proofs as for ECO 2: the synthesised netlist of that RTL against it,
# then the layout's netlist against the synthesised one with ECO 3's flop
# under the name of the spare that carries it. Straight from the RTL the
# checker found no relation between the registers.
L2_REFERENCE_NETLIST = $(ECO3_BUILD)/l2/synth/vavau_doa.v

.PHONY: l2-reference-equivalence l2-layout-equivalence
l2-equivalence: eco/eco2/reference.py $(L2_REFERENCE_NETLIST) | $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory l2-reference-equivalence SYNTH_RTL='$(ECO3_RTL_L2)' \
	  SYNTH_STAGES=$(ECO3_BUILD)/l2/synth/stages
	python3 eco/eco2/reference.py $(L2_REFERENCE_NETLIST) $(L2_WORK)/eco3/1_connect.cells $(L2_BUILD)/reference.v
	$(MAKE) --no-print-directory l2-layout-equivalence SYNTH_RTL='$(ECO3_RTL_L2)'

l2-reference-equivalence:
	$(call CHECK_EQUIVALENCE,$(L2_BUILD)/equivalence_reference,$(L2_REFERENCE_NETLIST))

l2-layout-equivalence:
	$(call CHECK_NETLIST_EQUIVALENCE,$(L2_BUILD)/equivalence,$(L2_BUILD)/reference.v,$(L2_WORK)/final.v)

# Hold correlation of the flow's figures with sign-off's, per endpoint at
# FF: the global-route estimate that the last hold repair saw, and the
# final stage's extraction, against a sign-off run's per-endpoint slack
# (L2_SIGNOFF_TIMING, its timing folder). It derives the repair's hold
# margin for the derivative.
L2_SIGNOFF_TIMING ?= build/signoff/vavau_doa_l2/timing
l2-hold-correlation: | $(L2_WORK)/final.gds
	mkdir -p $(L2_BUILD)/hold
	for stage in 5_1_grt:global_routing 6_final:$(L2_WORK)/6_final.spef; do \
	  set -a; . $(L2_WORK)/corner_libs.env; set +a; \
	  STAGE_ODB=$(L2_RESULTS)/$${stage%%:*}.odb FLOW_SDC=$(L2_SDC) HOLD_VIEW=repair \
	    STAGE_PARASITICS=$${stage#*:} PLATFORM_DIR=$(PLATFORM_DIR) HOLD_TSV=$(L2_BUILD)/hold/$${stage%%:*}.tsv \
	    $(ROUTER_EXE) -threads $(NUM_CORES) -exit scripts/hold_endpoints.tcl > $(L2_BUILD)/hold/$${stage%%:*}.log 2>&1 || exit 1; \
	  python3 scripts/hold_correlation.py correlate $(L2_BUILD)/hold/$${stage%%:*}.tsv \
	    $(L2_SIGNOFF_TIMING)/func/FF/sta.tsv $(L2_SIGNOFF_TIMING)/shift/FF/sta.tsv || exit 1; \
	done

# Supply bumps for the sign-off drop analysis, written by the final stage
l2-bumps: $(L2_WORK)/final.gds
	( echo "# Supply bumps: 16 um pads on M9, 50 um apart on each rail"; \
	  echo "# Generated by flow/supply_drop.tcl in the final stage (make l2-bumps); do not edit"; \
	  cat $(L2_REPORTS)/supply_sources.txt ) > signoff/vavau_doa_l2.bumps.toml

endif

# The derivative's own make: its pin script is part of the floorplan
ifdef L2_STAGES
$(FLOW_BUILD)/2_floorplan.def: flow/pins_order.tcl
endif
