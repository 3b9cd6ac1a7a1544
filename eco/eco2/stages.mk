# ECO 2: the saturation guard, metal-only on the spare base

# The stages start from the spare base's routed database and change only
# the wiring: spares are connected, the changed nets are routed with every
# other net held, and the flow's last stage makes the reports and the GDS.
ifndef GRADE_STAGES

ECO2_BUILD := build/eco2
ECO2_WORK := $(CURDIR)/$(ECO2_BUILD)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/vavau_doa/base
ECO2_REPORTS := $(ECO2_WORK)/reports/asap7/vavau_doa/base
ECO2_LOGS := $(ECO2_WORK)/logs/asap7/vavau_doa/base
ECO2_STAGES := $(ECO2_BUILD)/stages
ECO2_START := $(SPARES_RESULTS)/6_final.odb
ECO2_REPEAT_UM ?= 60

.PHONY: eco2 eco2-connect eco2-route eco2-final eco2-picture eco2-checks eco2-check-route eco2-check-floorplan \
  eco2-equivalence eco2-lefs eco2-check-lef eco2-handoff eco2-handoff-trial-abstract eco2-handoff-trial-ss

# Connect the change on spares; the changed nets lose their wires
eco2-connect: $(ECO2_STAGES)/1_connect.def

$(ECO2_STAGES)/1_connect.def: $(SPARES_WORK)/final.gds eco/eco2/connect.tcl
	mkdir -p $(ECO2_STAGES)
	ECO_INPUT=$(ECO2_START) ECO_OUTPUT=$(ECO2_STAGES)/1_connect.odb ECO_DEF=$@.part \
	  ECO_SPARES_OUT=$(ECO2_STAGES)/1_connect.spares ECO_NETS_OUT=$(ECO2_STAGES)/1_connect.nets \
	  ECO_REPEAT_UM=$(ECO2_REPEAT_UM) \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit eco/eco2/connect.tcl > $(ECO2_STAGES)/1_connect.log 2>&1 \
	  || (tail -20 $(ECO2_STAGES)/1_connect.log; exit 1)
	mv $@.part $@
	grep -E '^ECO connect:' $(ECO2_STAGES)/1_connect.log

# Route the changed nets alone with every other net held, then splice
# their wiring into the connected layout
eco2-route: $(ECO2_STAGES)/2_route.odb

$(ECO2_STAGES)/2_route.odb: $(ECO2_STAGES)/1_connect.def eco/eco2/route.tcl eco/eco2/splice.py flow/route_layers.tcl \
  $(ECO2_BUILD)/flow.env
	set -a; . $(ECO2_BUILD)/flow.env; set +a; \
	LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_DIR=$(CURDIR)/flow ECO_DEF=$< ECO_NETS_IN=$(ECO2_STAGES)/1_connect.nets \
	  ECO_DRC_REPORT=$(ECO2_STAGES)/2_route_drc.rpt ECO_SCRATCH_DEF=$(ECO2_STAGES)/2_scratch.def \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit eco/eco2/route.tcl > $(ECO2_STAGES)/2_route.log 2>&1 \
	  || (tail -20 $(ECO2_STAGES)/2_route.log; exit 1)
	grep -E '^ECO route:|GRT-0096|Total wire|violations' $(ECO2_STAGES)/2_route.log | tail -8
	python3 eco/eco2/splice.py $< $(ECO2_STAGES)/2_scratch.def $(ECO2_STAGES)/1_connect.nets $(ECO2_STAGES)/2_route.def
	printf '%s\n' $(foreach lef,$(LAYOUT_LEFS),'read_lef $(lef)') 'read_def $(ECO2_STAGES)/2_route.def' \
	  'write_db $@' > $(ECO2_STAGES)/2_read.tcl
	$(ROUTER_EXE) -exit $(ECO2_STAGES)/2_read.tcl > $(ECO2_STAGES)/2_read.log 2>&1 || (tail -20 $(ECO2_STAGES)/2_read.log; exit 1)

# Routing settings of the spare base, which the route stage keeps
$(ECO2_BUILD)/flow.env: flow/config.mk flow/config_1600.mk $(SPARES_CONFIG)
	mkdir -p $(ECO2_BUILD)
	$(ECO2_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  print-ROUTE_ADJUST_M2 print-ROUTE_ADJUST_M3 print-ROUTE_ADJUST_M4_M5 print-ROUTE_ADJUST_M6_M7 \
	  | sed -n "s/^\([A-Z0-9_]*\): \(.*\)/\1='\2'/p" > $@

# Final report, drop analysis and GDS by the flow's last stage, after ECO
# 3's gates (eco/eco3/eco3.mk)
ECO2_KEEP = $(foreach stage,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc \
  4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc,-o $(ECO2_RESULTS)/$(stage))
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SPARES_CONFIG) \
  WORK_HOME=$(ECO2_WORK) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(ROUTER_EXE) FLOW_DIR=$(CURDIR)/flow \
  FLOW_NETLIST=$(abspath $(GRADE_SYNTH_NETLIST)) FLOW_SDC=$(abspath $(GRADE_SDC)) \
  FOOTPRINT_DEF=$(abspath $(GRADE_FOOTPRINT)) DONT_USE_CELLS='$(DONT_USE)'

