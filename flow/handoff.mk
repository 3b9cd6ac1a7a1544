# Hand-off views from the final database: GDS, abstract, netlist, both
# constraint sets, and the parasitics and timing model of each corner
HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss ff
HANDOFF_LIBS_ss := SLOW_LIB_FILES
HANDOFF_LIBS_ff := FAST_LIB_FILES
HANDOFF_VIEWS := $(HANDOFF)/vavau_doa.gds $(HANDOFF)/vavau_doa.lef $(HANDOFF)/vavau_doa.v \
  $(HANDOFF)/vavau_doa.sdc $(HANDOFF)/vavau_doa_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vavau_doa_$(corner).lib $(HANDOFF)/vavau_doa_$(corner).spef)

HANDOFF_CHECKS := $(HANDOFF)/check_lef.log $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check_$(corner).log)

.PHONY: handoff handoff-trial handoff-trial-abstract $(foreach corner,$(HANDOFF_CORNERS),handoff-trial-$(corner)) \
  handoff-trial-fails

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	ls -l $(HANDOFF_VIEWS) | awk '{printf "%12d  %s\n", $$5, $$NF}'

# Check that the abstract has every port on its edge and both supply pins,
# and, given HANDOFF_OUTLINE (width and height in um), the die's size
HANDOFF_OUTLINE ?=
$(HANDOFF)/check_lef.log: $(HANDOFF)/vavau_doa.lef $(HANDOFF)/vavau_doa.v flow/handoff_check_lef.tcl
	HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef HANDOFF_LEF=$(HANDOFF)/vavau_doa.lef \
	  HANDOFF_NETLIST=$(HANDOFF)/vavau_doa.v HANDOFF_OUTLINE='$(HANDOFF_OUTLINE)' \
	  openroad -no_init -exit flow/handoff_check_lef.tcl > $@.run
	grep '^handoff:' $@.run
	mv $@.run $@

# Check that each corner's parasitics read back onto the netlist and that
# its timing model has every port
$(HANDOFF)/check_%.log: $(HANDOFF)/vavau_doa_%.lib $(HANDOFF)/vavau_doa_%.spef $(HANDOFF)/vavau_doa.v \
  flow/handoff_check_corner.tcl
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	HANDOFF_LIBS="$${$(HANDOFF_LIBS_$*)}" HANDOFF_NETLIST=$(HANDOFF)/vavau_doa.v \
	  HANDOFF_SPEF=$(HANDOFF)/vavau_doa_$*.spef HANDOFF_LIB=$(HANDOFF)/vavau_doa_$*.lib \
	  sta -no_init -exit flow/handoff_check_corner.tcl > $@.run 2>&1 || (grep '^handoff:' $@.run; exit 1)
	grep '^handoff:' $@.run
	mv $@.run $@

# Copy the layout and netlist as signed off
$(HANDOFF)/vavau_doa.gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/vavau_doa.v: $(FLOW_BUILD)/final.gds
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/final.v $@

# Write each constraint set without the sign-off helper, with the reference
# register of every port budget named as chosen on the final layout at both
# corners
define standalone_sdc
	mkdir -p $(HANDOFF)
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_BUILD)/6_final.spef HANDOFF_SDC=$(1) HANDOFF_OUTPUT=$(2) \
	  $(ROUTER_EXE) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff_sdc.tcl > $(3) 2>&1 \
	  || (grep '^handoff:' $(3); exit 1)
	grep '^handoff:' $(3)
endef

$(HANDOFF)/vavau_doa.sdc: $(FLOW_SDC) $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/corner_libs.env flow/handoff_sdc.tcl
	$(call standalone_sdc,$(FLOW_SDC),$@,$(HANDOFF)/sdc.log)

$(HANDOFF)/vavau_doa_shift.sdc: $(FLOW_SHIFT_SDC) $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/corner_libs.env flow/handoff_sdc.tcl
	$(call standalone_sdc,$(FLOW_SHIFT_SDC),$@,$(HANDOFF)/sdc_shift.log)

# Abstract with the pins and supply straps
$(HANDOFF)/vavau_doa.lef: $(FLOW_BUILD)/final.gds flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_LEF=$@ $(ROUTER_EXE) -threads 1 -no_init -exit \
	  flow/handoff_abstract.tcl > $(HANDOFF)/abstract.log
	grep '^handoff:' $(HANDOFF)/abstract.log

# The timing models count the clock port's driving cell into every arc
# unless the constraints leave it out, so they are written from a copy
# without set_driving_cell.
$(HANDOFF)/vavau_doa_model.sdc: $(HANDOFF)/vavau_doa.sdc
	sed '/set_driving_cell/d' $< > $@

# Extract and model one corner a session, so that no view takes another
# corner's delays
$(HANDOFF)/vavau_doa_%.lib $(HANDOFF)/vavau_doa_%.spef: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/corner_libs.env \
  $(HANDOFF)/vavau_doa_model.sdc flow/handoff_corner.tcl
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	HANDOFF_CORNER=$* HANDOFF_LIBS="$${$(HANDOFF_LIBS_$*)}" HANDOFF_ODB=$(RESULTS)/6_final.odb \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SDC=$(HANDOFF)/vavau_doa_model.sdc \
	  HANDOFF_SPEF=$(HANDOFF)/vavau_doa_$*.spef HANDOFF_LIB=$(HANDOFF)/vavau_doa_$*.lib \
	  $(ROUTER_EXE) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff_corner.tcl > $(HANDOFF)/corner_$*.log
	grep '^handoff:' $(HANDOFF)/corner_$*.log

