# Flat port timing

# Link the final netlist with the corner's libraries and parasitics
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vavau_doa
read_spef $::env(HANDOFF_SPEF)

# Note the reference register that each clock's input delays count from
set reference {}
proc noted_input_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set clock [get_name [get_clocks [lindex $args [lsearch -exact $args -clock]+1]]]
    dict set ::reference $clock [lindex $args $at+1]
  }
  ::sta::set_input_delay {*}$args
}
rename ::set_input_delay {}
interp alias {} ::set_input_delay {} noted_input_delay

# Constrain with the functional constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: flat timing of the final netlist at $::env(HANDOFF_CORNER)"

# Time the design before any arrival is read. OpenSTA 3.1.0 crashes when
# get_property asks for an arrival before the first timing update, and a
# timing update ahead of read_sdc leaves the port loads out of later delays.
worst_slack -max

# Record the arrival at each clock's reference register, early and late.
# The port budgets count from these, so a top that stands in for the
# block's neighbours clocks its registers there.
foreach clock [lmap found [all_clocks] {get_name $found}] {
  if {![dict exists $reference $clock]} {
    puts "handoff: FAULT the constraints give $clock no reference register"
    exit 1
  }
}
set table [open $::env(HANDOFF_TABLE) w]
dict for {clock pin} $reference {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $table [join [list reference $clock $early $late] \t]
  puts [format "handoff: %s reaches its reference register %s at %.1f to %.1f ps" $clock [get_full_name $pin] $early $late]
}

# Find the worst setup and hold slack of every port but the clocks
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk_core hclk}} {
    continue
  }
  set setup [port_slack $port max]
  set hold [port_slack $port min]
  puts $table [join [list port $name $setup $hold] \t]
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
}
close $table
puts "handoff: $timed of [expr {[llength [get_ports *]] - 2}] ports have timed paths"
