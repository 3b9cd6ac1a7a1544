# Clock skew and insertion delay

source [file join [file dirname [info script]] check_input.tcl]

# Targets in ps, from the plan's clock tree budget. The SoC balances its own
# clock against the block's insertion delay, so that is held to half a
# clk_core period at the slow corner, in whole ps: 339 ps at 678 ps and
# 312 ps at the grade's 625 ps. The period is read from the constraints
# below.
set skew_target 30.0

# One corner a session, so that no arrival mixes the corners' delays
set corner $::env(CHECK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
set block [read_layout clock_tree $::env(CHECK_LAYOUT)]

# Refuse a database without a tree, whose clock ports still drive the sinks
set failures 0
foreach clock {clk_core hclk} {
  set net [[$block findBTerm $clock] getNet]
  set fanout [llength [$net getITerms]]
  if {$fanout > 50} {
    puts "FAIL clock_tree: $clock drives $fanout pins straight from its port, so the database has no clock tree"
    exit 1
  }
}

# Time the clocks as built, on the routed wires with their extracted
# parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set core_period [get_property [get_clocks clk_core] period]
set insertion_target [expr {floor($core_period / 2.0)}]
puts [format "Clock tree: clk_core period %.1f ps in %s, insertion target %.1f ps" $core_period $::env(CHECK_SDC) $insertion_target]
if {![file exists $::env(CHECK_SPEF)]} {
  puts "FAIL clock_tree: no extracted parasitics at $::env(CHECK_SPEF)"
  exit 1
}
if {[catch {read_spef -corner $corner $::env(CHECK_SPEF)} message]} {
  puts "FAIL clock_tree: cannot read $::env(CHECK_SPEF): $message"
  exit 1
}
puts "Clock tree: $corner corner, parasitics from $::env(CHECK_SPEF)"

# Report the two loop groups and the whole clock as timed, with derates and
# uncertainty
proc group_worst {delay group} {
  set paths [find_timing_paths -path_delay $delay -path_group [list $group] \
    -group_path_count 1 -endpoint_path_count 1 -slack_max 1e9]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach group {scan_accumulator lane_running_best clk_core hclk} {
  set setup [group_worst max $group]
  set hold [group_worst min $group]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL clock_tree: no paths in group $group at $corner"
    incr failures
    continue
  }
  puts [format "Clock tree: group %-18s at %-4s setup slack %7s ps, hold slack %7s ps" $group $corner $setup $hold]
}

# List the cells of a sink's branch from the clock port down, with the late
# and early arrival at each cell's output
proc branch_cells {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets -of_objects $pin]
  set cells {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [llength [$db_net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set cells [linsert $cells 0 [format "%s (%s at %.1f %.1f um, late %.1f ps, early %.1f ps)" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [get_property $output arrival_max_rise] [get_property $output arrival_min_rise]]]
    set input ""
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [get_nets [[$input getNet] getName]]
  }
  return $cells
}

# Find the earliest and latest of a clock's sinks in one analysis: register,
# latch and macro clock pins
proc sink_extremes {clock property} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin $property]
    if {$arrival eq ""} {
      continue
    }
    if {$earliest eq "" || $arrival < $early_time} {
      set earliest $pin
      set early_time $arrival
    }
    if {$latest eq "" || $arrival > $late_time} {
      set latest $pin
      set late_time $arrival
    }
  }
  if {$earliest eq ""} {
    return ""
  }
  return [list $earliest $early_time $latest $late_time]
}

# Judge the tree itself, without the derates. The spread of the sinks' late
# arrivals and that of their early arrivals are each held to the budget.
# Late against early counts the capacitance range of the library's pins
# too, so it is shown but not judged.
unset_timing_derate
foreach clock {clk_core hclk} {
  set extremes {}
  foreach analysis {late early} property {arrival_max_rise arrival_min_rise} {
    set found [sink_extremes $clock $property]
    if {$found eq ""} {
      puts "FAIL clock_tree: no arrivals at the sinks of $clock at $corner"
      incr failures
      continue
    }
    lassign $found earliest early_time latest late_time
    dict set extremes $analysis $found
    set spread [expr {$late_time - $early_time}]
    set verdict [expr {$spread <= $skew_target ? "PASS" : "FAIL"}]
    puts [format "%s clock_skew: %s at %s, %s arrivals spread %.1f ps, from %.1f ps at %s to %.1f ps at %s, target at most %.1f ps" \
      $verdict $clock $corner $analysis $spread $early_time [get_full_name $earliest] $late_time \
      [get_full_name $latest] $skew_target]
    if {$verdict ne "PASS"} {
      incr failures
    }
    foreach kind {earliest latest} {
      puts "  $kind sink [get_full_name [set $kind]], branch from the port:"
      foreach cell [branch_cells [set $kind]] {
        puts "    $cell"
      }
    }
  }
  if {[dict size $extremes] < 2} {
    continue
  }
  set insertion [lindex [dict get $extremes late] 3]
  set first [lindex [dict get $extremes early] 1]
  puts [format "Clock tree: %s at %s, latest late arrival less earliest early arrival %.1f ps (not judged)" \
    $clock $corner [expr {$insertion - $first}]]
  if {$corner eq "slow"} {
    set verdict [expr {$insertion <= $insertion_target ? "PASS" : "FAIL"}]
    puts [format "%s clock_insertion: %s at %s, %.1f ps to its latest sink, target at most %.1f ps" \
      $verdict $clock $corner $insertion $insertion_target]
    if {$verdict ne "PASS"} {
      incr failures
    }
  } else {
    puts [format "Clock tree: %s at %s, %.1f ps to its latest sink" $clock $corner $insertion]
  }
}

# Count the clock tree's cells and their power at this corner
set buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr buffers
  }
}
puts "Clock tree: $buffers buffers and inverters drive clock nets"
sta::redirect_string_begin
report_power -corner $corner
set text [sta::redirect_string_end]
if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  puts [format "Clock tree: clock network power at %s %.3f mW (default activity)" $corner [expr {$total * 1000.0}]]
} else {
  puts "FAIL clock_tree: no clock row in the power report"
  incr failures
}

if {$failures > 0} {
  exit 1
}
