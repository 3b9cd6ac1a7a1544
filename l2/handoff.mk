# Two-lane derivative: hand-off views and their trials

ifndef GRADE_STAGES

# Views of the derivative, built and tried by release 1.1's rules with the
# block's constraints; its abstract is its own, held to its die and to the
# pin edges
L2_HANDOFF := $(L2_BUILD)/handoff
L2_DIE := 180.360 125.280
L2_HANDOFF_VARS = HANDOFF=$(L2_HANDOFF) FLOW_BUILD=$(L2_WORK) RESULTS=$(L2_RESULTS) FLOW_SDC=$(L2_SDC) \
  HANDOFF_OUTLINE='$(L2_DIE)' -o $(L2_WORK)/final.gds -o $(L2_WORK)/corner_libs.env

.PHONY: l2-handoff l2-lefs l2-check-lef l2-check-lef-fails l2-handoff-trial-abstract l2-handoff-trial-ss

l2-handoff: | $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory handoff handoff-trial handoff-trial-fails $(L2_HANDOFF_VARS)

# The abstract and the netlist that its check reads
l2-lefs: | $(L2_WORK)/final.gds
	$(MAKE) --no-print-directory $(L2_HANDOFF)/vavau_doa.lef $(L2_HANDOFF)/vavau_doa.v $(L2_HANDOFF_VARS)

l2-handoff-trial-abstract l2-handoff-trial-ss: l2-handoff-trial-%:
	$(MAKE) --no-print-directory handoff-trial-$* $(L2_HANDOFF_VARS)

# The abstract against the derivative's die, netlist and pin edges
l2-check-lef: | $(L2_HANDOFF)/vavau_doa.lef
	@mkdir -p $(L2_BUILD)/lef_check
	HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef HANDOFF_LEF=$(L2_HANDOFF)/vavau_doa.lef \
	  HANDOFF_NETLIST=$(L2_HANDOFF)/vavau_doa.v HANDOFF_OUTLINE='$(L2_DIE)' \
	  openroad -no_init -exit flow/handoff_check_lef.tcl > $(L2_BUILD)/lef_check/abstract.log; \
	  status=$$?; grep '^handoff:' $(L2_BUILD)/lef_check/abstract.log; exit $$status

# Show that it fails on an abstract one site wider than the die
l2-check-lef-fails: | $(L2_HANDOFF)/vavau_doa.lef
	@mkdir -p $(L2_BUILD)/lef_check/widened
	sh scripts/faults/widen_abstract.sh $(L2_HANDOFF)/vavau_doa.lef $(L2_BUILD)/lef_check/widened/vavau_doa.lef
	cp $(L2_HANDOFF)/vavau_doa.v $(L2_BUILD)/lef_check/widened/vavau_doa.v
	! $(MAKE) --no-print-directory l2-check-lef L2_HANDOFF=$(L2_BUILD)/lef_check/widened > $(L2_BUILD)/lef_check/widened.log 2>&1
	grep '^handoff: FAULT outline' $(L2_BUILD)/lef_check/widened.log
	@echo "l2-check-lef-fails: the check rejected the abstract one site wider than the die"

endif
