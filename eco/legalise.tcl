# ECO 1: legalise the new cells

# Place the new cells in free sites next to their logic. Fill cells within
# reach of a new cell give way, and every other cell is locked while the
# placer legalises, so that no cell of the start database moves.
proc legalise_new_cells {new_cells reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set targets [dict create]
  set new_names [dict create]
  set before [dict create]
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    dict set targets [list [expr {$x / $reach}] [expr {$y / $reach}]] 1
    dict set new_names [$inst getName] 1
    dict set before [$inst getName] [list $x $y]
    $inst setPlacementStatus PLACED
  }

  set fill_removed 0
  set locked {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      lassign [$inst getLocation] x y
      set column [expr {$x / $reach}]
      set row [expr {$y / $reach}]
      set near 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $targets [list [expr {$column + $dx}] [expr {$row + $dy}]]]} {
            set near 1
          }
        }
      }
      if {$near} {
        odb::dbInst_destroy $inst
        incr fill_removed
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO legalise: $fill_removed fill cells removed around [llength $new_cells] new cells, [llength $locked] cells locked"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set farthest 0.0
  foreach inst $new_cells {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set farthest [expr {max($farthest, double(abs($nx - $x) + abs($ny - $y)) / $dbu)}]
  }
  puts [format "ECO legalise: new cells placed at most %.2f um from their logic" $farthest]
}
