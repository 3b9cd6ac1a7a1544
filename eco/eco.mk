# ECO 1: minimum pair separation (release 1.2)

# The frozen release 1.1 sources stay as they are. The patches apply to a
# copy in the build folder, which is synthesised as the reference of the
# change, and the ECO stages edit release 1.1's routed database.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_SOURCE_DIR)
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_WORK := $(CURDIR)/$(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/vavau_doa/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/vavau_doa/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/vavau_doa/base
ECO_STAGES := $(ECO_BUILD)/stages
ECO_START := $(RESULTS)/6_final.odb
ECO_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_CASES := separation separation_low
ECO_FILL_REACH ?= 3

.PHONY: eco-source eco-synth eco eco-insert eco-scan eco-repair eco-route eco-final eco-checks \
  eco-check-route eco-check-lef eco-check-lef-fails eco-equivalence eco-picture

# Patched copy of the RTL, testbench and model, with the new cases
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py) tools/synth.tcl flow/vavau_doa.sdc
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tools $(ECO_SRC)/flow $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	cp flow/vavau_doa.sdc $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/make_cases.py $(ECO_CASES)
	python3 $(ECO_SRC)/model/check_model.py
	touch $@

# Reference netlist of the change and the separation unit
eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_UNIT_NETLIST)

# Settings of the release 1.1 flow that the ECO stages keep
$(ECO_BUILD)/flow.env: flow/config.mk
	mkdir -p $(ECO_BUILD)
	$(ORFS) $(KEEP_SYNTH) print-FILL_CELLS print-HOLD_SLACK_MARGIN print-SETUP_SLACK_MARGIN \
	  print-SCAN_CHAINS print-SCAN_HOLD_HEADROOM print-SCAN_HOLD_BUFFER print-SCAN_HOLD_ROUNDS \
	  print-HOLD_DELAY_CELLS print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  print-ROUTE_ADJUST_M2 print-ROUTE_ADJUST_M3 print-ROUTE_ADJUST_M4_M5 print-ROUTE_ADJUST_M6_M7 \
	  | sed -n "s/^\([A-Z0-9_]*\): \(.*\)/\1='\2'/p" > $@

ECO_ENV = set -a; . $(FLOW_BUILD)/corner_libs.env; . $(ECO_BUILD)/flow.env; set +a; \
  FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=flow/vavau_doa.sdc \
  SHIFT_SDC=$(FLOW_SHIFT_SDC) ECO_FILL_REACH=$(ECO_FILL_REACH)
ECO_ROUTER = $(ROUTER_EXE) -threads $(NUM_CORES) -exit

# Insert the change: new flops and their load logic, the compare, the AND
# on the two-target signal and the read data terms, placed by their logic
eco-insert: $(ECO_STAGES)/1_insert.odb

$(ECO_STAGES)/1_insert.odb: $(FLOW_BUILD)/final.gds $(ECO_SYNTH_NETLIST) $(ECO_UNIT_NETLIST) $(ECO_BUILD)/flow.env \
  eco/insert.tcl eco/legalise.tcl
	mkdir -p $(ECO_STAGES)
	$(ECO_ENV) ECO_INPUT=$(ECO_START) ECO_OUTPUT=$@ ECO_NETLIST=$(ECO_SYNTH_NETLIST) \
	  ECO_UNIT_NETLIST=$(ECO_UNIT_NETLIST) ECO_CELLS_OUT=$(ECO_STAGES)/1_insert.cells \
	  $(ECO_ROUTER) eco/insert.tcl > $(ECO_STAGES)/1_insert.log 2>&1 || (tail -20 $(ECO_STAGES)/1_insert.log; exit 1)
	grep -E '^ECO (insert|legalise):' $(ECO_STAGES)/1_insert.log

# Put the new flops on the chains and pad the new links
eco-scan: $(ECO_STAGES)/2_scan.odb

$(ECO_STAGES)/2_scan.odb: $(ECO_STAGES)/1_insert.odb eco/scan.tcl
	$(ECO_ENV) ECO_INPUT=$< ECO_OUTPUT=$@ ECO_CELLS_IN=$(ECO_STAGES)/1_insert.cells \
	  ECO_CELLS_OUT=$(ECO_STAGES)/2_scan.cells ECO_NETS_OUT=$(ECO_STAGES)/2_scan.nets \
	  ECO_SINKS_OUT=$(ECO_STAGES)/2_scan.sinks \
	  $(ECO_ROUTER) eco/scan.tcl > $(ECO_STAGES)/2_scan.log 2>&1 || (tail -20 $(ECO_STAGES)/2_scan.log; exit 1)
	grep -E '^ECO scan: (chain|[0-9]|.*padded)' $(ECO_STAGES)/2_scan.log

