# Vavau-DOA ECO 2 sign-off configuration
# Grade 1600 as delivered: the grade's limits, under ECO 2's name. ECO 2 and
# ECO 3 change only the wiring of the spare base, so the supply grid and
# release 1.1's bumps serve. The RTL and testbench are the copy patched by
# ECO 1, ECO 2 and ECO 3; the bench clocks clk_core at 624 ps.
include = ["signoff/vavau_doa_1600-eco2.limits.toml", "signoff/vavau_doa.bumps.toml"]
name = "vavau_doa_1600-eco2"
design = "eco/eco3/design_1600.json"

# The tester drives both clocks in phase in shift mode; in func the
# constraints time them apart, so they stay unrelated there
related_clocks = [["clk_core", "hclk"]]

[files]
synth = "build/eco3/g1600/synth/vavau_doa.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/vavau_doa_1600.sdc"]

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
reason = "the scan chains are stitched after global placement and again by leaf clock group once the clock tree stands; the spare flops of the spare base are on them, and ECO 2 leaves every link as it is"

# The guard's tests, a second set of runs of the same bench: the bench
# takes twelve runs at most, and its twelve are release 1.3's, which the
# doubly patched bench keeps. These runs count for coverage and mutants;
# make eco2-bench-faults runs them in CI on the RTL and on planted faults.
[[extra_bench]]
top = "vavau_doa_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "build/eco3/g1600/src/tb/vavau_doa_tb_pkg.sv", "build/eco3/g1600/src/tb/vavau_doa_protocol.sv", "build/eco3/g1600/src/tb/vavau_doa_tb.sv"]
plusargs = ["+test=sat_guard_reset", "+test=sat_guard_results", "+test=sat_guard_window", "+test=sat_guard_mix", "+test=sat_guard_core_reset", "+test=sat_guard_ahb_reset"]

# ECO 3's test of the port handshakes in a core reset, a run of the same
# bench beside the others
[[extra_bench]]
top = "vavau_doa_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "build/eco3/g1600/src/tb/vavau_doa_tb_pkg.sv", "build/eco3/g1600/src/tb/vavau_doa_protocol.sv", "build/eco3/g1600/src/tb/vavau_doa_tb.sv", "build/eco3/g1600/src/tb/vavau_doa_reset_checker.sv"]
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

# The held G bit and the core copy of G are spares, under the spares' names
[[crossing]]
scheme = "qualified"
from = ["spare_38_flop_1"]
to = ["spare_32_flop_0"]
reason = "G is held in hclk with run and T from the update toggle until its acknowledge returns"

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

# The spare base's routed layout as the start: a metal-only change keeps
# every cell in its place, the clock tree, the pins and the supply layers
[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "ECO 2 and ECO 3 rewire spare cells of the spare base and route only the changed nets"

# Size of the change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Setup at SS within 5 ps of the spare base's +25.2 ps at sign-off (R44;
# plan, section ECO 2)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0202

# Goals of the grade: power and cell area (plan, section Speed grade 1600)
[[goal]]
figure = "power_mw"
max = 170

[[goal]]
figure = "cell_area_um2"
max = 11200

# Own check of the ECO: its abstract equals release 1.2's
[[fault]]
name = "eco2_abstract_pin_moved"
build = "sh scripts/faults/move_pin.sh build/eco2/handoff/vavau_doa.lef"
command = "make eco2-check-lef"
says = "FAIL abstract"
needs = ["build/eco/handoff/vavau_doa.lef", "build/eco2/handoff/vavau_doa.lef"]

# Hand-off trials of the grade's views, at a release: the views are built
# before the sign-off
[[fault]]
name = "eco2_abstract_trial_pin_moved"
build = "sh scripts/faults/move_pin.sh build/eco2/handoff/vavau_doa.lef"
command = "make eco2-handoff-trial-abstract"
says = "FAULT pin s_axis_det_tvalid"
needs = ["build/eco2/handoff/vavau_doa.lef"]
release = true

[[fault]]
name = "eco2_model_arc_scaled"
build = "sh scripts/faults/scale_arc.sh build/eco2/handoff/vavau_doa_ss.lib"
command = "make eco2-handoff-trial-ss"
says = "FAULT m_axis_res_tvalid"
needs = ["build/eco2/handoff/vavau_doa_ss.lib", "build/eco2/handoff/trial/top.v", "build/eco2/handoff/trial/flat_ss.tsv", "build/eco2/flow/corner_libs.env"]
release = true
