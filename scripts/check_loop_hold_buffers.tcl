# Hold buffers on the loops' setup paths
#
# The beam-scan accumulators and the lanes' running best set the clock, so
# the plan keeps hold delay off their setup paths. This check times the
# routed layout at the slow corner, with the parasitics that the final stage
# extracted, and fails if any setup path of the scan_accumulator or
# lane_running_best group passes through a hold buffer (an instance named
# hold*, as the hold repair and the scan links' padding name them). Paths
# that end on a loop register's SI pin are the scan links, timed here only
# because the groups name the registers; their padding belongs on them, so
# they are counted apart and not judged.
#
# Environment: CHECK_LAYOUT (database), CHECK_SPEF, CHECK_SDC, SLOW_LIB_FILES.

source [file join [file dirname [info script]] check_input.tcl]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set block [read_layout loop_hold_buffers $::env(CHECK_LAYOUT)]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  puts "FAIL loop_hold_buffers: cannot read $::env(CHECK_SPEF): $message"
  exit 1
}

set outputs {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend outputs [get_pins [$inst getName]/Y]
  }
}
set groups {scan_accumulator lane_running_best}
foreach group $groups {
  if {$group ni [sta::path_group_names]} {
    puts "FAIL loop_hold_buffers: the constraints have no path group $group"
    exit 1
  }
}
set endpoints [llength [find_timing_paths -path_delay max -path_group $groups \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]]
if {$endpoints == 0} {
  puts "FAIL loop_hold_buffers: no setup path timed in $groups"
  exit 1
}
set through {}
if {[llength $outputs] > 0} {
  set through [find_timing_paths -path_delay max -path_group $groups -through $outputs \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
}
set links 0
set functional {}
foreach path $through {
  if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
    incr links
  } else {
    lappend functional $path
  }
}
set through $functional
puts "Loop hold buffers: $links scan links into the loop registers pass through hold buffers on their own branch"
foreach path [lrange $through 0 9] {
  puts [format "Loop hold buffers: %s to %s, slack %.1f ps" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
set verdict [expr {[llength $through] == 0 ? "PASS" : "FAIL"}]
puts "$verdict loop_hold_buffers: [llength $through] functional endpoints of $endpoints of $groups reached through any of [llength $outputs] hold buffers, target 0"
if {$verdict ne "PASS"} {
  exit 1
}
