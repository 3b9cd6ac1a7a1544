# Pin placement in the block's order

# A derivative in another outline keeps the block's pins on the same edges
# and in the same order along each edge, so that the SoC's routing to it
# keeps its topology. Each pin takes its layer and shape from FOOTPRINT_DEF,
# and the pins of each group are spread evenly in that order over the
# group's stretch of the new edge.

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global
global source_pins dbu

source $::env(FLOW_DIR)/plan.tcl
plan_geometry
dict with ::plan {}

set block [ord::get_db_block]
set dbu [plan_dbu]
set source $::env(FOOTPRINT_DEF)

# Read the signal pins of the source DEF: layer, shape and centre
set channel [open $source]
set text [read $channel]
close $channel
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text $start]
if {$start < 0 || $end < 0} {
  error "pins_order: no PINS section in $source"
}
regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> source_dbu
if {$source_dbu != $dbu} {
  error "pins_order: $source has $source_dbu units a micron, the database $dbu"
}
regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> source_x0 source_y0 source_x1 source_y1
set entries {}
set entry ""
foreach line [split [string range $text $start $end] "\n"] {
  if {[regexp {^\s*- } $line]} {
    set entry $line
  } elseif {$entry ne ""} {
    append entry " " [string trim $line]
  }
  if {$entry ne "" && [string match "*;" [string trim $line]]} {
    lappend entries $entry
    set entry ""
  }
}
set source_pins {}
foreach entry $entries {
  if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
    continue
  }
  set pattern {^\s*- (\S+)\s+\+ NET.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  if {![regexp $pattern $entry -> name layer x1 y1 x2 y2 x y]} {
    error "pins_order: cannot read the entry '$entry' of $source"
  }
  if {$x + $x1 <= $source_x0} {
    set along [expr {$y + ($y1 + $y2) / 2}]
    set side west
  } elseif {$x + $x2 >= $source_x1} {
    set along [expr {$y + ($y1 + $y2) / 2}]
    set side east
  } elseif {$y + $y2 >= $source_y1} {
    set along [expr {$x + ($x1 + $x2) / 2}]
    set side north
  } else {
    error "pins_order: pin $name of $source is on the south edge"
  }
  dict set source_pins $name [list $side $along $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Order a group of pins as they stand along their edge in the source
proc source_order {names} {
  set keyed {}
  foreach name $names {
    lappend keyed [list $name [lindex [dict get $::source_pins $name] 1]]
  }
  return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Put one pin at a point of its edge, centred on a track of its layer,
# with its outer edge on the die boundary
proc place_ordered {name side along} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [dict get $::source_pins $name] source_side source_along layer_name width height
  if {$source_side ne $side} {
    error "pins_order: $name is on the $source_side edge of the source, not the $side edge"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side eq "north"} {
    lassign [$grid getGridPatternX 0] offset count pitch
  } else {
    lassign [$grid getGridPatternY 0] offset count pitch
  }
  set at [expr {round($along * $::dbu)}]
  set at [expr {$offset + round(double($at - $offset) / $pitch) * $pitch}]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  switch $side {
    west {
      odb::dbBox_create $bpin $layer [$die xMin] [expr {$at - $height / 2}] [expr {[$die xMin] + $width}] [expr {$at + $height / 2}]
    }
    east {
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [expr {$at - $height / 2}] [$die xMax] [expr {$at + $height / 2}]
    }
    north {
      odb::dbBox_create $bpin $layer [expr {$at - $width / 2}] [expr {[$die yMax] - $height}] [expr {$at + $width / 2}] [$die yMax]
    }
  }
  # Fixed, which the database calls FIRM, so that no later pin step moves it
  $bpin setPlacementStatus FIRM
  return $at
}

# Spread a group of pins evenly over a stretch of an edge, in the source's order
proc place_group {names side from to} {
  set names [source_order $names]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  set last ""
  foreach name $names {
    set at [place_ordered $name $side [expr {$from + $index * $step}]]
    if {$last ne "" && $at <= $last} {
      error "pins_order: the $side stretch $from to $to um is too short for [llength $names] pins"
    }
    set last $at
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.3f to %.3f um, first %s, last %s" $count $side $from $to \
    [lindex $names 0] [lindex $names end]]
}

# Put clk_core in the north gap nearest the middle of the edge
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set best_gap {}
foreach gap [plan_north_gaps] {
  lassign $gap x0 x1
  set distance [expr {min(abs($middle - $x0), abs($middle - $x1))}]
  if {$middle > $x0 && $middle < $x1} {
    set distance 0
  }
  if {$best_gap eq {} || $distance < $best_distance} {
    set best_gap $gap
    set best_distance $distance
  }
}
lassign $best_gap clock_gap_x0 clock_gap_x1
set clock_x [expr {min(max($middle, $clock_gap_x0 + 4.0), $clock_gap_x1 - 4.0)}]
set clock_x [expr {[place_ordered clk_core north $clock_x] / double($dbu)}]
puts [format "Pins: clk_core at x %.3f in the north gap %.3f to %.3f" $clock_x $clock_gap_x0 $clock_gap_x1]

# Keep the detection input west, above the manifold couple
place_group [ports s_axis_det_*] west [expr {$core_y0 + $bank_h + 2.0}] [expr {$core_y1 - 2.0}]

# Keep the results east, in the middle band beside the decision
place_group [ports m_axis_res_*] east [expr {$core_y0 + $bank_h + 1.0}] [expr {$core_y1 - $bank_h - 1.0}]

# Keep configuration, hclk and the resets north, over the north-west gap
lassign [lindex [plan_north_gaps] 0] config_x0 config_x1
place_group [concat [ports ahb_*] hclk rst_core_n] north [expr {$config_x0 + 1.0}] [expr {$config_x1 - 1.0}]

# Keep the test pins north beside the clock, on the side of it where they
# stand in the source
set clock_along [lindex [dict get $source_pins clk_core] 1]
set before {}
set after {}
foreach name [ports scan_*] {
  if {[lindex [dict get $source_pins $name] 1] < $clock_along} {
    lappend before $name
  } else {
    lappend after $name
  }
}
if {[llength $before] > 0} {
  place_group $before north [expr {$clock_gap_x0 + 1.0}] [expr {$clock_x - 1.0}]
}
if {[llength $after] > 0} {
  place_group $after north [expr {$clock_x + 1.0}] [expr {$clock_gap_x1 - 1.0}]
}

# Fail on a pin that is left unplaced or that the source lacks
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] ne "FIRM"} {
    error "pins_order: [$bterm getName] is not placed"
  }
}
