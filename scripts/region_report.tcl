# Density and routing use by region

# Read the stage. This openroad cannot read a database of a newer schema
# than its own, so the DEF written beside the stage stands in for it.
set stage $::env(STAGE_ODB)
if {[catch {read_db $stage} message]} {
  puts "Regions: $stage unreadable ($message), reading $::env(STAGE_DEF)"
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(STAGE_DEF)
  set stage $::env(STAGE_DEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Work out the columns as the floorplan did
source $::env(FLOW_DIR)/plan.tcl
plan_geometry
set dbu [plan_dbu]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set height [plan_um [$core dy]]

# Sort the macros into the manifold couple and the lanes
set macros {}
set manifold_x1 $core_x0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[string match *u_scan*u_manifold_* [$inst getName]]} {
    set manifold_x1 [expr {max($manifold_x1, [[$inst getBBox] xMax])}]
  } else {
    dict lappend lane_macros [plan_lane_of $inst] $inst
  }
}

# Bound the regions, west to east, in database units. The west column ends
# at the placed manifold couple and each lane column where the plan put it.
set regions [list west]
set bounds [list $core_x0 $manifold_x1]
for {set lane 0} {$lane < [dict get $::plan lanes]} {incr lane} {
  lappend regions "lane $lane"
  lappend bounds [expr {round([lindex [dict get $::plan column_$lane] 1] * $dbu)}]
}
lappend regions east
lappend bounds $core_x1

proc region_of {x} {
  set index [expr {[lsearch -real -sorted -bisect $::bounds $x]}]
  if {$index < 0 || $index >= [llength $::regions]} {
    return ""
  }
  return [lindex $::regions $index]
}

# Check that every lane's macros stand in its own column
dict for {lane insts} $lane_macros {
  foreach inst $insts {
    set box [$inst getBBox]
    if {[region_of [$box xMin]] ne "lane $lane" || [region_of [expr {[$box xMax] - 1}]] ne "lane $lane"} {
      puts "Regions: WARNING [$inst getName] lies outside the column of lane $lane"
    }
  }
}
puts [format "Regions: %d lanes, %d macros, core %.3f x %.3f um, from %s" \
  [dict get $::plan lanes] [llength $macros] [plan_um [$core dx]] $height $stage]

# Add up macro area by region
foreach region $regions {
  dict set macro_area $region 0.0
  dict set cell_area $region 0.0
}
foreach inst $macros {
  set box [$inst getBBox]
  set region [region_of [$box xMin]]
  dict set macro_area $region [expr {[dict get $macro_area $region] + [plan_um [$box getDX]] * [plan_um [$box getDY]]}]
}

# Add up standard-cell area by region and unit, by the cell's centre.
# Taps, end caps, fillers and decaps are left out.
set skipped 0
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr skipped
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$region eq ""} {
    continue
  }
  set area [expr {[plan_um [$box getDX]] * [plan_um [$box getDY]]}]
  dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]

  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    set unit "g_lane\[$lane\]"
  } elseif {[regexp {^(u_scan|u_input|u_decision|u_config)[.]} $name -> unit]} {
  } elseif {[string match spare_* $name]} {
    set unit spare_*
  } else {
    set unit other
  }
  if {![dict exists $unit_area $region $unit]} {
    dict set unit_area $region $unit 0.0
  }
  dict set unit_area $region $unit [expr {[dict get $unit_area $region $unit] + $area}]
}
puts "Regions: $skipped taps, end caps, fillers and decaps left out of the cell area"

# Print density by region
puts ""
puts [format "%-8s %8s %9s %9s %11s %13s" region width cells macros cells/free cells+macros]
puts [format "%-8s %8s %9s %9s %11s %13s" "" um um2 um2 % %]
foreach region $regions x0 [lrange $bounds 0 end-1] x1 [lrange $bounds 1 end] {
  set width [plan_um [expr {$x1 - $x0}]]
  set area [expr {$width * $height}]
  set cells [dict get $cell_area $region]
  set macro [dict get $macro_area $region]
  puts [format "%-8s %8.2f %9.1f %9.1f %11.1f %13.1f" $region $width $cells $macro \
    [expr {100.0 * $cells / ($area - $macro)}] [expr {100.0 * ($cells + $macro) / $area}]]
}

# Print unit area by region
puts ""
puts "Cell area by unit, um2 (other: cells that synthesis or repair named outside a unit)"
foreach region $regions {
  set line [format "%-8s" $region]
  if {![dict exists $unit_area $region]} {
    continue
  }
  foreach unit [lsort [dict keys [dict get $unit_area $region]]] {
    append line [format "  %s %.1f" $unit [dict get $unit_area $region $unit]]
  }
  puts $line
}

