# Vavau-DOA speed grade 1600 spare base sign-off configuration
# The grade's limits, under the spare base's name. The spare base is the
# grade's netlist laid out again with spare islands, in the same outline
# and supply grid, so release 1.1's bumps serve. The RTL and testbench are
# ECO 1's patched copy; the bench clocks clk_core at 624 ps.
include = ["signoff/vavau_doa_1600-spares.limits.toml", "signoff/vavau_doa.bumps.toml"]
name = "vavau_doa_1600-spares"
design = "spares/design.json"

# The tester drives both clocks in phase in shift mode; in func the
# constraints time them apart, so they stay unrelated there
related_clocks = [["clk_core", "hclk"]]

[files]
synth = "build/g1600/synth/vavau_doa.v"
def = "build/spares/flow/final.def"
gds = "build/spares/flow/final.gds"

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
reason = "the scan chains are stitched after global placement and again by leaf clock group once the clock tree stands"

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

# Goals of the grade, held by the spare base: power and cell area (plan,
# sections Speed grade 1600 and Spare base)
[[goal]]
figure = "power_mw"
max = 170

[[goal]]
figure = "cell_area_um2"
max = 11200

# Own check of the spare base: its abstract equals release 1.2's
[[fault]]
name = "spares_abstract_pin_moved"
build = "sh scripts/faults/move_pin.sh build/spares/handoff/vavau_doa.lef"
command = "make spares-check-lef"
says = "FAIL abstract"
needs = ["build/eco/handoff/vavau_doa.lef", "build/spares/handoff/vavau_doa.lef"]

# Own check of the spare islands: the reach fails with one island removed
[[fault]]
name = "spares_island_removed"
build = "python3 scripts/faults/remove_island.py build/spares/flow/final.def build/spares/flow/final.def"
command = "make spares-check-final"
says = "FAIL spare_reach"
needs = ["build/spares/flow/final.def"]

# Hand-off trials of the grade's views, at a release: the views are built
# before the sign-off
[[fault]]
name = "spares_abstract_trial_pin_moved"
build = "sh scripts/faults/move_pin.sh build/spares/handoff/vavau_doa.lef"
command = "make spares-handoff-trial-abstract"
says = "FAULT pin s_axis_det_tvalid"
needs = ["build/spares/handoff/vavau_doa.lef"]
release = true

[[fault]]
name = "spares_model_arc_scaled"
build = "sh scripts/faults/scale_arc.sh build/spares/handoff/vavau_doa_ss.lib"
command = "make spares-handoff-trial-ss"
says = "FAULT m_axis_res_tvalid"
needs = ["build/spares/handoff/vavau_doa_ss.lib", "build/spares/handoff/trial/top.v", "build/spares/handoff/trial/flat_ss.tsv", "build/spares/flow/corner_libs.env"]
release = true