# Hold of the changed endpoints, and placement of the new buffers
eco-repair: $(ECO_STAGES)/3_repair.odb

$(ECO_STAGES)/3_repair.odb: $(ECO_STAGES)/2_scan.odb eco/repair.tcl eco/legalise.tcl
	$(ECO_ENV) ECO_INPUT=$< ECO_OUTPUT=$@ ECO_CELLS_IN=$(ECO_STAGES)/2_scan.cells \
	  ECO_CELLS_OUT=$(ECO_STAGES)/3_repair.cells ECO_SINKS_IN=$(ECO_STAGES)/2_scan.sinks \
	  $(ECO_ROUTER) eco/repair.tcl > $(ECO_STAGES)/3_repair.log 2>&1 || (tail -20 $(ECO_STAGES)/3_repair.log; exit 1)
	grep -E '^ECO (repair|legalise):' $(ECO_STAGES)/3_repair.log

# Route the changed nets and fill
eco-route: $(ECO_STAGES)/4_route.odb

$(ECO_STAGES)/4_route.odb: $(ECO_STAGES)/3_repair.odb eco/route.tcl flow/route_layers.tcl
	$(ECO_ENV) ECO_INPUT=$< ECO_OUTPUT=$@ ECO_CELLS_IN=$(ECO_STAGES)/3_repair.cells \
	  ECO_NETS_IN=$(ECO_STAGES)/2_scan.nets ECO_DRC_REPORT=$(ECO_STAGES)/4_route_drc.rpt \
	  $(ECO_ROUTER) eco/route.tcl > $(ECO_STAGES)/4_route.log 2>&1 || (tail -20 $(ECO_STAGES)/4_route.log; exit 1)
	grep -E '^ECO route:|GRT-0096|Total wire|violations' $(ECO_STAGES)/4_route.log | tail -8

# Final report, drop analysis and GDS by the flow's last stage, from the
# routed ECO database with ECO 3's gates (eco/eco3/eco3.mk) in the place of
# its routed database
ECO_KEEP = $(foreach stage,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc \
  4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc,-o $(ECO_RESULTS)/$(stage))

eco-final: $(ECO_WORK)/final.gds

