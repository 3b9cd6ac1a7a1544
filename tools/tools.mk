# Synthesis: SYNTH_DIR holds SYNTH_NETLIST, its reports and the stages
# Router: ROUTER_EXE stands in for OPENROAD_EXE in the flow
# Simulator: $(call SIMULATE,FILE_LIST,TOP,SEED)
# Equivalence: $(call CHECK_EQUIVALENCE,FOLDER,NETLIST), after synthesis
# Layout equivalence: $(call CHECK_LAYOUT_EQUIVALENCE,FOLDER,NETLIST[,different])

SYNTH_EXE ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vavau_doa.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_RTL := $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),rtl/vavau_pkg.sv $(filter-out rtl/vavau_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SYNTH_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,\
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  fakeram_256x64.lib \
  fakeram7_64x28.lib)

ROUTER_EXE ?= $(shell command -v laypnr)

SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIMULATE = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

EQUIV_EXE ?= eqcheck

# Synthesise the whole design at the slow corner
$(SYNTH_NETLIST): tools/synth.tcl flow/vavau_doa.sdc $(wildcard design.json) $(SYNTH_RTL)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of vavau_doa into $(SYNTH_DIR)"
	@$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[02]|PROOF-001" $(SYNTH_DIR)/synth.log

comma := ,
space := $(subst ,, )
SYNTH_LIB_LIST := $(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))

