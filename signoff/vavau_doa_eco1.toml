# Vavau-DOA ECO 1 sign-off configuration
# Grade 1475 as delivered: release 1.1's layout with ECO 1 and ECO 3, from
# the RTL and testbench patched by both
# The ECO leaves the supply grid as it is, so release 1.1's bumps serve
include = ["signoff/vavau_doa.limits.toml", "signoff/vavau_doa.bumps.toml"]
name = "vavau_doa-eco1"
design = "eco/eco3/design_1475.json"

# The tester drives both clocks in phase in shift mode; in func the
# constraints time them apart, so they stay unrelated there
related_clocks = [["clk_core", "hclk"]]

[files]
synth = "build/eco3/g1475/synth/vavau_doa.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/vavau_doa.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vavau_doa_shift.sdc"]

# Own behavioural models: the kit's 64x28 model is empty, its 256x64 ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement and again by leaf clock group once the clock tree stands, and the ECO puts its new flops on them"

# ECO 3's test of the port handshakes in a core reset, a run of the same
# bench beside the others
[[extra_bench]]
top = "vavau_doa_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "build/eco3/g1475/src/tb/vavau_doa_tb_pkg.sv", "build/eco3/g1475/src/tb/vavau_doa_protocol.sv", "build/eco3/g1475/src/tb/vavau_doa_tb.sv", "build/eco3/g1475/src/tb/vavau_doa_reset_checker.sv"]
plusargs = ["+test=reset_handshake"]

# Power over the saturated part of the workload run
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[coverage.exclude]]
module = "vavau_config_ahb"
text = ["default: begin"]
reason = "the data-phase state is loaded only from its six named states, so no input reaches the default arm"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lock-up latch where the chain passes from hclk to clk_core flops"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides"

# Crossings of the configuration bridge
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_config.u_core_reset.stage_1", "u_config.u_core_reset_hclk.stage_1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters each domain through a two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_config.u_ahb_reset_core.stage_1"]
modes = ["func"]
reason = "the AHB reset is synchronous to hclk and reaches clk_core through a two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core.status_acknowledge", "u_config.u_core.table_acknowledge", "u_config.u_core.update_acknowledge", "u_config.u_hclk.status_request", "u_config.u_hclk.table_request", "u_config.u_hclk.update_request"]
reason = "request and acknowledge toggles of the bridge, each through a two-flop bit synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_hclk.update_threshold_held", "u_config.u_hclk.update_run_held"]
to = ["u_config.u_core.threshold", "u_config.u_core.run"]
reason = "run and T are held in hclk from the update toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ahb.high_half", "u_config.u_ahb.low_half", "u_config.u_ahb.table_address_held"]
to = ["u_config.u_core.table_data", "u_config.u_core.table_addr", "u_config.u_core.table_we_manifold", "u_config.u_core.table_we_pair"]
reason = "the table word and address are held in hclk from the table toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_core.status_valid", "u_config.u_core.table_accepted", "u_config.u_core.status_snapshot"]
to = ["u_config.u_ahb.bridge_okay", "u_config.u_ahb.ahb_hrdata"]
reason = "the acceptance flag and the status snapshot are held in clk_core from the acknowledge toggle until the next request"

# Release 1.1's routed database as the start. The new flops of ECO 1 and
# ECO 3 join the clock tree as sinks of existing leaf nets, and ECO 3's
# cells take the place of fill cells; no other cell of the tree, no pin and
# no placed cell changes.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.u_ahb.ctrl_threshold[16]$_SDFFE_PP0P_",
  "u_config.u_ahb.ctrl_threshold[17]$_SDFFE_PP0P_",
  "u_config.u_ahb.ctrl_threshold[18]$_SDFFE_PP0P_",
  "u_config.u_ahb.ctrl_threshold[19]$_SDFFE_PP0P_",
  "u_config.u_ahb.ctrl_threshold[20]$_SDFFE_PP0P_",
  "u_config.u_ahb.ctrl_threshold[21]$_SDFFE_PP0P_",
  "u_config.u_hclk.update_threshold_held[16]$_DFFE_PP_",
  "u_config.u_hclk.update_threshold_held[17]$_DFFE_PP_",
  "u_config.u_hclk.update_threshold_held[18]$_DFFE_PP_",
  "u_config.u_hclk.update_threshold_held[19]$_DFFE_PP_",
  "u_config.u_hclk.update_threshold_held[20]$_DFFE_PP_",
  "u_config.u_hclk.update_threshold_held[21]$_DFFE_PP_",
  "u_config.u_core.threshold[16]$_DFFE_PP_",
  "u_config.u_core.threshold[17]$_DFFE_PP_",
  "u_config.u_core.threshold[18]$_DFFE_PP_",
  "u_config.u_core.threshold[19]$_DFFE_PP_",
  "u_config.u_core.threshold[20]$_DFFE_PP_",
  "u_config.u_core.threshold[21]$_DFFE_PP_",
  "u_decision.threshold_sample[16]$_DFFE_PP_",
  "u_decision.threshold_sample[17]$_DFFE_PP_",
  "u_decision.threshold_sample[18]$_DFFE_PP_",
  "u_decision.threshold_sample[19]$_DFFE_PP_",
  "u_decision.threshold_sample[20]$_DFFE_PP_",
  "u_decision.threshold_sample[21]$_DFFE_PP_",
  "u_config.core_rst_n$_DFF_P_"
]
reason = "the 24 flops of T and S bits [21:16] that ECO 1 adds, and ECO 3's flop of the core reset, are new sinks of existing leaf clock nets"

# Size of the change
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

# Release 1.1's setup at SS less 5 ps for the incremental route, and its
# area and power bars
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "cell_area_um2"
max = 10800

[[goal]]
figure = "power_mw"
max = 150.4

# Own check of the ECO: its abstract equals release 1.1's
[[fault]]
name = "eco_abstract_pin_moved"
build = "sh scripts/faults/move_pin.sh build/eco/handoff/vavau_doa.lef"
command = "make eco-check-lef"
says = "FAIL abstract"
needs = ["build/handoff/vavau_doa.lef", "build/eco/handoff/vavau_doa.lef"]

# Hand-off trials of the ECO's views, at a release: the views are built
# before the sign-off
[[fault]]
name = "eco_abstract_trial_pin_moved"
build = "sh scripts/faults/move_pin.sh build/eco/handoff/vavau_doa.lef"
command = "make eco-handoff-trial-abstract"
says = "FAULT pin s_axis_det_tvalid"
needs = ["build/eco/handoff/vavau_doa.lef"]
release = true

[[fault]]
name = "eco_model_arc_scaled"
build = "sh scripts/faults/scale_arc.sh build/eco/handoff/vavau_doa_ss.lib"
command = "make eco-handoff-trial-ss"
says = "FAULT m_axis_res_tvalid"
needs = ["build/eco/handoff/vavau_doa_ss.lib", "build/eco/handoff/trial/top.v", "build/eco/handoff/trial/flat_ss.tsv", "build/eco/flow/corner_libs.env"]
release = true
