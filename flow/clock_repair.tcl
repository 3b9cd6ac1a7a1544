# Clock tree completion and timing repair

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Trace a clock net up through buffers and inverters to its port, or to
# "gated" at a clock gate
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return gated
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

source $::env(FLOW_DIR)/supply_connect.tcl

# Give the trunk and the branches to the lanes' clock gates double width and
# spacing. The trees behind the gates and the leaf nets keep the default rule,
# since wider wires there overflowed the horizontal layers beside the macros.
create_ndr -name clock_trunk -width *2 -spacing *2
set ruled 0
foreach net [$block getNets] {
  if {[clock_source $net] ni {clk_core hclk}} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDFH|DLL)} [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "Clock repair: $ruled trunk and branch nets on double width and spacing"

# Time the clocks as built, with the port budgets from the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Leave scan_en free in the flow, so that the shift paths get hold repair
# and the enable gets a buffer tree. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Repair hold between the domains and from rst_core_n too. The functional
# constraints cut these, but in scan shift the tester drives both clocks in
# phase, and the shift constraints time them like every other path.
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]

# Aim the repair further at the beam-scan accumulators: their loop sets the
# clock, and the plan keeps them at the slack of release 1.0 or better. The
# extra setup uncertainty at their clock pins holds only in the flow's
# repairs; sign-off reads the constraints as written.
set_clock_uncertainty -setup [expr {20 + $::env(LOOP_SETUP_EXTRA)}] \
  [get_pins -of_objects [get_cells -hierarchical *accumulator*] -filter "name == CLK"]
estimate_parasitics -placement

# Match the regions' arrivals: delay and sizing at each region's input move
# the middle of its sinks' span at the slow corner to that of the latest
source $::env(FLOW_DIR)/clock_balance.tcl
set region_sinks [dict create]
dict for {region pin} $::clock_region_inputs {
  set output [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"]
  dict set region_sinks $region [sinks_below $output]
}
set target 0.0
dict for {region pins} $region_sinks {
  set target [expr {max($target, [sink_middle $pins])}]
}
set delay_cells {}
dict for {region pins} $region_sinks {
  lassign [sink_span $pins] first last
  set inserted [pad_branch [get_pins [dict get $::clock_region_inputs $region]] $pins $target]
  lassign [sink_span $pins] padded_first padded_last
  puts [format "Clock repair: region %-14s %5d sinks, %.1f to %.1f ps at slow, %d delay buffers, then %.1f to %.1f, target middle %.1f" \
    $region [llength $pins] $first $last [llength $inserted] $padded_first $padded_last $target]
  lappend delay_cells {*}$inserted
}
puts "Clock repair: [llength $delay_cells] delay buffers at the region inputs"

# Then narrow the spread inside the regions by threshold swaps of clock cells
set clock_sinks [all_registers -clock clk_core -clock_pins]
set before [late_arrivals $clock_sinks]
set swapped [narrow_clock_spread $clock_sinks $::env(CLOCK_SWAP_ROUNDS)]
set after [late_arrivals $clock_sinks]
puts [format "Clock repair: %d threshold swaps of clock cells, clk_core late arrivals at slow from %.1f-%.1f to %.1f-%.1f ps" \
  [llength $swapped] [lindex $before 0 0] [lindex $before end 0] [lindex $after 0 0] [lindex $after end 0]]

source $::env(FLOW_DIR)/supply_connect.tcl

# Delay hclk at its pin until its registers are clocked with clk_core's. The
# tester drives both clocks in phase in scan shift, where paths between the
# domains are timed, and the short hclk tree would fail their hold.
set core_arrival [mean_clock_arrival clk_core slow]
set port_net [get_nets -of_objects [get_ports hclk]]
set delays 0
while {$core_arrival - [mean_clock_arrival hclk slow] > $::env(CLOCK_BALANCE_MARGIN) && $delays < 20} {
  set delay [insert_buffer -net $port_net -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
    -buffer_name hclk_delay -net_name hclk_delayed]
  set_dont_touch $delay
  estimate_parasitics -placement
  incr delays
}
puts [format "Clock repair: hclk delayed by %d buffers, mean arrival %.1f ps against %.1f ps of clk_core" \
  $delays [mean_clock_arrival hclk slow] $core_arrival]

# Stitch the chains again by leaf group now that the tree stands
source $::env(FLOW_DIR)/scan_restitch.tcl
source $::env(FLOW_DIR)/supply_connect.tcl
estimate_parasitics -placement

# Keep the restitched, balanced tree before any repair, for the hold
# diagnosis (scripts/hold_endpoints.tcl)
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Repair slew and load, pad the scan links that miss hold on their own
# branches, then repair setup and hold at both corners. Where the settings
# give PORT_REPEATER_LENGTH (the speed grade), long input nets get a
# repeater once slew and load are repaired.
repair_design_helper
if {[info exists ::env(PORT_REPEATER_LENGTH)] && $::env(PORT_REPEATER_LENGTH) > 0} {
  source $::env(FLOW_DIR)/port_repeaters.tcl
}
estimate_parasitics -placement
# Free the kit's hold buffers for this stage's hold repair and padding; the
# global-route stage bars them again with the other fractional drive cells
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
source $::env(FLOW_DIR)/scan_hold.tcl
repair_timing_helper

# Hold once more with scan_en held at 0, as the functional mode has it: with
# the enable constant, the sum arcs of some full adders time up to 16 ps
# faster (run R19), which the view with the enable free does not see. The
# global-route repair keeps this view.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