$(ECO_WORK)/final.gds: $(ECO3_BUILD)/g1475/2_route.odb flow/supply_rc.tcl flow/supply_drop.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) WORK_HOME=$(ECO_WORK) $(ECO_KEEP) finish
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_WORK)/final.v
	cp $(FLOW_SDC) $(ECO_WORK)/final.sdc
	cp $(FLOW_BUILD)/corner_libs.env $(ECO_WORK)/corner_libs.env
	for sdc in $(FLOW_SDC):6_final_timing.rpt $(FLOW_SHIFT_SDC):6_final_shift_timing.rpt; do \
	  set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	  STAGE_NAME=6_final STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_TREE=1 STAGE_PARASITICS=extracted \
	    STAGE_SPEF=$(ECO_WORK)/6_final.spef FLOW_SDC=$${sdc%%:*} PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER_EXE) -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(ECO_WORK)/$${sdc##*:} || exit 1; \
	  sed -n -e '/^corner/,/^Utilisation/p' $(ECO_WORK)/$${sdc##*:}; \
	done
	cp $(ECO_RESULTS)/6_final.gds $@

eco: $(ECO_WORK)/final.gds

# Layout picture with the ECO's cells marked
eco-picture: $(ECO_BUILD)/layout.png

$(ECO_BUILD)/layout.png: $(ECO_WORK)/final.gds eco/picture.py
	LAYOUT_GDS=$(ECO_WORK)/final.gds LAYOUT_DEF=$(ECO_WORK)/final.def LAYOUT_PNG=$@ \
	  ECO_CELLS=$(ECO_STAGES)/3_repair.cells QT_QPA_PLATFORM=offscreen klayout -zz -r eco/picture.py

# Release 1.1's own target checks on the ECO layout. The floorplan is
# release 1.1's, unchanged by the ECO.
ECO_CHECK_VARS = DFT_BUILD=$(ECO_BUILD)/dft DFT_RESULTS=$(ECO_RESULTS) DFT_PLACED=$(ECO_RESULTS)/6_final.odb \
  DFT_FINAL=$(ECO_WORK)/final.def DFT_ROUTED=$(ECO_RESULTS)/6_final.odb DFT_ROUTED_SPEF=$(ECO_WORK)/6_final.spef \
  DFT_RTL='$(ECO3_RTL_1475)' LOOP_TIMING=$(ECO_WORK)/6_final_timing.rpt

eco-checks: | $(ECO_WORK)/final.gds
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

# Routed layout gate, from the route stages of ECO 1 and of ECO 3
eco-check-route: | $(ECO_WORK)/final.gds
	for stage in $(ECO_STAGES)/4_route $(ECO3_BUILD)/g1475/2_route; do \
	  LAYOUT_LEFS='$(LAYOUT_LEFS)' CHECK_DRC_REPORT=$${stage}_drc.rpt CHECK_GRT_LOG=$$stage.log \
	    CHECK_TIMING='$(ECO_WORK)/6_final_timing.rpt $(ECO_WORK)/6_final_shift_timing.rpt' \
	    CHECK_DEF=$(ECO_WORK)/final.def CHECK_PENDING=signoff/pending \
	    openroad -no_init -threads 4 -exit scripts/check_route.tcl || exit 1; \
	done

# Equivalence of the last netlist with the RTL of ECO 1 and ECO 3
eco-equivalence: $(ECO3_BUILD)/g1475/synth/vavau_doa.v | $(ECO_WORK)/final.gds
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_BUILD=$(ECO_BUILD)/equivalence \
	  EQUIVALENCE_NETLIST=$(ECO_WORK)/final.v SYNTH_RTL='$(ECO3_RTL_1475)' SYNTH_STAGES=$(ECO3_BUILD)/g1475/synth/stages

# Hand-off views from the ECO database, built and tried by the same rules
# as release 1.1's. The ECO's final stage has made the layout, so the rules
# take it as it is.
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) FLOW_BUILD=$(ECO_WORK) RESULTS=$(ECO_RESULTS) \
  -o $(ECO_WORK)/final.gds -o $(ECO_WORK)/corner_libs.env

.PHONY: eco-handoff eco-handoff-trial-abstract eco-handoff-trial-ss eco-lefs

eco-handoff: | $(ECO_WORK)/final.gds
	$(MAKE) --no-print-directory handoff handoff-trial handoff-trial-fails $(ECO_HANDOFF_VARS)

# Both abstracts, for the comparison below
eco-lefs: $(HANDOFF)/vavau_doa.lef | $(ECO_WORK)/final.gds
	$(MAKE) --no-print-directory $(ECO_HANDOFF)/vavau_doa.lef $(ECO_HANDOFF_VARS)

eco-handoff-trial-abstract eco-handoff-trial-ss: eco-handoff-trial-%:
	$(MAKE) --no-print-directory handoff-trial-$* $(ECO_HANDOFF_VARS)

# The ECO leaves pins, outline and supply grid alone, so its abstract must
# equal release 1.1's line for line
eco-check-lef: | $(HANDOFF)/vavau_doa.lef $(ECO_HANDOFF)/vavau_doa.lef
	@if cmp -s $(HANDOFF)/vavau_doa.lef $(ECO_HANDOFF)/vavau_doa.lef; then \
	  echo "PASS abstract: $(ECO_HANDOFF)/vavau_doa.lef equals $(HANDOFF)/vavau_doa.lef"; \
	else \
	  echo "FAIL abstract: $(ECO_HANDOFF)/vavau_doa.lef differs from $(HANDOFF)/vavau_doa.lef"; \
	  diff $(HANDOFF)/vavau_doa.lef $(ECO_HANDOFF)/vavau_doa.lef | head -6; \
	  exit 1; \
	fi

# Show that it fails once a pin of the ECO's abstract has moved
eco-check-lef-fails: | $(HANDOFF)/vavau_doa.lef $(ECO_HANDOFF)/vavau_doa.lef
	@mkdir -p $(ECO_BUILD)/lef_check
	sh scripts/faults/move_pin.sh $(ECO_HANDOFF)/vavau_doa.lef $(ECO_BUILD)/lef_check/vavau_doa.lef
	! $(MAKE) --no-print-directory eco-check-lef ECO_HANDOFF=$(ECO_BUILD)/lef_check
	@echo "eco-check-lef-fails: the check rejected the abstract with a moved pin"

# The separation tests of the patched bench against planted faults, each in
# a copy of the patched RTL, and against release 1.1's RTL: the compare
# taken as > in place of >= (strict), S taken from the live core copy of
# THRESHOLD in place of the copy sampled with each detection (live), and
# the pair's distance taken as i - j in place of j - i (swapped). The test
# of a write across a decision, run alone (separation_window, which the
# bench runs only on request), the whole threshold run and the runs below
# must pass on the patched RTL as it stands; each fault must fail, once
# started, the runs listed for it. The window test does not see strict,
# whose only change is at a distance equal to S: its detection lies one
# beam apart under S of 1 and 2, where > and >= agree on the result.
# Three more runs start only on request: the same window written the other
# way (separation_window_reverse), THRESHOLD with S around each reset alone
# and in the first cycles after it (separation_resets), and every value of
# S on the detections that pass the threshold test (separation_sweep). None
# of them writes S between a detection's sample and its compare in the
# direction that live shows, so live passes them.
ECO_BENCH_RUNS := separation_window threshold separation_window_reverse separation_resets separation_sweep
ECO_BENCH_CATCHES := strict:threshold,separation_window_reverse,separation_resets,separation_sweep \
  live:separation_window,threshold \
  swapped:separation_window,threshold,separation_window_reverse,separation_resets,separation_sweep \
  release_1_1:separation_window,threshold,separation_window_reverse,separation_resets,separation_sweep
ECO_BENCH_FILES = tb/models/asap7_clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv \
  $(ECO_SRC)/tb/vavau_doa_tb_pkg.sv $(ECO_SRC)/tb/vavau_doa_protocol.sv $(ECO_SRC)/tb/vavau_doa_tb.sv
ECO_BENCH_PERIOD ?= 0.678

.PHONY: eco-bench-faults
eco-bench-faults: $(ECO_SRC)/patched
	@status=0; for entry in none:$(subst $(space),$(comma),$(ECO_BENCH_RUNS)) $(ECO_BENCH_CATCHES); do \
	  fault=$${entry%%:*}; runs=$$(echo $${entry#*:} | tr , ' '); \
	  dir=$(ECO_BUILD)/bench_faults/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    none) rtl="$(ECO_RTL)";; \
	    release_1_1) rtl="$(DFT_RTL)";; \
	    *) cp -r $(ECO_SRC)/rtl $$dir/; rtl="$(patsubst $(ECO_SRC)/%,$$dir/%,$(ECO_RTL))";; \
	  esac; \
	  case $$fault in \
	    strict) sed -i 's/distance >= separation/distance > separation/' $$dir/rtl/vavau_decision_separation.sv;; \
	    live) sed -i 's/\.separation (threshold_sample\[21:16\])/.separation (threshold[21:16])/' $$dir/rtl/vavau_decision.sv;; \
	    swapped) sed -i 's/distance = pair_j - pair_i/distance = pair_i - pair_j/' $$dir/rtl/vavau_decision_separation.sv;; \
	  esac; \
	  if [ -d $$dir/rtl ] && diff -rq $(ECO_SRC)/rtl $$dir/rtl > /dev/null; then \
	    echo "FAIL eco-bench-faults: the fault $$fault was not planted"; exit 1; fi; \
	  for run in $$runs; do \
	    printf '%s\n' $(ECO_BENCH_FILES) $$rtl +test=$$run +period_ns=$(ECO_BENCH_PERIOD) > $$dir/$$run.f; \
	    $(call SIMULATE,$$dir/$$run.f,vavau_doa_tb,1) > $$dir/$$run.log 2>&1; \
	    passed=0; if [ $$? -eq 0 ] && ! grep -q 'BENCH FAIL' $$dir/$$run.log && tail -1 $$dir/$$run.log | grep -q 'BENCH PASS'; then passed=1; fi; \
	    if ! grep -q "run $$run, clk_core" $$dir/$$run.log; then \
	      echo "FAIL eco-bench-faults: test=$$run did not start on $$fault"; tail -3 $$dir/$$run.log; status=1; \
	    elif [ $$fault = none ] && [ $$passed = 1 ]; then \
	      echo "passes: test=$$run on the patched RTL"; \
	    elif [ $$fault = none ]; then \
	      echo "FAIL eco-bench-faults: test=$$run fails on the patched RTL"; status=1; \
	    elif [ $$passed = 0 ]; then \
	      echo "caught: $$fault by test=$$run: $$(grep -m1 -E 'BENCH FAIL|differs|MISMATCH' $$dir/$$run.log | cut -c1-150)"; \
	    else \
	      echo "FAIL eco-bench-faults: $$fault survives test=$$run"; status=1; \
	    fi; \
	  done; \
	done; exit $$status

# The floorplan check on the ECO's final layout: the macros and the grid
# are release 1.1's, and the straps over each macro are counted again
.PHONY: eco-check-floorplan
eco-check-floorplan: | $(ECO_WORK)/final.gds
	CHECK_DEF=$(ECO_WORK)/final.def CHECK_STAGE=final $(CHECK)
