# Abstract check

# Read the abstract over the technology
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster vavau_doa]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "handoff: abstract of %.2f x %.2f um" $width $height]

# Hold the abstract to the die of its layout, where that is given
set faults 0
if {[info exists ::env(HANDOFF_OUTLINE)] && $::env(HANDOFF_OUTLINE) ne ""} {
  lassign $::env(HANDOFF_OUTLINE) die_width die_height
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    puts [format "handoff: FAULT outline %.3f x %.3f um, expected %.3f x %.3f um" $width $height $die_width $die_height]
    incr faults
  }
}

# List the signal ports of the netlist, one a bit
set netlist [open $::env(HANDOFF_NETLIST)]
set ports {}
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range high low name]} {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[string match *endmodule* $line]} {
    break
  }
}
close $netlist

# Expect the detection stream west, the results east and the rest north
proc expected_edge {name} {
  if {[string match s_axis_det_* $name]} {
    return west
  }
  if {[string match m_axis_res_* $name]} {
    return east
  }
  return north
}

# Find the edge that each pin touches, and its layers
set edges {west 0 east 0 north 0 south 0}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set nearest ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      set gaps [list west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
        south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
      foreach {edge gap} $gaps {
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $edge
          set nearest_gap $gap
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$type in {POWER GROUND}} {
    dict set supplies $name "$type on [join $layers {, }]"
    continue
  }
  if {![dict exists $ports $name]} {
    puts "handoff: FAULT pin $name is not a port of the netlist"
    incr faults
    continue
  }
  if {$nearest_gap != 0 || $nearest ne [expected_edge $name]} {
    puts "handoff: FAULT pin $name on the $nearest edge, [expr {$nearest_gap / double($dbu)}] um inside, expected [expected_edge $name]"
    incr faults
  }
  dict incr edges $nearest
  dict unset ports $name
}

# Report what was found and what is missing
dict for {name direction} $ports {
  puts "handoff: FAULT port $name has no pin"
  incr faults
}
puts "handoff: signal pins by edge: $edges"
dict for {name text} $supplies {
  puts "handoff: supply pin $name, $text"
}
if {![dict exists $supplies VDD] || ![dict exists $supplies VSS]} {
  puts "handoff: FAULT a supply pin is missing"
  incr faults
}
if {$faults} {
  puts "handoff: abstract check failed with $faults faults"
  exit 1
}
puts "handoff: abstract check passed"
