# ECO 3: the port handshakes held low by the core reset (release 1.6)

# The change applies to every delivered layout: grade 1475 (ECO 1 on
# release 1.1), grade 1600 (ECO 2 on the spare base) and the two-lane
# derivative. Each gets a copy of its RTL and testbench with the patches of
# this folder, and the stages below on its routed database. The layouts
# that only serve as a base (release 1.1, release 1.3's grade, the spare
# base) keep their RTL.
ECO3_STAGE_SCRIPTS := eco/eco3/connect.tcl eco/legalise.tcl eco/eco2/route.tcl eco/eco2/splice.py flow/route_layers.tcl
ECO3_FILL_REACH ?= 3
ECO3_REPEAT_UM ?= 60
# The new flop of grade 1475 takes the name that synthesis gives the
# register
ECO3_FLOP_NAME := u_config.core_rst_n$$_DFF_P_

ifndef GRADE_STAGES

ECO3_PRODUCTS := g1475 g1600 l2
ECO3_RTL_1475 := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco3/design_1475.json'))['files']))")
ECO3_RTL_1600 := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco3/design_1600.json'))['files']))")
ECO3_RTL_L2 := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco3/design_l2.json'))['files']))")

.PHONY: eco3-source eco3-synth

# Patched copies of each delivered configuration's RTL, testbench, model and
# cases
eco3-source: $(foreach product,$(ECO3_PRODUCTS),$(ECO3_BUILD)/$(product)/src/patched)

# Apply the change's patches to a copy: $(1) the copy, $(2) its RTL patch.
# The testbench patch is the same for all three.
define eco3_patch
	patch -d $(1) -p1 -s --no-backup-if-mismatch < $(2)
	if [ -s eco/eco3/tb.patch ]; then \
	  patch -d $(1) -p1 -s --no-backup-if-mismatch < eco/eco3/tb.patch || exit 1; \
	else \
	  echo "eco3-source: eco/eco3/tb.patch is missing or empty, so $(1) keeps its testbench"; \
	fi
	touch $(1)/patched
endef

$(ECO3_BUILD)/g1475/src/patched: $(ECO_SRC)/patched eco/eco3/rtl_1475.patch $(wildcard eco/eco3/tb.patch)
	rm -rf $(ECO3_BUILD)/g1475/src
	mkdir -p $(ECO3_BUILD)/g1475/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/tools $(ECO_SRC)/flow \
	  $(ECO3_BUILD)/g1475/src/
	$(call eco3_patch,$(ECO3_BUILD)/g1475/src,eco/eco3/rtl_1475.patch)

$(ECO3_BUILD)/g1600/src/patched: $(ECO2_SRC)/patched eco/eco3/rtl_1600.patch $(wildcard eco/eco3/tb.patch)
	rm -rf $(ECO3_BUILD)/g1600/src
	mkdir -p $(ECO3_BUILD)/g1600/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(ECO2_SRC)/tools $(ECO2_SRC)/flow \
	  $(ECO3_BUILD)/g1600/src/
	$(call eco3_patch,$(ECO3_BUILD)/g1600/src,eco/eco3/rtl_1600.patch)

$(ECO3_BUILD)/l2/src/patched: $(L2_SRC)/patched $(L2_BENCH)/patched eco/eco3/rtl_l2.patch $(wildcard eco/eco3/tb.patch)
	rm -rf $(ECO3_BUILD)/l2/src
	mkdir -p $(ECO3_BUILD)/l2/src
	cp -r $(L2_SRC)/rtl $(L2_SRC)/tools $(L2_SRC)/flow $(L2_BENCH)/tb $(L2_BENCH)/model $(L2_BENCH)/tests \
	  $(ECO3_BUILD)/l2/src/
	$(call eco3_patch,$(ECO3_BUILD)/l2/src,eco/eco3/rtl_l2.patch)

# Reference netlists of the change
eco3-synth: $(ECO3_SYNTH_NETLISTS)

# The change on grade 1475's routed database, after ECO 1's route stage and
# before its final stage, on new cells: release 1.1 has no spares. ECO 1's
# route stage routes their nets, since a new cell may stand under wires
# that must make way.
$(ECO3_BUILD)/g1475/2_route.odb: $(ECO_STAGES)/4_route.odb $(ECO3_STAGE_SCRIPTS) eco/route.tcl $(ECO_BUILD)/flow.env
	$(call eco3_connect,$<,$(ECO3_BUILD)/g1475,new,$(ECO_BUILD)/flow.env)
	$(ECO_ENV) ECO_INPUT=$(ECO3_BUILD)/g1475/1_connect.odb ECO_OUTPUT=$@ \
	  ECO_CELLS_IN=$(ECO3_BUILD)/g1475/1_connect.new ECO_NETS_IN=$(ECO3_BUILD)/g1475/1_connect.nets \
	  ECO_DRC_REPORT=$(ECO3_BUILD)/g1475/2_route_drc.rpt \
	  $(ECO_ROUTER) eco/route.tcl > $(ECO3_BUILD)/g1475/2_route.log 2>&1 \
	  || (tail -20 $(ECO3_BUILD)/g1475/2_route.log; exit 1)
	grep -E '^ECO route:|Number of violations|Total wire length =' $(ECO3_BUILD)/g1475/2_route.log | tail -4

