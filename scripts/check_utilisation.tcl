# Starting utilisation

source [file join [file dirname [info script]] check_input.tcl]

set block [read_layout utilisation $::env(CHECK_LAYOUT)]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard cells and the macros. Taps, which have no signal pins,
# stand outside the figure, as in the floorplan's sizing.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![has_signals $master]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Judge against 66% of the core, to within one point, or, where
# CHECK_UTILISATION_MAX is given, against that share at most
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_area <= 0} {
  puts "FAIL utilisation: $::env(CHECK_LAYOUT) has no core or no standard cells"
  exit 1
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilisation: cells %.1f um2, macros %.1f um2, taps %.1f um2 left out, core %.1f um2" \
  $cell_area $macro_area $tap_area $core_area]
if {[info exists ::env(CHECK_UTILISATION_MAX)]} {
  set limit $::env(CHECK_UTILISATION_MAX)
  set verdict [expr {$utilisation <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s utilisation: %.2f%%, target at most %.1f%%" $verdict $utilisation $limit]
} else {
  set verdict [expr {abs($utilisation - 66.0) <= 1.0 ? "PASS" : "FAIL"}]
  puts [format "%s utilisation: %.2f%%, target 66%% within one point" $verdict $utilisation]
}
if {$verdict ne "PASS"} {
  exit 1
}
