# Vavau-DOA functional constraints, speed grade 1600 (clk_core at 1.6 GHz)

# Clocks
create_clock -name clk_core -period 625 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in the functional mode, so every clock gate follows
# its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take 10% on the SRAM macros, whose Liberty views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# Detection input on clk_core
set detection_inputs [get_ports -filter "direction == input" s_axis_det_*]
set detection_outputs [get_ports -filter "direction == output" s_axis_det_*]
set_input_delay {*}$core_outside -max 300 $detection_inputs
set_input_delay {*}$core_outside -min 0 $detection_inputs
set_output_delay {*}$core_outside -max 300 $detection_outputs
set_output_delay {*}$core_outside -min 0 $detection_outputs

# Results on clk_core
set result_inputs [get_ports -filter "direction == input" m_axis_res_*]
set result_outputs [get_ports -filter "direction == output" m_axis_res_*]
set_input_delay {*}$core_outside -max 270 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 270 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Test ports on clk_core, at 30% of its period
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 187.5 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 187.5 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Configuration port on hclk
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max 1200 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1200 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Crossings from hclk into clk_core
# The bridge carries toggles through bit synchronisers and holds its data
# stable until they return, so one clk_core period bounds every path.
set_max_delay 625 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# AHB reset into clk_core
# ahb_hresetn already spends the AHB budget outside the block, so its path
# into the core reset synchroniser gets that budget plus one clk_core period.
set_max_delay 1825 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]

# Crossings from clk_core into hclk
# Acknowledges, the acceptance flag and the status snapshot are bounded by
# one hclk period for the same reason.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Core reset pin
# rst_core_n is asynchronous and reaches only the first stages of its two
# reset synchronisers, so it gets a bound of one period in each domain.
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports rst_core_n]

# One-cycle loops
# Report the beam-scan accumulators and the lanes' running best apart, since
# these loops set the clock.
group_path -name scan_accumulator -to [get_cells -hierarchical *accumulator*]
group_path -name lane_running_best -to [get_cells -hierarchical {*best_metric* *best_i* *best_j*}]