# Trial of the views as the top will use them: the abstract in an empty top
# with a stub routed to every pin, and each corner's timing model against
# flat timing of the final netlist, port by port. The tolerance is derived
# in the integration notes.
HANDOFF_TRIAL := $(HANDOFF)/trial
HANDOFF_TOLERANCE_ss := 12
HANDOFF_TOLERANCE_ff := 12
HANDOFF_TRIAL_LEF ?= $(HANDOFF)/vavau_doa.lef
HANDOFF_TRIAL_LIB_ss ?= $(HANDOFF)/vavau_doa_ss.lib
HANDOFF_TRIAL_LIB_ff ?= $(HANDOFF)/vavau_doa_ff.lib

handoff-trial: $(HANDOFF_VIEWS) $(HANDOFF_TRIAL)/top.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TRIAL)/flat_$(corner).tsv)
	status=0; \
	for check in abstract $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-trial-$$check || status=1; \
	done; \
	exit $$status

# Flat timing of each port, with the reference arrivals of the clocks
$(HANDOFF_TRIAL)/flat_%.tsv: $(HANDOFF)/vavau_doa.v $(HANDOFF)/vavau_doa_%.spef $(HANDOFF)/vavau_doa.sdc \
  flow/handoff_trial_flat.tcl
	mkdir -p $(HANDOFF_TRIAL)
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	HANDOFF_CORNER=$* HANDOFF_LIBS="$${$(HANDOFF_LIBS_$*)}" HANDOFF_NETLIST=$(HANDOFF)/vavau_doa.v \
	  HANDOFF_SPEF=$(HANDOFF)/vavau_doa_$*.spef HANDOFF_SDC=$(HANDOFF)/vavau_doa.sdc HANDOFF_TABLE=$@.run \
	  sta -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_trial_flat.tcl > $(HANDOFF_TRIAL)/flat_$*.log 2>&1
	grep '^handoff:' $(HANDOFF_TRIAL)/flat_$*.log
	mv $@.run $@

$(HANDOFF_TRIAL)/top.v: $(HANDOFF)/vavau_doa.v flow/handoff_trial_top.tcl
	mkdir -p $(HANDOFF_TRIAL)
	tclsh flow/handoff_trial_top.tcl $< $@

# The checks below read the views as they stand and rebuild nothing
handoff-trial-abstract:
	mkdir -p $(HANDOFF_TRIAL)
	HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef HANDOFF_LEF=$(HANDOFF_TRIAL_LEF) \
	  HANDOFF_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl HANDOFF_DEF=$(HANDOFF_TRIAL)/abstract_top.def \
	  HANDOFF_DRC=$(HANDOFF_TRIAL)/abstract_drc.rpt openroad -threads $(HANDOFF_THREADS) -no_init -exit \
	  flow/handoff_trial_abstract.tcl > $(HANDOFF_TRIAL)/abstract.log 2>&1 || (grep '^handoff:' $(HANDOFF_TRIAL)/abstract.log; exit 1)
	grep '^handoff:' $(HANDOFF_TRIAL)/abstract.log

$(addprefix handoff-trial-,$(HANDOFF_CORNERS)): handoff-trial-%:
	set -a; . $(FLOW_BUILD)/corner_libs.env; set +a; \
	HANDOFF_CORNER=$* HANDOFF_LIBS="$${$(HANDOFF_LIBS_$*)}" HANDOFF_LIB=$(HANDOFF_TRIAL_LIB_$*) \
	  HANDOFF_TOP=$(HANDOFF_TRIAL)/top.v HANDOFF_FLAT=$(HANDOFF_TRIAL)/flat_$*.tsv HANDOFF_SDC=$(HANDOFF)/vavau_doa.sdc \
	  HANDOFF_TABLE=$(HANDOFF_TRIAL)/model_$*.tsv HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE_$*) \
	  sta -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_trial_model.tcl > $(HANDOFF_TRIAL)/model_$*.log 2>&1 \
	  || (grep '^handoff:' $(HANDOFF_TRIAL)/model_$*.log; exit 1)
	grep '^handoff:' $(HANDOFF_TRIAL)/model_$*.log

# Show that each trial fails on a spoiled copy: a west pin pulled 20 nm
# inside the edge, and the arcs of one output made 10% slower
handoff-trial-fails: handoff-trial
	sh scripts/faults/move_pin.sh $(HANDOFF)/vavau_doa.lef $(HANDOFF_TRIAL)/spoiled.lef
	! $(MAKE) --no-print-directory handoff-trial-abstract HANDOFF_TRIAL_LEF=$(HANDOFF_TRIAL)/spoiled.lef
	@echo "handoff-trial-fails: the abstract trial rejected the spoiled abstract"
	sh scripts/faults/scale_arc.sh $(HANDOFF)/vavau_doa_ss.lib $(HANDOFF_TRIAL)/spoiled_ss.lib
	! $(MAKE) --no-print-directory handoff-trial-ss HANDOFF_TRIAL_LIB_ss=$(HANDOFF_TRIAL)/spoiled_ss.lib
	@echo "handoff-trial-fails: the SS model trial rejected the spoiled model"
