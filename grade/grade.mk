# Speed grade 1600 (release 1.3): clk_core at 625 ps in release 1.2's footprint

# The function is release 1.2's: the patched copy of ECO 1. Its source
# folder holds the RTL of that copy and the synthesis script with the
# grade's constraints, and the full flow runs into a build folder of its
# own, with the grade's settings and constraints and with the pins of
# release 1.2's layout.
# The grade's stages run in a make of their own, with the flow's variables
# pointing at the grade's build folder; that make skips this file's rules.
ifndef GRADE_STAGES

GRADE_BUILD := build/g1600
GRADE_SRC := $(GRADE_SOURCE_DIR)
GRADE_WORK := $(CURDIR)/$(GRADE_BUILD)/flow
GRADE_RESULTS := $(GRADE_WORK)/results/asap7/vavau_doa/base
GRADE_REPORTS := $(GRADE_WORK)/reports/asap7/vavau_doa/base
GRADE_LOGS := $(GRADE_WORK)/logs/asap7/vavau_doa/base
GRADE_SDC := flow/vavau_doa_1600.sdc
GRADE_CONFIG := flow/config_1600.mk
GRADE_FOOTPRINT := $(FLOW_BUILD)/final.def
GRADE_RTL = $(ECO_RTL)

GRADE_VARS = GRADE_STAGES=1 FLOW_BUILD=$(GRADE_WORK) FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) FLOW_SDC=$(GRADE_SDC) \
  FLOW_CONFIG=$(GRADE_CONFIG) FOOTPRINT_DEF=$(GRADE_FOOTPRINT)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-eco grade \
  grade-picture grade-checks grade-check-route grade-check-floorplan grade-check-floorplan-fails \
  grade-check-floorplan-straps-fail \
  grade-equivalence grade-lefs grade-check-lef grade-check-lef-fails grade-handoff

# The patched copy's RTL, with the synthesis script and the grade's
# constraints
grade-source: $(GRADE_SRC)/patched

$(GRADE_SRC)/patched: $(ECO_SRC)/patched tools/synth.tcl $(GRADE_SDC)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tools $(GRADE_SRC)/flow
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	cp tools/synth.tcl $(GRADE_SRC)/tools/
	cp $(GRADE_SDC) $(GRADE_SRC)/flow/vavau_doa.sdc
	touch $@

grade-synth: $(GRADE_SYNTH_NETLIST)

# Stages of the grade's flow, each kept as a database as for release 1.1
grade-floorplan grade-place grade-cts grade-grt grade-route grade-eco: grade-%: $(GRADE_SYNTH_NETLIST) $(GRADE_FOOTPRINT)
	$(GRADE_MAKE) $*

# The whole flow. The grade's own make decides which stages are stale, so it
# is always asked.
grade: $(GRADE_WORK)/final.gds

.PHONY: grade-always
$(GRADE_WORK)/final.gds: $(GRADE_SYNTH_NETLIST) $(GRADE_FOOTPRINT) grade-always
	$(GRADE_MAKE) flow

grade-picture: $(GRADE_BUILD)/layout.png

$(GRADE_BUILD)/layout.png: flow/picture.tcl | $(GRADE_WORK)/final.gds
	$(GRADE_MAKE) picture
	cp $(GRADE_WORK)/layout.png $@

# Setup endpoints of a stage by unit, with the worst paths of each:
# make grade-paths STAGE=4_cts [CLASS_SLACK=0]
STAGE ?= 4_cts
CLASS_SLACK ?= 0
grade-paths:
	set -a; . $(GRADE_WORK)/corner_libs.env; set +a; \
	STAGE_NAME=$(STAGE) STAGE_ODB=$(GRADE_RESULTS)/$(STAGE).odb STAGE_TREE=$(if $(filter 3_place,$(STAGE)),0,1) \
	  STAGE_PARASITICS=$(if $(filter 3_place 4_cts,$(STAGE)),placement,$(if $(filter 5_1_grt,$(STAGE)),global_routing,extracted)) \
	  STAGE_SPEF=$(GRADE_WORK)/$(STAGE).spef FLOW_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CLASS_SLACK=$(CLASS_SLACK) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/report_classes.tcl > $(GRADE_WORK)/$(STAGE)_classes.rpt
	sed -n '/^Stage/,/^$$/p' $(GRADE_WORK)/$(STAGE)_classes.rpt

