# Spare islands

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global
global rows island_width macro_boxes port_cells islands reach hclk_box

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch_limit $::env(SPARE_PITCH)
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set core [$block getCoreArea]

# Trace a clock net back through clock gates and buffers to its port
proc spare_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the macros with a clearance, and the port cells that islands keep
# clear of
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set macro_boxes {}
set port_cells {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(input|output|port_repeater)} $name]} {
    lappend port_cells [spare_centre $inst]
  }
  lappend logic_cells $inst
}

proc spare_in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Rows, for the legal spots of an island: a row segment that holds the
# island's width, outside every halo
set island_cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the spare kind $kind"
  }
  lappend island_cells [list $kind $master $count]
}
set island_width 0
foreach cell $island_cells {
  lassign $cell kind master count
  incr island_width [expr {[$master getWidth] * $count}]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}

# Find the nearest spot to a point where the island fits in a row clear of
# macros and port cells, searching outwards row by row
proc spare_spot {x y limit} {
  set best ""
  set best_distance $limit
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 site
    set dy [expr {abs($y0 - $y)}]
    if {$dy >= $best_distance || $x1 - $x0 < $::island_width} {
      continue
    }
    set left [expr {min(max($x - $::island_width / 2, $x0), $x1 - $::island_width)}]
    set left [expr {$x0 + (($left - $x0) / $site) * $site}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
      set start [expr {$left + $shift * $::island_width}]
      if {$start < $x0 || $start + $::island_width > $x1} {
        continue
      }
      set centre_x [expr {$start + $::island_width / 2}]
      set distance [expr {$dy + abs($centre_x - $x)}]
      if {$distance >= $best_distance} {
        continue
      }
      if {[spare_in_macro $start $y0] || [spare_in_macro [expr {$start + $::island_width}] $y1]} {
        continue
      }
      set crowded 0
      foreach port $::port_cells {
        lassign $port px py
        if {abs($px - $centre_x) < $::island_width && abs($py - $y0) < 4 * ($y1 - $y0)} {
          set crowded 1
          break
        }
      }
      if {$crowded} {
        continue
      }
      set best [list $start $y0]
      set best_distance $distance
    }
  }
  return $best
}

# Lay the grid over the core at the largest pitch within the limit, one
# island at the centre of each grid cell, and move each to the nearest spot
# clear of macros; a grid point deep inside a macro is dropped
set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_w) / ($pitch_limit * $dbu)))}]
set grid_rows [expr {int(ceil(double($core_h) / ($pitch_limit * $dbu)))}]
set step_x [expr {double($core_w) / $columns}]
set step_y [expr {double($core_h) / $grid_rows}]
puts [format "Spares: grid of %d x %d points, pitch %.2f x %.2f um" $columns $grid_rows \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
set islands {}
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set spot [spare_spot $x $y [expr {round(min($step_x, $step_y) / 2)}]]
    if {$spot eq ""} {
      incr dropped
      continue
    }
    lappend islands $spot
  }
}
puts "Spares: [llength $islands] grid islands, $dropped grid points on macros dropped"

