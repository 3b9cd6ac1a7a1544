# Hold requirement of every endpoint at the fast corner
#
# Writes one row for each timed endpoint: its class, the hold slack, and the
# parts of the requirement (clock skew after the common-path credit, the
# library's hold time, the uncertainty) against the data path's delay. The
# constraints are the flow's repair view: the functional constraints with
# scan_en free and the hold checks between the domains and from rst_core_n
# restored, as flow/clock_repair.tcl sets them (HOLD_VIEW=repair), or one
# sign-off mode's constraints as they stand (HOLD_VIEW=mode).
#
# Environment: FAST_LIB_FILES, STAGE_ODB, FLOW_SDC, HOLD_VIEW (repair or
# mode), STAGE_PARASITICS (placement, global_routing, extracted or a SPEF
# path), PLATFORM_DIR, HOLD_TSV.

foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$::env(HOLD_VIEW) eq "repair"} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks hclk]
  unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk_core]
  unset_path_exceptions -hold -from [get_ports rst_core_n]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
} elseif {$::env(HOLD_VIEW) ne "mode"} {
  error "HOLD_VIEW must be repair or mode, not $::env(HOLD_VIEW)"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  default {
    if {![file exists $::env(STAGE_PARASITICS)]} {
      error "no parasitics file $::env(STAGE_PARASITICS)"
    }
    read_spef $::env(STAGE_PARASITICS)
  }
}

proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[string match DLL* $master]} {
    return lockup
  }
  if {[string match SDFH* $master]} {
    switch $name {
      SI { return scan_in }
      SE { return scan_enable }
      D { return data }
    }
  }
  if {[string match DFF* $master] && $name eq "D"} {
    return data
  }
  return other
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Arrival of the launching clock at the startpoint's flip-flop, or "" at a
# port or a latch, whose launch is not one clock edge at its pin
proc launch_clock {start} {
  if {[get_property $start is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $start]
  if {[string match DLL* [get_property $cell ref_name]]} {
    return ""
  }
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      set arrival [get_property $pin arrival_min_rise]
      if {$arrival eq "INF" || $arrival eq "-INF"} {
        return ""
      }
      return [expr {$arrival * 1e-12}]
    }
  }
  return ""
}

set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
set out [open $::env(HOLD_TSV) w]
puts $out [join {endpoint class slack_ps data_path_ps skew_ps hold_ps uncertainty_ps startpoint} \t]
set rows 0
foreach end $ends {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  set launch [launch_clock $start]
  set capture [expr {[$end target_clk_arrival] + [$end check_crpr]}]
  set required [$end data_required_time]
  set margin [$end margin]
  set uncertainty [expr {$required - $capture - $margin}]
  if {$launch eq ""} {
    set data_path -
    set skew -
  } else {
    set data_path [ps [expr {[$end data_arrival_time] - $launch}]]
    set skew [ps [expr {$capture - $launch}]]
  }
  puts $out [join [list [get_full_name $pin] [endpoint_class $pin] [ps [$end slack]] \
    $data_path $skew [ps $margin] [ps $uncertainty] [get_full_name $start]] \t]
  incr rows
}
close $out
if {$rows == 0} {
  error "no hold endpoint was timed"
}
puts "Hold endpoints: $rows rows in $::env(HOLD_TSV)"
