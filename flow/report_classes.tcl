# Setup endpoints by design unit, for the diagnosis of a stage
#
# Loads a stage's database as flow/report_timing.tcl does, then counts the
# endpoints under CLASS_SLACK ps at the slow corner by the unit that their
# register lies in, with the worst slack of each, and prints the worst
# paths of each unit with every cell, its fanout and the wire.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(STAGE_SPEF)
    }
  }
}

# Units by instance name, the first match counting
set units {
  scan_mac       {u_scan.g_mac*}
  scan_other     {u_scan.*}
  lane_metric    {g_lane*u_metric*}
  lane_other     {g_lane*}
  input_energy   {u_input.u_energy*}
  input_other    {u_input.*}
  decision       {u_decision.*}
  config         {u_config.*}
}
proc unit_of {name} {
  foreach {unit pattern} $::units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}

set limit $::env(CLASS_SLACK)
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit]
set counts [dict create]
set worst [dict create]
set examples [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set unit [unit_of $name]
  set slack [get_property $path slack]
  dict incr counts $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {![dict exists $examples $unit] || [llength [dict get $examples $unit]] < 2} {
    dict lappend examples $unit $path
  }
}
puts "Stage $::env(STAGE_NAME): [llength $paths] endpoints under $limit ps at slow"
puts [format "%-14s %8s %10s" unit endpoints worst]
foreach unit [lsort [dict keys $counts]] {
  puts [format "%-14s %8d %10.1f" $unit [dict get $counts $unit] [dict get $worst $unit]]
}

# The worst paths of each unit, cell by cell
foreach unit [lsort [dict keys $examples]] {
  foreach path [dict get $examples $unit] {
    puts ""
    puts [format "== %s: %s -> %s, slack %.1f ps" $unit [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    set previous 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [get_property $pin full_name]
      set net [get_nets -quiet -of_objects $pin]
      set fanout ""
      if {$net ne "" && [get_property $pin direction] eq "output"} {
        set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      }
      set cell ""
      set instance [get_cells -quiet -of_objects $pin]
      if {$instance ne ""} {
        set cell [get_property $instance ref_name]
      }
      puts [format "  %8.1f %+7.1f  %-22s %-4s %s" $arrival [expr {$arrival - $previous}] $cell $fanout $inst]
      set previous $arrival
    }
  }
}