# Release 1.1's own target checks on the grade's layout, with the grade's
# constraints, its loop floors and the final utilisation under the area goal
GRADE_LOOP_FLOORS ?= scan_accumulator=0 lane_running_best=0
GRADE_UTILISATION_MAX ?= 69.9
GRADE_CHECK_VARS = DFT_BUILD=$(GRADE_BUILD)/dft DFT_RESULTS=$(GRADE_RESULTS) DFT_PLACED=$(GRADE_RESULTS)/6_final.odb \
  DFT_FINAL=$(GRADE_WORK)/final.def DFT_FLOORPLAN_DEF=$(GRADE_WORK)/final.def DFT_CORNER_LIBS=$(GRADE_WORK)/corner_libs.env \
  DFT_ROUTED=$(GRADE_RESULTS)/6_final.odb DFT_ROUTED_SPEF=$(GRADE_WORK)/6_final.spef DFT_RTL='$(GRADE_RTL)' \
  DFT_SDC=$(GRADE_SDC) LOOP_TIMING=$(GRADE_WORK)/6_final_timing.rpt LOOP_FLOORS='$(GRADE_LOOP_FLOORS)' \
  UTILISATION_MAX=$(GRADE_UTILISATION_MAX)

grade-checks: | $(GRADE_WORK)/final.gds
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_VARS)

# The floorplan check on the grade's floorplan, placed and final layouts,
# with the grade's settings
GRADE_FLOORPLAN_VARS = FLOW_CONFIG=$(GRADE_CONFIG) CHECK_FLOORPLAN_DEF=$(GRADE_WORK)/2_floorplan.def \
  CHECK_PLACED_DEF=$(GRADE_WORK)/3_place.def CHECK_FINAL_DEF=$(GRADE_WORK)/final.def \
  FLOORPLAN_CHECK_BUILD=$(GRADE_BUILD)/floorplan_check

grade-check-floorplan grade-check-floorplan-fails grade-check-floorplan-straps-fail: grade-%: | $(GRADE_WORK)/final.gds
	$(MAKE) --no-print-directory $* $(GRADE_FLOORPLAN_VARS)

# Routed layout gate, from the grade's own logs and reports
grade-check-route: | $(GRADE_WORK)/final.gds
	$(MAKE) --no-print-directory check-route ROUTE_FLOW=$(GRADE_WORK) ROUTE_BUILD=$(GRADE_BUILD)/route_check

# Equivalence of the grade's last netlist with the patched RTL
grade-equivalence: | $(GRADE_WORK)/final.gds
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_BUILD=$(GRADE_BUILD)/equivalence \
	  EQUIVALENCE_NETLIST=$(GRADE_WORK)/final.v SYNTH_RTL='$(GRADE_RTL)' SYNTH_STAGES=$(GRADE_SYNTH_DIR)/stages

# Hand-off views of the grade, built and tried by release 1.1's rules, with
# the grade's constraints
GRADE_HANDOFF := $(GRADE_BUILD)/handoff
GRADE_HANDOFF_VARS = HANDOFF=$(GRADE_HANDOFF) FLOW_BUILD=$(GRADE_WORK) RESULTS=$(GRADE_RESULTS) FLOW_SDC=$(GRADE_SDC) \
  -o $(GRADE_WORK)/final.gds -o $(GRADE_WORK)/corner_libs.env

