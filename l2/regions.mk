# Derivative density and routing use by region

# Placement density and global-route use of the west column, each lane
# column and the east strip: make l2-regions STAGE=3_place or 5_1_grt.
# The settings come from the flow's own make, as the corner libraries do,
# and the guides of the global route from the file that its stage writes.
ifndef GRADE_STAGES

L2_REGION_BUILD := $(L2_BUILD)/regions
L2_REGION_SETTINGS = MANIFOLD_CHANNEL DECISION_WIDTH MIN_TAPPED_ROW MACRO_ROWS_HALO_X MACRO_PAIR_SPACING \
  M8_STRAP_PITCH LANE_CHANNEL ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_M4_M5 ROUTE_ADJUST_M6_M7

.PHONY: l2-regions

$(L2_REGION_BUILD)/settings.env: flow/config.mk $(L2_CONFIG)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(L2_CONFIG) FLOW_DIR=$(CURDIR)/flow \
	  $(addprefix print-,$(L2_REGION_SETTINGS)) | sed -n "s/^\([A-Z0-9_]*\): \(.*\)/\1='\2'/p" > $@

# The stage's DEF stands by a relative path that no flow rule makes, so
# that the report reads what is built and never starts the flow
l2-regions: $(L2_REGION_BUILD)/settings.env | $(L2_BUILD)/flow/$(STAGE).def
	@echo "l2-regions: $(STAGE) of the derivative, settings from $(L2_CONFIG)"
	set -a; . $(L2_REGION_BUILD)/settings.env; set +a; \
	STAGE_ODB=$(L2_RESULTS)/$(STAGE).odb STAGE_DEF=$(L2_WORK)/$(STAGE).def \
	  $(if $(filter 5_1_grt,$(STAGE)),STAGE_GUIDES=$(L2_RESULTS)/route.guide) \
	  LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_DIR=flow \
	  openroad -no_init -exit scripts/region_report.tcl > $(L2_REGION_BUILD)/$(STAGE).rpt
	sed -n -e '/unreadable/p' -e '/^Regions: [0-9]/,$$p' $(L2_REGION_BUILD)/$(STAGE).rpt
	@echo "l2-regions: report in $(L2_REGION_BUILD)/$(STAGE).rpt"

endif