eco2-final: $(ECO2_WORK)/final.gds

$(ECO2_WORK)/final.gds: $(ECO3_BUILD)/g1600/2_route.odb flow/supply_rc.tcl flow/supply_drop.tcl
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_RESULTS)
	cp $< $(ECO2_RESULTS)/5_route.odb
	cp $(SPARES_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) $(ECO2_KEEP) finish
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_WORK)/final.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_WORK)/final.v
	cp $(GRADE_SDC) $(ECO2_WORK)/final.sdc
	cp $(SPARES_WORK)/corner_libs.env $(ECO2_WORK)/corner_libs.env
	for sdc in $(GRADE_SDC):6_final_timing.rpt $(FLOW_SHIFT_SDC):6_final_shift_timing.rpt; do \
	  set -a; . $(SPARES_WORK)/corner_libs.env; set +a; \
	  STAGE_NAME=6_final STAGE_ODB=$(ECO2_RESULTS)/6_final.odb STAGE_TREE=1 STAGE_PARASITICS=extracted \
	    STAGE_SPEF=$(ECO2_WORK)/6_final.spef FLOW_SDC=$${sdc%%:*} PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(ECO2_WORK)/$${sdc##*:} || exit 1; \
	  sed -n -e '/^corner/,/^Utilisation/p' $(ECO2_WORK)/$${sdc##*:}; \
	done
	cp $(ECO2_RESULTS)/6_final.gds $@

eco2: $(ECO2_WORK)/final.gds

# Slack of the change's own endpoints on the final layout
.PHONY: eco2-endpoints
eco2-endpoints: | $(ECO2_WORK)/final.gds
	set -a; . $(SPARES_WORK)/corner_libs.env; set +a; \
	STAGE_ODB=$(ECO2_RESULTS)/6_final.odb STAGE_SPEF=$(ECO2_WORK)/6_final.spef FLOW_SDC=$(GRADE_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_SPARES_IN=$(ECO2_STAGES)/1_connect.spares \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit eco/eco2/endpoints.tcl > $(ECO2_BUILD)/endpoints.rpt 2>&1 \
	  || (tail -20 $(ECO2_BUILD)/endpoints.rpt; exit 1)
	sed -n '/^endpoint/,$$p' $(ECO2_BUILD)/endpoints.rpt

# Layout picture with the islands and the used spares marked
eco2-picture: $(ECO2_BUILD)/layout.png

$(ECO2_BUILD)/layout.png: flow/picture_spares.py | $(ECO2_WORK)/final.gds
	LAYOUT_GDS=$(ECO2_WORK)/final.gds LAYOUT_DEF=$(ECO2_WORK)/final.def LAYOUT_PNG=$@ \
	  MARK_USED=$(ECO2_STAGES)/1_connect.spares QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_spares.py

# Release 1.1's own target checks on the ECO layout
ECO2_CHECK_VARS = DFT_BUILD=$(ECO2_BUILD)/dft DFT_RESULTS=$(ECO2_RESULTS) DFT_PLACED=$(ECO2_RESULTS)/6_final.odb \
  DFT_FINAL=$(ECO2_WORK)/final.def DFT_FLOORPLAN_DEF=$(ECO2_WORK)/final.def DFT_CORNER_LIBS=$(ECO2_WORK)/corner_libs.env \
  DFT_ROUTED=$(ECO2_RESULTS)/6_final.odb DFT_ROUTED_SPEF=$(ECO2_WORK)/6_final.spef DFT_RTL='$(ECO3_RTL_1600)' \
  DFT_SDC=$(GRADE_SDC) LOOP_TIMING=$(ECO2_WORK)/6_final_timing.rpt LOOP_FLOORS='$(GRADE_LOOP_FLOORS)' \
  UTILISATION_MAX=$(GRADE_UTILISATION_MAX)

eco2-checks: | $(ECO2_WORK)/final.gds
	$(MAKE) --no-print-directory checks $(ECO2_CHECK_VARS)

# Routed layout gate, from the route stages of ECO 2 and of ECO 3
eco2-check-route: | $(ECO2_WORK)/final.gds
	for stage in $(ECO2_STAGES)/2_route $(ECO3_BUILD)/g1600/2_route; do \
	  LAYOUT_LEFS='$(LAYOUT_LEFS)' CHECK_DRC_REPORT=$${stage}_drc.rpt CHECK_GRT_LOG=$$stage.log \
	    CHECK_TIMING='$(ECO2_WORK)/6_final_timing.rpt $(ECO2_WORK)/6_final_shift_timing.rpt' \
	    CHECK_DEF=$(ECO2_WORK)/final.def CHECK_PENDING=signoff/pending \
	    openroad -no_init -threads 4 -exit scripts/check_route.tcl || exit 1; \
	done

# The floorplan check with the spare count and reach on the ECO layout
eco2-check-floorplan: | $(ECO2_WORK)/final.gds
	CHECK_DEF=$(ECO2_WORK)/final.def CHECK_STAGE=final LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_CONFIG=$(SPARES_CONFIG) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Equivalence of the last netlist with the RTL of ECO 1, ECO 2 and ECO 3,
# in two proofs: the synthesised netlist of that RTL against it, then the
# layout's netlist against the synthesised one with the new registers of
# ECO 2 and ECO 3 under the names of the spares that carry them. The spares'
# names share nothing with the RTL's, and a proof straight from the RTL
# found no relation between the registers (run R45).
ECO2_REFERENCE_NETLIST = $(ECO3_BUILD)/g1600/synth/vavau_doa.v

.PHONY: eco2-equivalence eco2-equivalence-fails
eco2-equivalence: eco/eco2/reference.py $(ECO2_REFERENCE_NETLIST) | $(ECO2_WORK)/final.gds
	$(MAKE) --no-print-directory eco2-reference-equivalence SYNTH_RTL='$(ECO3_RTL_1600)' \
	  SYNTH_STAGES=$(ECO3_BUILD)/g1600/synth/stages
	cat $(ECO2_STAGES)/1_connect.spares $(ECO3_BUILD)/g1600/1_connect.cells > $(ECO2_BUILD)/spares.txt
	python3 eco/eco2/reference.py $(ECO2_REFERENCE_NETLIST) $(ECO2_BUILD)/spares.txt $(ECO2_BUILD)/reference.v
	$(MAKE) --no-print-directory eco2-layout-equivalence SYNTH_RTL='$(ECO3_RTL_1600)'

.PHONY: eco2-reference-equivalence eco2-layout-equivalence
eco2-reference-equivalence:
	$(call CHECK_EQUIVALENCE,$(ECO2_BUILD)/equivalence_reference,$(ECO2_REFERENCE_NETLIST))

eco2-layout-equivalence:
	$(call CHECK_NETLIST_EQUIVALENCE,$(ECO2_BUILD)/equivalence,$(ECO2_BUILD)/reference.v,$(ECO2_WORK)/final.v)

# Show that the second proof fails on a copy whose one-target gate takes
# one of its three A inputs from the unguarded term
eco2-equivalence-fails: $(ECO2_REFERENCE_NETLIST) | $(ECO2_WORK)/final.gds
	cat $(ECO2_STAGES)/1_connect.spares $(ECO3_BUILD)/g1600/1_connect.cells > $(ECO2_BUILD)/spares.txt
	python3 eco/eco2/reference.py $(ECO2_REFERENCE_NETLIST) $(ECO2_BUILD)/spares.txt $(ECO2_BUILD)/reference.v
	python3 scripts/faults/unguard.py $(ECO2_WORK)/final.v $(ECO2_STAGES)/1_connect.spares $(ECO2_BUILD)/spoiled.v
	$(MAKE) --no-print-directory eco2-spoiled-equivalence SYNTH_RTL='$(ECO3_RTL_1600)'
	@echo "eco2-equivalence-fails: the check did not pass on the unguarded input"

.PHONY: eco2-spoiled-equivalence
eco2-spoiled-equivalence:
	$(call CHECK_NETLIST_EQUIVALENCE,$(ECO2_BUILD)/equivalence_spoiled,$(ECO2_BUILD)/reference.v,$(ECO2_BUILD)/spoiled.v,different)

# Hand-off views, built and tried by release 1.1's rules
ECO2_HANDOFF := $(ECO2_BUILD)/handoff
ECO2_HANDOFF_VARS = HANDOFF=$(ECO2_HANDOFF) FLOW_BUILD=$(ECO2_WORK) RESULTS=$(ECO2_RESULTS) FLOW_SDC=$(GRADE_SDC) \
  -o $(ECO2_WORK)/final.gds -o $(ECO2_WORK)/corner_libs.env

eco2-handoff: | $(ECO2_WORK)/final.gds
	$(MAKE) --no-print-directory handoff handoff-trial handoff-trial-fails $(ECO2_HANDOFF_VARS)

eco2-lefs: | $(ECO2_WORK)/final.gds
	$(MAKE) --no-print-directory $(ECO2_HANDOFF)/vavau_doa.lef $(ECO2_HANDOFF_VARS)

eco2-handoff-trial-abstract eco2-handoff-trial-ss: eco2-handoff-trial-%:
	$(MAKE) --no-print-directory handoff-trial-$* $(ECO2_HANDOFF_VARS)

# A metal-only change keeps the abstract of release 1.2
eco2-check-lef: | $(ECO_HANDOFF)/vavau_doa.lef $(ECO2_HANDOFF)/vavau_doa.lef
	$(MAKE) --no-print-directory grade-check-lef GRADE_HANDOFF=$(ECO2_HANDOFF)

endif
