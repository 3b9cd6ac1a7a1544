# Floorplan geometry

proc plan_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc plan_um {value} {
  return [expr {double($value) / [plan_dbu]}]
}

# Find instances by pattern
proc plan_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command plan_compare_names $found]
}

proc plan_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Read the lane index from a name such as g_lane[2].u_lane or g_lane_2__u_lane
proc plan_lane_of {inst} {
  if {![regexp {g_lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}

proc plan_master_size {pattern} {
  set inst [lindex [plan_insts $pattern] 0]
  set master [$inst getMaster]
  return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

# Snap a coordinate down or up to the site grid counted from the core edge
proc plan_snap_site {x direction} {
  set site [dict get $::plan site]
  set x0 [dict get $::plan core_x0]
  set steps [expr {($x - $x0) / $site}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$x0 + $steps * $site}]
}

# Work out every column and macro position from the core outline
proc plan_geometry {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [plan_um [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]]

  set ::plan [dict create \
    site $site \
    core_x0 [plan_um [$core xMin]] core_y0 [plan_um [$core yMin]] \
    core_x1 [plan_um [$core xMax]] core_y1 [plan_um [$core yMax]]]
  dict with ::plan {}

  lassign [plan_master_size *u_lane*u_pair_bank_0*] bank_w bank_h
  lassign [plan_master_size *u_beam_buffer_0*] buffer_w buffer_h
  set lanes [llength [plan_insts *u_lane*u_pair_bank_0*]]
  dict set ::plan bank_w $bank_w
  dict set ::plan bank_h $bank_h
  dict set ::plan buffer_w $buffer_w
  dict set ::plan buffer_h $buffer_h
  dict set ::plan lanes $lanes

  # Manifold couple, pins facing each other across one channel
  set channel $::env(MANIFOLD_CHANNEL)
  dict set ::plan manifold_0 [list $core_x0 $core_y0 MY]
  set manifold_1_x [plan_snap_site [expr {$core_x0 + $bank_w + $channel}] up]
  dict set ::plan manifold_1 [list $manifold_1_x $core_y0 R0]
  set west_x1 [expr {$manifold_1_x + $bank_w}]

  # Lane columns between the west column and the decision strip, each wide
  # enough for tapped rows beside its banks; the decision strip gives way
  set lane_x0 $west_x1
  if {[llength [plan_insts *u_lane*u_pair_bank_*]] > 2 * $lanes} {
    dict set ::plan lane_x0 $lane_x0
    return [plan_facing_lanes]
  }
  set lane_x1 [expr {$core_x1 - $::env(DECISION_WIDTH)}]
  set least_pitch [expr {$bank_w + $::env(MIN_TAPPED_ROW) + 2 * $::env(MACRO_ROWS_HALO_X) + $site}]
  set lane_pitch [expr {max(($lane_x1 - $lane_x0) / $lanes, $least_pitch)}]
  if {$lane_x0 + $lanes * $lane_pitch > $core_x1 - $least_pitch + $bank_w} {
    error "the core is too narrow for $lanes lane columns of $least_pitch um"
  }
  dict set ::plan lane_x0 $lane_x0
  dict set ::plan lane_pitch $lane_pitch

  # Put even lanes' banks on the east side of their column and odd lanes'
  # on the west side, so that neighbours stand back to back. The odd lane's
  # macros keep the wide-metal spacing of M4 from the obstructions of their
  # neighbours, rounded up to the next site.
  set north_y [expr {$core_y1 - $bank_h}]
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set pair_spacing $::env(MACRO_PAIR_SPACING)
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set column_x0 [expr {$lane_x0 + $lane * $lane_pitch}]
    set column_x1 [expr {$column_x0 + $lane_pitch}]
    if {$lane % 2 == 0} {
      set boundary [plan_snap_site $column_x1 up]
      set bank_x [plan_snap_site [expr {$boundary - $bank_w}] down]
      set buffer_x [plan_snap_site [expr {$boundary - $buffer_w}] down]
      set orient R0
    } else {
      set bank_x [plan_snap_site [expr {$bank_x + $bank_w + $pair_spacing}] up]
      set buffer_x [plan_snap_site [expr {$buffer_x + $buffer_w + $pair_spacing}] up]
      set orient MY
    }
    dict set ::plan column_$lane [list $column_x0 $column_x1]
    dict set ::plan bank_${lane}_0 [list $bank_x $core_y0 $orient]
    dict set ::plan bank_${lane}_1 [list $bank_x $north_y $orient]

    # Stack the two beam buffers on the middle of the spine. Their pitch is a
    # whole number of M8 strap pitches, so that the core's M8 straps cross
    # both in the same places.
    set strap_pitch $::env(M8_STRAP_PITCH)
    set buffer_pitch [expr {ceil($buffer_h / $strap_pitch) * $strap_pitch}]
    set buffer_master [[lindex [plan_insts *u_beam_buffer_0*] 0] getMaster]
    set buffer_y0 [plan_snap_track [expr {$middle_y - $buffer_pitch / 2.0}] $buffer_master]
    dict set ::plan buffer_${lane}_0 [list $buffer_x $buffer_y0 $orient]
    dict set ::plan buffer_${lane}_1 [list $buffer_x [expr {$buffer_y0 + $buffer_pitch}] $orient]
  }
  return $::plan
}

# Lay out lane columns whose four banks stand as facing pairs in the south
# and north rows: banks 0 and 1 east in R0, banks 2 and 3 west in MY, so
# that every bank's pins face the lane's own channel. Each column is two
# banks and the channel, and the decision strip takes the rest of the core.
proc plan_facing_lanes {} {
  dict with ::plan {}
  set pair_spacing $::env(MACRO_PAIR_SPACING)
  set strap_pitch $::env(M8_STRAP_PITCH)
  set north_y [expr {$core_y1 - $bank_h}]
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set buffer_master [[lindex [plan_insts *u_beam_buffer_0*] 0] getMaster]
  set buffer_pitch [expr {ceil($buffer_h / $strap_pitch) * $strap_pitch}]
  set buffer_y0 [plan_snap_track [expr {$middle_y - $buffer_pitch / 2.0}] $buffer_master]

  # Keep the wide-metal spacing of M4 from the macro west of each column
  set x $lane_x0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set west_x [plan_snap_site [expr {$x + $pair_spacing}] up]
    set east_x [plan_snap_site [expr {$west_x + $bank_w + $::env(LANE_CHANNEL)}] up]
    dict set ::plan column_$lane [list $x [expr {$east_x + $bank_w}]]
    set x [expr {$east_x + $bank_w}]
    dict set ::plan bank_${lane}_0 [list $east_x $core_y0 R0]
    dict set ::plan bank_${lane}_1 [list $east_x $north_y R0]
    dict set ::plan bank_${lane}_2 [list $west_x $core_y0 MY]
    dict set ::plan bank_${lane}_3 [list $west_x $north_y MY]

    # Stack the beam buffers on the spine under the west banks, their pins
    # in line with the banks' pins
    set buffer_x [plan_snap_site [expr {$west_x + $bank_w - $buffer_w}] down]
    dict set ::plan buffer_${lane}_0 [list $buffer_x $buffer_y0 MY]
    dict set ::plan buffer_${lane}_1 [list $buffer_x [expr {$buffer_y0 + $buffer_pitch}] MY]
  }
  if {$core_x1 - $x < $::env(DECISION_WIDTH)} {
    error [format "the decision strip is %.3f um wide, under %s um" [expr {$core_x1 - $x}] $::env(DECISION_WIDTH)]
  }
  return $::plan
}

# Snap a y coordinate down so that the macro's M4 pins sit on M4 tracks
proc plan_snap_track {y master} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] offset count pitch
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set residue [expr {($offset - $pin_y) % $pitch}]
  set steps [expr {floor(([plan_dbu] * $y - $residue) / $pitch + 1e-6)}]
  return [plan_um [expr {$residue + $steps * $pitch}]]
}

# Gaps between the north banks, west to east, as {x0 x1}
proc plan_north_gaps {} {
  dict with ::plan {}
  set banks {}
  dict for {key place} $::plan {
    if {[regexp {^bank_[0-9]+_[0-9]+$} $key] && abs([lindex $place 1] + $bank_h - $core_y1) < 1e-6} {
      lappend banks [lindex $place 0]
    }
  }
  set gaps {}
  set x $core_x0
  foreach bank_x [lsort -real $banks] {
    if {$bank_x - $x > 1.0} {
      lappend gaps [list $x $bank_x]
    }
    set x [expr {$bank_x + $bank_w}]
  }
  if {$core_x1 - $x > 1.0} {
    lappend gaps [list $x $core_x1]
  }
  return $gaps
}
