# Vavau-DOA two-lane derivative sign-off configuration
# The block's limits at L = 2, with the derivative's own outline, power and
# cell-area goals. The RTL is ECO 2's doubly patched copy with the
# derivative's patch and ECO 3's, and the bench is ECO 2's with the
# derivative's bench patch and ECO 3's.
include = ["signoff/vavau_doa_l2.limits.toml", "signoff/vavau_doa_l2.bumps.toml"]
name = "vavau_doa_l2"
design = "eco/eco3/design_l2.json"

# The tester drives both clocks in phase in shift mode; in func the
# constraints time them apart, so they stay unrelated there
related_clocks = [["clk_core", "hclk"]]

[files]
synth = "build/eco3/l2/synth/vavau_doa.v"
def = "build/l2/flow/final.def"
gds = "build/l2/flow/final.gds"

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

# ECO 2's guard tests and the lane-count tests, two more sets of runs of
# the same bench, which takes twelve runs at most. They count for coverage
# and mutants; make l2-bench-faults runs the lane-count tests on the RTL,
# on ECO 2's RTL and on planted faults of the field.
[[extra_bench]]
top = "vavau_doa_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "build/eco3/l2/src/tb/vavau_doa_tb_pkg.sv", "build/eco3/l2/src/tb/vavau_doa_protocol.sv", "build/eco3/l2/src/tb/vavau_doa_tb.sv"]
plusargs = ["+test=sat_guard_reset", "+test=sat_guard_results", "+test=sat_guard_window", "+test=sat_guard_mix", "+test=sat_guard_core_reset", "+test=sat_guard_ahb_reset"]

[[extra_bench]]
top = "vavau_doa_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "build/eco3/l2/src/tb/vavau_doa_tb_pkg.sv", "build/eco3/l2/src/tb/vavau_doa_protocol.sv", "build/eco3/l2/src/tb/vavau_doa_tb.sv"]
plusargs = ["+test=lane_count_reset", "+test=lane_count_core_reset", "+test=lane_count_ahb_reset", "+test=lane_count_in_reset"]

# ECO 3's test of the port handshakes in a core reset
[[extra_bench]]
top = "vavau_doa_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "build/eco3/l2/src/tb/vavau_doa_tb_pkg.sv", "build/eco3/l2/src/tb/vavau_doa_protocol.sv", "build/eco3/l2/src/tb/vavau_doa_tb.sv", "build/eco3/l2/src/tb/vavau_doa_reset_checker.sv"]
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

# Outline, frozen from the first synthesis: core 176.04 x 120.96 um at 66%
# starting utilisation, die 180.36 x 125.28 um (plan, section Two-lane
# derivative, Synthesis and outline)
[[goal]]
figure = "die_area_um2"
min = 22595
max = 22596

# Power and cell area, from release 1.2's sign-off figures by unit and by
# macro (run R53), 3% over the estimate at L = 2 (plan, section Two-lane
# derivative, Power and cell-area goals)
[[goal]]
figure = "power_mw"
max = 115

[[goal]]
figure = "cell_area_um2"
max = 7080

# Own checks of the derivative: its abstract against its die, and the spare
# reach on its final layout
[[fault]]
name = "l2_abstract_widened"
build = "sh scripts/faults/widen_abstract.sh build/l2/handoff/vavau_doa.lef"
command = "make l2-check-lef"
says = "FAULT outline"
needs = ["build/l2/handoff/vavau_doa.lef", "build/l2/handoff/vavau_doa.v"]

[[fault]]
name = "l2_island_removed"
build = "python3 scripts/faults/remove_island.py build/l2/flow/final.def build/l2/flow/final.def"
command = "make l2-check-final"
says = "FAIL spare_reach"
needs = ["build/l2/flow/final.def"]

# Hand-off trials of the derivative's views, at a release: the views are
# built before the sign-off
[[fault]]
name = "l2_abstract_trial_pin_moved"
build = "sh scripts/faults/move_pin.sh build/l2/handoff/vavau_doa.lef"
command = "make l2-handoff-trial-abstract"
says = "FAULT pin s_axis_det_tvalid"
needs = ["build/l2/handoff/vavau_doa.lef"]
release = true

[[fault]]
name = "l2_model_arc_scaled"
build = "sh scripts/faults/scale_arc.sh build/l2/handoff/vavau_doa_ss.lib"
command = "make l2-handoff-trial-ss"
says = "FAULT m_axis_res_tvalid"
needs = ["build/l2/handoff/vavau_doa_ss.lib", "build/l2/handoff/trial/top.v", "build/l2/handoff/trial/flat_ss.tsv", "build/l2/flow/corner_libs.env"]
release = true