# Prove a netlist against the RTL, with scan shift held off
# The checker refuses paths through links and inputs beside its job, so the
# job runs in the real folder with its inputs one level below.
define CHECK_EQUIVALENCE
	@mkdir -p $(1)/inputs
	@echo "equivalence of $(2) against the RTL in $(1)"
	$(SYNTH_EXE) ref --top vavau_doa $(addprefix --lib ,$(SYNTH_LIBS)) --findings $(1)/inputs/ref.found -o $(1)/inputs/ref.v $(SYNTH_RTL)
	cp $(2) $(1)/inputs/netlist.v
	rm -rf $(1)/inputs/stages
	cp -r $(SYNTH_STAGES) $(1)/inputs/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'vavau_doa'" \
	  "verilog_design2_top: 'vavau_doa'" \
	  "liberty_files: [$(SYNTH_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml
endef

# Libraries of every cell flavour that the layout's netlist holds
LAYOUT_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,\
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  fakeram_256x64.lib \
  fakeram7_64x28.lib)
LAYOUT_LIB_LIST := $(subst $(space),$(comma) ,$(strip $(LAYOUT_LIBS)))

# Prove the layout's last netlist against the RTL, with scan shift held off
# The chains drive scan_out, which the RTL ties low, so both sides lose that
# port. Given "different", the call passes only where the checker proves a
# difference (its exit 1), so that a spoiled netlist shows the check failing.
define CHECK_LAYOUT_EQUIVALENCE
	@mkdir -p $(1)/inputs
	@echo "equivalence of $(2) against the RTL in $(1), scan_out left out"
	$(SYNTH_EXE) ref --top vavau_doa $(addprefix --lib ,$(LAYOUT_LIBS)) --remove-port scan_out \
	  --findings $(1)/inputs/ref.found -o $(1)/inputs/ref.v $(SYNTH_RTL)
	tclsh scripts/strip_scan_ports.tcl $(2) $(1)/inputs/netlist.v vavau_doa scan_out
	rm -rf $(1)/inputs/stages
	cp -r $(SYNTH_STAGES) $(1)/inputs/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'vavau_doa'" \
	  "verilog_design2_top: 'vavau_doa'" \
	  "liberty_files: [$(LAYOUT_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml$(if $(3),; test $$? -eq 1)
endef

# ECO 1: the patched copy synthesised by the same script, as the reference
# of the change, and the separation unit alone, whose cells the ECO inserts
ECO_SOURCE_DIR ?= build/eco/src
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/vavau_doa.v
ECO_UNIT_NETLIST := $(ECO_SYNTH_DIR)/separation_unit.v
ECO_UNIT_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,\
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz)

$(ECO_SYNTH_NETLIST): $(ECO_SOURCE_DIR)/patched
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the patched vavau_doa into $(ECO_SYNTH_DIR)"
	@$(SYNTH_EXE) $(ECO_SOURCE_DIR)/tools/synth.tcl $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[02]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

$(ECO_UNIT_NETLIST): $(ECO_SOURCE_DIR)/patched eco/separation_unit.sdc
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the separation unit into $@"
	@$(SYNTH_EXE) --top vavau_decision_separation $(addprefix --lib ,$(ECO_UNIT_LIBS)) \
	  --dont-use '*x1p*_ASAP7_75t_L' --dont-use '*xp*_ASAP7_75t_L' --same-polarity --sdc eco/separation_unit.sdc \
	  -o $@ $(ECO_SOURCE_DIR)/rtl/vavau_decision_separation.sv > $(ECO_SYNTH_DIR)/unit.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/unit.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/unit.log

# Speed grade 1600: the patched copy synthesised by the same script against
# the grade's constraints, which its source folder holds under the script's
# name for them
GRADE_SOURCE_DIR ?= build/g1600/src
GRADE_SYNTH_DIR ?= build/g1600/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/vavau_doa.v

$(GRADE_SYNTH_NETLIST): $(GRADE_SOURCE_DIR)/patched
	@mkdir -p $(GRADE_SYNTH_DIR)
	@echo "synthesis of the patched vavau_doa at the grade's clock into $(GRADE_SYNTH_DIR)"
	@SYNTH_EFFORT=high $(SYNTH_EXE) $(GRADE_SOURCE_DIR)/tools/synth.tcl $(GRADE_SYNTH_DIR) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(GRADE_SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[02]|PROOF-001" $(GRADE_SYNTH_DIR)/synth.log

# ECO 2: the doubly patched copy synthesised by the same script against the
# grade's constraints, which its source folder holds under the script's name
# for them
ECO2_SOURCE_DIR ?= build/eco2/src
ECO2_SYNTH_DIR ?= build/eco2/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/vavau_doa.v

$(ECO2_SYNTH_NETLIST): $(ECO2_SOURCE_DIR)/patched
	@mkdir -p $(ECO2_SYNTH_DIR)
	@echo "synthesis of the doubly patched vavau_doa at the grade's clock into $(ECO2_SYNTH_DIR)"
	@SYNTH_EFFORT=high $(SYNTH_EXE) $(ECO2_SOURCE_DIR)/tools/synth.tcl $(ECO2_SYNTH_DIR) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[02]|PROOF-001" $(ECO2_SYNTH_DIR)/synth.log

# Prove a layout's last netlist against a synthesised reference netlist,
# both without scan_out, with scan shift held off. Registers pair by name
# or by behaviour; the reference is proved against the RTL on its own.
# Given "different", the call passes only where the checker does not pass
# (exit 1, a difference, or 2, no answer): on ECO 2's spoiled netlist it
# ends with no answer, finding no relation between the registers, so the
# spoiled copy shows the check failing but not a proved difference.
define CHECK_NETLIST_EQUIVALENCE
	@mkdir -p $(1)/inputs
	@echo "equivalence of $(3) against the reference $(2) in $(1), scan_out left out"
	tclsh scripts/strip_scan_ports.tcl $(2) $(1)/inputs/golden.v vavau_doa scan_out
	tclsh scripts/strip_scan_ports.tcl $(3) $(1)/inputs/netlist.v vavau_doa scan_out
	$(SYNTH_EXE) ref --top vavau_doa $(addprefix --lib ,$(LAYOUT_LIBS)) --remove-port scan_out \
	  --findings $(1)/inputs/ref.found -o $(1)/inputs/ref.v $(SYNTH_RTL)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/golden.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'vavau_doa'" \
	  "verilog_design2_top: 'vavau_doa'" \
	  "liberty_files: [$(LAYOUT_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "clock: ['clk_core', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml$(if $(4),; status=$$?; test $$status -eq 1 -o $$status -eq 2)
endef

# Two-lane derivative: its patched copy synthesised by the same script
# against the functional constraints, which its source folder holds under
# the script's name for them
L2_SOURCE_DIR ?= build/l2/src
L2_SYNTH_DIR ?= build/l2/synth
L2_SYNTH_NETLIST := $(L2_SYNTH_DIR)/vavau_doa.v

$(L2_SYNTH_NETLIST): $(L2_SOURCE_DIR)/patched
	@mkdir -p $(L2_SYNTH_DIR)
	@echo "synthesis of the two-lane vavau_doa into $(L2_SYNTH_DIR)"
	@$(SYNTH_EXE) $(L2_SOURCE_DIR)/tools/synth.tcl $(L2_SYNTH_DIR) > $(L2_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(L2_SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-04[02]|PROOF-001" $(L2_SYNTH_DIR)/synth.log

# ECO 3: each delivered configuration's copy with the change, synthesised
# by the same script against the constraints that its source folder holds,
# as the reference of the change; grade 1600's at the grade's effort
ECO3_SOURCE_DIR ?= build/eco3
ECO3_SYNTH_NETLISTS := $(foreach product,g1475 g1600 l2,$(ECO3_SOURCE_DIR)/$(product)/synth/vavau_doa.v)

$(ECO3_SOURCE_DIR)/%/synth/vavau_doa.v: $(ECO3_SOURCE_DIR)/%/src/patched
	@mkdir -p $(@D)
	@echo "synthesis of the $* copy with ECO 3 into $(@D)"
	@$(if $(filter g1600,$*),SYNTH_EFFORT=high) $(SYNTH_EXE) $(ECO3_SOURCE_DIR)/$*/src/tools/synth.tcl $(@D) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-04[02]|PROOF-001" $(@D)/synth.log
