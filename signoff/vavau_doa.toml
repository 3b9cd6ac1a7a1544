# Vavau-DOA sign-off configuration
include = ["signoff/vavau_doa.limits.toml", "signoff/vavau_doa.bumps.toml"]
design = "design.json"

# The tester drives both clocks in phase in shift mode; in func the
# constraints time them apart, so they stay unrelated there
related_clocks = [["clk_core", "hclk"]]

[files]
synth = "build/synth/vavau_doa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
reason = "the scan chains are stitched after global placement, and again by leaf clock group once the clock tree stands"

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

# Own target checks, each run on a spoiled input in its copy of the build
[[fault]]
name = "floorplan_turned_banks"
build = "sh scripts/faults/turn_banks.sh"
command = "make check-floorplan"
says = "FAIL orientation"
needs = ["build/flow/2_floorplan.def", "build/flow/3_place.def"]

[[fault]]
name = "chain_cut"
build = "sh scripts/faults/cut_chain.sh"
command = "make check-chains"
says = "FAIL chain_balance"
needs = ["build/flow/results/asap7/vavau_doa/base/6_final.odb"]

[[fault]]
name = "scan_netlist_cut"
build = "sh scripts/faults/cut_scan_netlist.sh"
command = "make check-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/results/asap7/vavau_doa/base/6_final.odb"]

[[fault]]
name = "fill_entry_unreset"
build = "python3 scripts/faults/unreset_fill_entry.py"
command = "make check-reset"
says = "RESET CHECK FAIL"

[[fault]]
name = "floorplan_half_rows"
build = "sh scripts/faults/remove_rows.sh"
command = "make check-utilisation"
says = "FAIL utilisation"
needs = ["build/flow/2_floorplan.def"]

[[fault]]
name = "layout_all_slvt"
build = "sh scripts/faults/all_slvt.sh"
command = "make check-slvt"
says = "FAIL slvt_share"
needs = ["build/flow/final.def"]

[[fault]]
name = "clock_leaf_slowed"
build = "python3 scripts/faults/slow_clock_leaf.py"
command = "make check-clock-tree"
says = "FAIL clock_skew:"
needs = ["build/flow/results/asap7/vavau_doa/base/6_final.odb", "build/flow/6_final.spef"]

[[fault]]
name = "route_net_unrouted"
build = "sh scripts/faults/unroute_net.sh"
command = "make check-route"
says = "FAIL unrouted"
needs = ["build/flow/final.def"]

# Hand-off trials, at a release: the views are built before the sign-off
[[fault]]
name = "abstract_pin_moved"
build = "sh scripts/faults/move_pin.sh"
command = "make handoff-trial-abstract"
says = "FAULT pin s_axis_det_tvalid"
needs = ["build/handoff/vavau_doa.lef"]
release = true

[[fault]]
name = "model_arc_scaled"
build = "sh scripts/faults/scale_arc.sh"
command = "make handoff-trial-ss"
says = "FAULT m_axis_res_tvalid"
needs = ["build/handoff/vavau_doa_ss.lib", "build/handoff/trial/top.v", "build/handoff/trial/flat_ss.tsv", "build/flow/corner_libs.env"]
release = true

# Release 1.1: area and power recovered from the hold repair on the frozen
# RTL and outline (plan, hold repair). The bars are release 1.0's figures
# (run R17) or better; the hold-buffer count and the loop groups' slack are
# own checks (make checks), since the sign-off does not measure them.
[[goal]]
figure = "cell_area_um2"
max = 10800

[[goal]]
figure = "power_mw"
max = 150.4

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.028882

# Own checks of release 1.1's targets
[[fault]]
name = "hold_buffers_added"
build = "python3 scripts/faults/add_hold_buffers.py"
command = "make check-hold-buffers"
says = "FAIL hold_buffers"
needs = ["build/flow/final.def"]

[[fault]]
name = "loop_slack_lowered"
build = "sh scripts/faults/lower_loop_slack.sh"
command = "make check-loop-slack"
says = "FAIL loop_slack: scan_accumulator"
needs = ["build/flow/6_final_timing.rpt"]

[[fault]]
name = "loop_hold_buffer_added"
build = "make --no-print-directory spoil-loop-hold"
command = "make check-loop-hold-buffers"
says = "FAIL loop_hold_buffers"
needs = ["build/flow/results/asap7/vavau_doa/base/6_final.odb", "build/flow/6_final.spef", "build/flow/corner_libs.env"]
