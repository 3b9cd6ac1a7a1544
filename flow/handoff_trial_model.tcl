# Timing model trial

# Read the corner's cell libraries and the block's timing model
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIB)
puts "handoff: timing $::env(HANDOFF_LIB) in a scratch top at $::env(HANDOFF_CORNER)"

# Link a top that holds the block alone, each port wired to its pin
read_verilog $::env(HANDOFF_TOP)
link_design trial_top

# Read the reference arrivals of the flat timing at this corner
set flat {}
set channel [open $::env(HANDOFF_FLAT)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set reference [lindex $fields 1] [lrange $fields 2 3]
  } else {
    dict set flat [lindex $fields 1] [lrange $fields 2 3]
  }
}
close $channel

# Shift every port delay of the block's constraints by the insertion delay
# from the block's clock pin to the reference register, early and late. The
# budgets count from the reference register, and the model's arcs count
# from the clock pin, so this stands for a top whose registers are clocked
# where the block's are. The flat arrival includes the clock port's
# driver, which the top also puts ahead of the pin. The block's clock pin
# stands in for the reference register, which lies inside the model.
proc block_clock_pin {clock} {
  return [get_pins u_block/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
}

# Time the top before each arrival is read. OpenSTA 3.1.0 crashes when
# get_property asks for an arrival before the first timing update.
proc insertion_delay {clock side} {
  worst_slack -max
  set pin [block_clock_pin $clock]
  lassign [dict get $::reference $clock] early late
  if {$side eq "-max"} {
    return [expr {$late - [get_property $pin arrival_max_rise]}]
  }
  return [expr {$early - [get_property $pin arrival_min_rise]}]
}

proc shifted_delay {command sign args} {
  set clock ""
  set sides {}
  set words {}
  set referenced 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        set clock [lindex $args [incr index]]
        lappend words -clock $clock
      }
      -max -
      -min {
        lappend sides $word
      }
      -reference_pin {
        incr index
        set referenced 1
      }
      default {
        lappend words $word
      }
    }
  }
  if {$sides eq ""} {
    set sides {-max -min}
  }
  if {$referenced} {
    set words [linsert $words end-2 -reference_pin [block_clock_pin $clock]]
  }
  set delay [lindex $words end-1]
  foreach side $sides {
    set value [expr {$delay + $sign * [insertion_delay $clock $side]}]
    ::sta::$command {*}[lreplace $words end-1 end-1 $value] $side
  }
}
rename ::set_input_delay {}
rename ::set_output_delay {}
interp alias {} ::set_input_delay {} shifted_delay set_input_delay 1
interp alias {} ::set_output_delay {} shifted_delay set_output_delay -1

# Skip the path groups, which name registers inside the block and change
# no slack
rename ::group_path {}
proc ::group_path {args} {}

# Silence the warning for the port delays' reference registers, which lie
# inside the model. shifted_delay puts the block's clock pin in their place.
suppress_msg 363

# Constrain the top with the block's functional constraints. Their cell
# derates stand for the top's own, which apply to the model's delay arcs as
# to any cell's. The setup and hold arcs already hold the block's derates.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [lmap found [all_clocks] {get_name $found}] {
  puts [format "handoff: %s insertion delay from the block's pin %.1f to %.1f ps" $clock \
    [insertion_delay $clock -min] [insertion_delay $clock -max]]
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

# Name the interface of a port
proc interface {name} {
  foreach {pattern label} {rst_core_n resets ahb_hresetn resets s_axis_det_* stream ahb_* ahb scan_* scan m_axis_res_* result} {
    if {[string match $pattern $name]} {
      return $label
    }
  }
}

# Compare each port with the flat timing
set tolerance $::env(HANDOFF_TOLERANCE)
set faults 0
set worst {}
set table [open $::env(HANDOFF_TABLE) w]
dict for {name slacks} $flat {
  set port [get_ports $name]
  set model [list [port_slack $port max] [port_slack $port min]]
  set group [interface $name]
  dict incr count $group
  foreach check {setup hold} flat_slack $slacks model_slack $model {
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      continue
    }
    if {$flat_slack eq "-" || $model_slack eq "-"} {
      puts "handoff: FAULT $name $check is timed flat ($flat_slack) or in the model ($model_slack), not both"
      incr faults
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    puts $table [join [list $name $check $flat_slack $model_slack [format %.2f $difference]] \t]
    if {![dict exists $worst $group $check] || abs($difference) > abs([lindex [dict get $worst $group $check] 0])} {
      dict set worst $group $check [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
      puts [format "handoff: FAULT %s %s slack %.2f ps in the model against %.2f ps flat" $name $check $model_slack $flat_slack]
      incr faults
    }
  }
}
close $table

# Print the worst difference by interface
puts [format "handoff: %-8s %5s  %-32s  %-32s" interface ports "setup, model less flat" "hold, model less flat"]
foreach group {stream result ahb scan resets} {
  set cells {}
  foreach check {setup hold} {
    if {[dict exists $worst $group $check]} {
      lassign [dict get $worst $group $check] difference name
      lappend cells [format "%+6.2f ps %s" $difference $name]
    } else {
      lappend cells "not timed"
    }
  }
  puts [format "handoff: %-8s %5d  %-32s  %-32s" $group [dict get $count $group] {*}$cells]
}
if {$faults} {
  puts "handoff: model trial at $::env(HANDOFF_CORNER) failed with $faults faults beyond $tolerance ps"
  exit 1
}
puts "handoff: model trial at $::env(HANDOFF_CORNER) passed, every port within $tolerance ps of flat timing"
