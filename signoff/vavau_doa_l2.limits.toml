# Vavau-DOA two-lane derivative limits
# The block's limits at L = 2: the interval and latency bounds at two lanes, and a cell ceiling
# of twice the derivative's estimate. The outline is the derivative's own, fixed from its first synthesis.

kind = "block"
kit = "asap7"

# ceiling: twice the estimate of about 45,000 placed cells at two lanes
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# port budgets by interface, functional mode
[[timing.port]]
name = "s_axis_det_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_res_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# analysis conditions for power and drop
[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.6

# throughput and latency at two lanes: 2,176 / L and 4,400 / L cycles
[[goal]]
figure = "bench_cycles_per_detection"
max = 1088

[[goal]]
figure = "bench_latency_cycles"
max = 2200

# outline aspect ratio
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.3
max = 1.6