# The same on grade 1600's, after ECO 2's route stage, on spares
$(ECO3_BUILD)/g1600/2_route.odb: $(ECO2_STAGES)/2_route.odb $(ECO3_STAGE_SCRIPTS) $(ECO2_BUILD)/flow.env
	$(call eco3_connect,$<,$(ECO3_BUILD)/g1600,spare,$(ECO2_BUILD)/flow.env)
	$(call eco3_route_held,$(ECO3_BUILD)/g1600,$@,$(ECO2_BUILD)/flow.env)

# Pictures of grade 1600 and of the derivative with the islands and the
# used spares marked, ECO 2's and ECO 3's on grade 1600
.PHONY: eco3-pictures
eco3-pictures: $(ECO3_BUILD)/layout_g1600.png $(ECO3_BUILD)/layout_l2.png

$(ECO3_BUILD)/layout_g1600.png: flow/picture_spares.py | $(ECO2_WORK)/final.gds
	cat $(ECO2_STAGES)/1_connect.spares $(ECO3_BUILD)/g1600/1_connect.cells > $(ECO3_BUILD)/g1600/used_spares.txt
	LAYOUT_GDS=$(ECO2_WORK)/final.gds LAYOUT_DEF=$(ECO2_WORK)/final.def LAYOUT_PNG=$@ \
	  MARK_USED=$(ECO3_BUILD)/g1600/used_spares.txt QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_spares.py

$(ECO3_BUILD)/layout_l2.png: flow/picture_spares.py | $(L2_WORK)/final.gds
	LAYOUT_GDS=$(L2_WORK)/final.gds LAYOUT_DEF=$(L2_WORK)/final.def LAYOUT_PNG=$@ \
	  MARK_USED=$(L2_WORK)/eco3/1_connect.cells QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_spares.py

endif

# Connect the change on a routed database: $(1) the database, $(2) the
# stage folder, $(3) spare or new cells, $(4) the flow's settings of routing
# layers, fill cells and scan chains. The port registers' reset is repeated
# every ECO3_REPEAT_UM of its way.
define eco3_connect
	mkdir -p $(2)
	set -a; . $(4); set +a; \
	ECO_INPUT=$(1) ECO_OUTPUT=$(2)/1_connect.odb ECO_DEF=$(2)/1_connect.def ECO_CELLS=$(3) \
	  ECO_CELLS_OUT=$(2)/1_connect.cells ECO_NEW_CELLS_OUT=$(2)/1_connect.new ECO_NETS_OUT=$(2)/1_connect.nets \
	  ECO_FILL_REACH=$(ECO3_FILL_REACH) ECO_REPEAT_UM=$(ECO3_REPEAT_UM) ECO_FLOP_NAME='$(ECO3_FLOP_NAME)' \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit eco/eco3/connect.tcl > $(2)/1_connect.log 2>&1 \
	  || (tail -20 $(2)/1_connect.log; exit 1)
	grep -E '^ECO (connect|legalise):' $(2)/1_connect.log
endef

# Route the changed nets of $(1) with every other net held, as for ECO 2,
# splice them into the layout and write the database $(2); $(3) holds the
# flow's routing settings
define eco3_route_held
	set -a; . $(3); set +a; \
	LAYOUT_LEFS='$(LAYOUT_LEFS)' FLOW_DIR=$(CURDIR)/flow ECO_DEF=$(1)/1_connect.def ECO_NETS_IN=$(1)/1_connect.nets \
	  ECO_DRC_REPORT=$(1)/2_route_drc.rpt ECO_SCRATCH_DEF=$(1)/2_scratch.def \
	  $(ROUTER_EXE) -threads $(NUM_CORES) -exit eco/eco2/route.tcl > $(1)/2_route.log 2>&1 \
	  || (tail -20 $(1)/2_route.log; exit 1)
	grep -E '^ECO route:|Number of violations|Total wire length =' $(1)/2_route.log | tail -4
	python3 eco/eco2/splice.py $(1)/1_connect.def $(1)/2_scratch.def $(1)/1_connect.nets $(1)/2_route.def
	printf '%s\n' $(foreach lef,$(LAYOUT_LEFS),'read_lef $(lef)') 'read_def $(1)/2_route.def' 'write_db $(2)' \
	  > $(1)/2_read.tcl
	$(ROUTER_EXE) -exit $(1)/2_read.tcl > $(1)/2_read.log 2>&1 || (tail -20 $(1)/2_read.log; exit 1)
endef