# Measure the reach: each logic cell's Manhattan distance to the nearest
# island centre
proc spare_nearest {x y} {
  set nearest ""
  foreach island $::islands {
    lassign $island ix iy
    set distance [expr {abs($ix + $::island_width / 2 - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Add an island at the farthest cell out of reach until every cell is in
# reach
for {set round 0} {$round < 50} {incr round} {
  set worst 0
  set worst_at ""
  foreach inst $logic_cells {
    lassign [spare_centre $inst] x y
    set distance [spare_nearest $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_at [list $x $y [$inst getName]]
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign $worst_at x y name
  set spot [spare_spot $x $y $reach]
  if {$spot eq ""} {
    error "no spot for an island within reach of $name"
  }
  puts [format "Spares: %s lies %.1f um from the nearest island, island added" $name [expr {double($worst) / $dbu}]]
  lappend islands $spot
}
puts [format "Spares: every logic cell within %.1f um of an island" [expr {double($worst) / $dbu}]]

# Register regions: the box of the hclk registers, and the centres of the
# core half of the bridge and of the decision
set hclk_box ""
set core_half {}
set decision {}
foreach inst $logic_cells {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set root [spare_clock_root [$clock getNet]]
  lassign [spare_centre $inst] x y
  if {$root eq "hclk"} {
    if {$hclk_box eq ""} {
      set hclk_box [list $x $y $x $y]
    }
    lassign $hclk_box x0 y0 x1 y1
    set hclk_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } elseif {[string match u_config.u_core.* [$inst getName]]} {
    lappend core_half [list $x $y]
  } elseif {[string match u_decision.* [$inst getName]]} {
    lappend decision [list $x $y]
  }
}
if {$hclk_box eq "" || $core_half eq {} || $decision eq {}} {
  error "no hclk, bridge core or decision registers found"
}
lassign $hclk_box hx0 hy0 hx1 hy1
puts [format "Spares: hclk region %.1f %.1f to %.1f %.1f um" [expr {double($hx0) / $dbu}] [expr {double($hy0) / $dbu}] \
  [expr {double($hx1) / $dbu}] [expr {double($hy1) / $dbu}]]

proc spare_mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

proc spare_in_hclk {spot} {
  lassign $spot x y
  lassign $::hclk_box x0 y0 x1 y1
  set x [expr {$x + $::island_width / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Make sure of the least spare flops by clock where the plan needs them: in
# the hclk region, and within reach of the bridge's core half and of the
# decision on clk_core. A tenth of the reach is kept for the legaliser's
# moves.
set flops_per_island 0
foreach cell $island_cells {
  lassign $cell kind master count
  if {[$master isSequential]} {
    incr flops_per_island $count
  }
}
set least_flops [dict create {*}$::env(SPARE_REGION_FLOPS)]
proc spare_count {test} {
  set count 0
  foreach island $::islands {
    if {[{*}$test $island]} {
      incr count
    }
  }
  return $count
}
proc spare_core_near {centre island} {
  lassign $centre cx cy
  lassign $island x y
  set distance [expr {abs($x + $::island_width / 2 - $cx) + abs($y - $cy)}]
  return [expr {![spare_in_hclk $island] && $distance <= 0.9 * $::reach}]
}
set wanted [list hclk spare_in_hclk [spare_mean [list [list $hx0 $hy0] [list $hx1 $hy1]]] \
  bridge_core [list spare_core_near [spare_mean $core_half]] [spare_mean $core_half] \
  decision [list spare_core_near [spare_mean $decision]] [spare_mean $decision]]

# Try points eastwards from the region's centre, then northwards and
# southwards, since a narrow region holds few islands along one row
foreach {region test centre} $wanted {
  lassign $centre cx cy
  set step [expr {2 * $island_width}]
  set points {}
  for {set k 0} {$k <= 10} {incr k} {
    lappend points [list [expr {$cx + $k * $step}] $cy]
  }
  for {set k 1} {$k <= 10} {incr k} {
    lappend points [list $cx [expr {$cy + $k * $step}]] [list $cx [expr {$cy - $k * $step}]]
  }
  while {[spare_count $test] * $flops_per_island < [dict get $least_flops $region]} {
    if {[llength $points] == 0} {
      error "no spot for the spare flops of the $region region"
    }
    set points [lassign $points point]
    set spot [spare_spot {*}$point $reach]
    if {$spot eq "" || $spot in $islands || ![{*}$test $spot]} {
      continue
    }
    puts "Spares: island added for the spare flops of the $region region"
    lappend islands $spot
  }
  puts "Spares: [expr {[spare_count $test] * $flops_per_island}] spare flops serve the $region region"
}

# Build each island in one row: gates with every input tied low and the
# output left open, kept from the optimiser, and a tie-high cell with its
# output open for the change to use; flops on the ungated clock of
# their region with D tied low and SE on the scan enable, left free for the
# tree builder and the stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks [dict create hclk [[$block findBTerm hclk] getNet] clk_core [[$block findBTerm clk_core] getNet]]
set index 0
set counts [dict create]
foreach island [lsort -integer -index 1 [lsort -integer -index 0 $islands]] {
  lassign $island x y
  set prefix [format spare_%02d $index]
  set clock [expr {[spare_in_hclk $island] ? "hclk" : "clk_core"}]
  set high [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_HIGH)] ${prefix}_tiehi]
  set low [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_LOW)] ${prefix}_tielo]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$low findITerm L] connect $low_net
  set placed [list $high $low]
  foreach cell $island_cells {
    lassign $cell kind master count
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      lappend placed $inst
      dict incr counts $kind
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect [dict get $clocks $clock]
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
        dict incr counts "$kind on $clock"
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
  }
  $low_net setDoNotTouch 1

  # Abut the cells along the row from the island's start
  set at $x
  foreach inst $placed {
    $inst setLocation $at $y
    $inst setPlacementStatus PLACED
    incr at [[$inst getMaster] getWidth]
  }
  puts [format "Spares: island %s at %.2f %.2f um, flops on %s" $prefix [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $clock]
  incr index
}
dict for {kind count} $counts {
  puts "Spares: $count $kind"
}
puts "Spares: $index islands"

source $::env(FLOW_DIR)/scan_stitch.tcl