# Load the guides of the global route where the database has none
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided && [info exists ::env(STAGE_GUIDES)] && [file exists $::env(STAGE_GUIDES)]} {
  puts ""
  puts "Regions: the stage holds no route guides, reading $::env(STAGE_GUIDES)"
  read_guides $::env(STAGE_GUIDES)
  set guided 1
}
if {!$guided} {
  puts ""
  puts "Regions: no route guides, so no routing use"
  exit
}

# Gcell grid, as lists of edges in database units
set grid [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]

# Count each layer's tracks across every gcell row or column, and take off
# the flow's adjustment. Macros block their obstruction layers wholly.
set adjustments [dict create M2 $::env(ROUTE_ADJUST_M2) M3 $::env(ROUTE_ADJUST_M3) \
  M4 $::env(ROUTE_ADJUST_M4_M5) M5 $::env(ROUTE_ADJUST_M4_M5) \
  M6 $::env(ROUTE_ADJUST_M6_M7) M7 $::env(ROUTE_ADJUST_M6_M7)]
set layers [dict keys $adjustments]
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [$block findTrackGrid $layer]
  if {$horizontal} {
    set coordinates [$tracks getGridY]
    set cuts $grid_y
    set lines $grid_x
  } else {
    set coordinates [$tracks getGridX]
    set cuts $grid_x
    set lines $grid_y
  }
  set keep [expr {1.0 - [dict get $adjustments $layer_name]}]

  # Tracks in each gcell row or column inside the core
  set track_count {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set count 0
    foreach coordinate $coordinates {
      if {$coordinate >= $low && $coordinate < $high} {
        incr count
      }
    }
    set middle [expr {($low + $high) / 2}]
    set core_low [expr {$horizontal ? $core_y0 : $core_x0}]
    set core_high [expr {$horizontal ? $core_y1 : $core_x1}]
    lappend track_count [expr {($middle >= $core_low && $middle < $core_high) ? $count : 0}]
  }

  # Macro boxes that block this layer
  set blocking {}
  foreach inst $macros {
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer_name} {
        lappend blocking [$inst getBBox]
        break
      }
    }
  }

  # Sum the capacity of every gcell edge crossed along the layer's direction
  foreach region $regions {
    set capacity($region,$layer_name) 0.0
    set demand($region,$layer_name) 0
  }
  foreach line [lrange $lines 1 end-1] {
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] count $track_count {
      if {$count == 0} {
        continue
      }
      set middle [expr {($low + $high) / 2}]
      if {$horizontal} {
        set x $line
        set y $middle
      } else {
        set x $middle
        set y $line
      }
      set region [region_of $x]
      if {$region eq "" || $y <= $core_y0 || $y >= $core_y1} {
        continue
      }
      set blocked 0
      foreach box $blocking {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        set capacity($region,$layer_name) [expr {$capacity($region,$layer_name) + $count * $keep}]
      }
    }
  }
  dict set direction $layer_name $horizontal
}

# Count the gcell edges that each guide crosses along its layer's direction.
# A guide of one gcell is a via or a pin's access and crosses none.
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {![dict exists $adjustments $layer_name]} {
      continue
    }
    set box [$guide getBox]
    if {[dict get $direction $layer_name]} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $core_y0 || $y >= $core_y1} {
        continue
      }
      set first [expr {[lsearch -integer -sorted -bisect $grid_x [$box xMin]] + 1}]
      set last [lsearch -integer -sorted -bisect $grid_x [expr {[$box xMax] - 1}]]
      foreach cut [lrange $grid_x $first $last] {
        set region [region_of $cut]
        if {$region ne ""} {
          incr demand($region,$layer_name)
        }
      }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set region [region_of $x]
      if {$region eq ""} {
        continue
      }
      set first [expr {[lsearch -integer -sorted -bisect $grid_y [expr {max([$box yMin], $core_y0)}]] + 1}]
      set last [lsearch -integer -sorted -bisect $grid_y [expr {min([$box yMax], $core_y1) - 1}]]
      if {$last >= $first} {
        incr demand($region,$layer_name) [expr {$last - $first + 1}]
      }
    }
  }
}

# Print routing use by region
puts ""
puts "Global-route use, % of each layer's tracks after the flow's adjustments"
puts [format "%-8s %s" region [join [lmap layer $layers {format %6s $layer}] " "]]
foreach region [concat $regions core] {
  set line [format "%-8s" $region]
  foreach layer_name $layers {
    if {$region eq "core"} {
      set used [tcl::mathop::+ {*}[lmap name $regions {set demand($name,$layer_name)}]]
      set total [tcl::mathop::+ {*}[lmap name $regions {set capacity($name,$layer_name)}]]
    } else {
      set used $demand($region,$layer_name)
      set total $capacity($region,$layer_name)
    }
    append line [format " %6.1f" [expr {100.0 * $used / $total}]]
  }
  puts $line
}