grade-handoff: | $(GRADE_WORK)/final.gds
	$(MAKE) --no-print-directory handoff handoff-trial handoff-trial-fails $(GRADE_HANDOFF_VARS)

grade-lefs: | $(GRADE_WORK)/final.gds
	$(MAKE) --no-print-directory $(GRADE_HANDOFF)/vavau_doa.lef $(GRADE_HANDOFF_VARS)

.PHONY: grade-handoff-trial-abstract grade-handoff-trial-ss
grade-handoff-trial-abstract grade-handoff-trial-ss: grade-handoff-trial-%:
	$(MAKE) --no-print-directory handoff-trial-$* $(GRADE_HANDOFF_VARS)

# The grade keeps release 1.2's pins, outline and supply grid, so its
# abstract must equal ECO 1's line for line
grade-check-lef: | $(ECO_HANDOFF)/vavau_doa.lef $(GRADE_HANDOFF)/vavau_doa.lef
	@if cmp -s $(ECO_HANDOFF)/vavau_doa.lef $(GRADE_HANDOFF)/vavau_doa.lef; then \
	  echo "PASS abstract: $(GRADE_HANDOFF)/vavau_doa.lef equals $(ECO_HANDOFF)/vavau_doa.lef"; \
	else \
	  echo "FAIL abstract: $(GRADE_HANDOFF)/vavau_doa.lef differs from $(ECO_HANDOFF)/vavau_doa.lef"; \
	  diff $(ECO_HANDOFF)/vavau_doa.lef $(GRADE_HANDOFF)/vavau_doa.lef | head -6; \
	  exit 1; \
	fi

# Show that it fails once a pin of the grade's abstract has moved
grade-check-lef-fails: | $(ECO_HANDOFF)/vavau_doa.lef $(GRADE_HANDOFF)/vavau_doa.lef
	@mkdir -p $(GRADE_BUILD)/lef_check
	sh scripts/faults/move_pin.sh $(GRADE_HANDOFF)/vavau_doa.lef $(GRADE_BUILD)/lef_check/vavau_doa.lef
	! $(MAKE) --no-print-directory grade-check-lef GRADE_HANDOFF=$(GRADE_BUILD)/lef_check
	@echo "grade-check-lef-fails: the check rejected the abstract with a moved pin"

# Hold correlation of the flow's figures with sign-off's, per endpoint at
# FF: the global-route estimate that the last hold repair saw, and the
# final stage's extraction, against a sign-off run's per-endpoint slack
# (GRADE_SIGNOFF_TIMING, its timing folder). It derives the repair's hold
# margin for this layout.
GRADE_SIGNOFF_TIMING ?= build/signoff/vavau_doa_1600/timing
.PHONY: grade-hold-correlation
grade-hold-correlation: | $(GRADE_WORK)/final.gds
	mkdir -p $(GRADE_BUILD)/hold
	for stage in 5_1_grt:global_routing 6_final:$(GRADE_WORK)/6_final.spef; do \
	  set -a; . $(GRADE_WORK)/corner_libs.env; set +a; \
	  STAGE_ODB=$(GRADE_RESULTS)/$${stage%%:*}.odb FLOW_SDC=$(GRADE_SDC) HOLD_VIEW=repair \
	    STAGE_PARASITICS=$${stage#*:} PLATFORM_DIR=$(PLATFORM_DIR) HOLD_TSV=$(GRADE_BUILD)/hold/$${stage%%:*}.tsv \
	    $(ROUTER_EXE) -threads $(NUM_CORES) -exit scripts/hold_endpoints.tcl > $(GRADE_BUILD)/hold/$${stage%%:*}.log 2>&1 || exit 1; \
	  python3 scripts/hold_correlation.py correlate $(GRADE_BUILD)/hold/$${stage%%:*}.tsv \
	    $(GRADE_SIGNOFF_TIMING)/func/FF/sta.tsv $(GRADE_SIGNOFF_TIMING)/shift/FF/sta.tsv || exit 1; \
	done

endif
