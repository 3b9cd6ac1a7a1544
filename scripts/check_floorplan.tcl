# Floorplan and scan targets

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
puts "Checking $::env(CHECK_DEF) as the $stage layout"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the flow settings, with those of an included file first, as make
# reads them (a speed grade's settings include release 1.1's)
proc read_settings {path} {
  set file [open $path]
  # Join continued lines, as make does, so that a list keeps every entry
  set lines [split [regsub -all {\\\n\s*} [read $file] " "] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $line -> name]} {
      read_settings [file join [file dirname $path] $name]
    } elseif {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set ::settings $name $value
    }
  }
}
set settings {}
read_settings $::env(FLOW_CONFIG)
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set least_row [dict get $settings MIN_TAPPED_ROW]
set channel [dict get $settings MANIFOLD_CHANNEL]

# Check the routing layers of the settings
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
  "signals from [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= 1.3 && $aspect <= 1.6}] aspect [format "die %.3f x %.3f um, aspect %.3f" \
  [um [$die dx]] [um [$die dy]] $aspect]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    # Fill and decap of a routed layout stand outside the figure
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2, utilisation %.2f%% (with taps %.2f%%)" \
  $cell_area $macro_area $tap_area $core_area $utilisation [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
if {$stage eq "floorplan"} {
  set target [expr {100.0 * [dict get $settings FLOORPLAN_UTILIZATION]}]
  verdict [expr {abs($utilisation - $target) <= 1.0 && abs($target - 66.0) < 0.01}] utilisation "$detail, start target 66%"
} else {
  puts "NOTE utilisation: $detail after placement and repair"
}
# Two manifold macros and eight pair banks, and two beam buffers a lane
set macro_lanes {}
foreach inst $macros {
  if {[regexp {g_lane[^0-9]*([0-9]+)} [$inst getName] -> lane] && $lane ni $macro_lanes} {
    lappend macro_lanes $lane
  }
}
set expected_macros [expr {10 + 2 * [llength $macro_lanes]}]
verdict [expr {[llength $macros] == $expected_macros}] macro_count "[llength $macros] macros, $expected_macros for [llength $macro_lanes] lanes"

# Check macro orientation, grid and edges
proc signal_pin_box {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      return [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    }
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_offset track_count track_pitch
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient eq "R0" || $orient eq "MY"}] orientation "$name $orient"
  set pin_box [signal_pin_box [$inst getMaster]]
  set on_site [expr {([$box xMin] - [$core xMin]) % $site == 0}]
  set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set on_track [expr {($pin_y - $track_offset) % $track_pitch == 0}]
  verdict [expr {$on_site && $on_track}] grid [format "%s at %.3f %.3f (site grid %d, pins on M4 tracks %d)" \
    $name [um [$box xMin]] [um [$box yMin]] $on_site $on_track]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    inside_core $name
  # Even banks stand in the south row, odd ones in the north row
  set bank_index -1
  regexp {u_pair_bank_([0-9]+)} $name -> bank_index
  if {($bank_index >= 0 && $bank_index % 2 == 0) || [string match *u_manifold_* $name]} {
    verdict [expr {[$box yMin] == [$core yMin]}] flush_south $name
  }
  if {$bank_index >= 0 && $bank_index % 2 == 1} {
    verdict [expr {[$box yMax] == [$core yMax]}] flush_north $name
  }
}

proc find_one {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc lane_of {name} {
  regexp {g_lane[^0-9]*([0-9]+)} $name -> lane
  return $lane
}

# Check the manifold couple: west edge, mirrored, pins across one channel
set manifold_0 [find_one *u_scan*u_manifold_0*]
set manifold_1 [find_one *u_scan*u_manifold_1*]
set box_0 [$manifold_0 getBBox]
set box_1 [$manifold_1 getBBox]
set gap [um [expr {[$box_1 xMin] - [$box_0 xMax]}]]
verdict [expr {[$box_0 xMin] == [$core xMin] && [$manifold_0 getOrient] eq "MY" && [$manifold_1 getOrient] eq "R0" && $gap >= $channel - 0.06}] \
  manifold_couple [format "south-west corner, pins facing across a %.3f um channel" $gap]

# Check the lane columns: lane 0 westmost, banks facing their own logic
set lanes {}
foreach inst $macros {
  if {[string match *u_lane* [$inst getName]]} {
    dict lappend lanes [lane_of [$inst getName]] $inst
  }
}
set previous [$box_1 xMax]
foreach lane [lsort -integer [dict keys $lanes]] {
  set banks {}
  set buffers {}
  foreach inst [dict get $lanes $lane] {
    if {[string match *u_pair_bank_* [$inst getName]]} {
      lappend banks $inst
    } else {
      lappend buffers $inst
    }
  }
  set lane_x0 [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
  verdict [expr {$lane_x0 >= $previous - $site}] lane_order "lane $lane from x [format %.3f [um $lane_x0]]"
  set previous [expr {$lane_x0 - $site}]

  # Find the side on which the lane's own cells lie
  set sum 0.0
  set count 0
  foreach inst $cells {
    if {[$inst isPlaced] && [string match "*g_lane?${lane}?.*" [$inst getName]]} {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
      incr count
    }
  }
  foreach inst [concat $banks $buffers] {
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    if {$count > 0} {
      set logic_x [expr {$sum / $count}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set facing [expr {$pins_west ? $logic_x < $middle : $logic_x > $middle}]
      verdict $facing pins_facing_lane [format "%s pins %s, lane cells centred at x %.1f" \
        [$inst getName] [expr {$pins_west ? "west" : "east"}] [um $logic_x]]
    }
  }
  # The middle band lies between the south row's top and the north row's bottom
  set south_top [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMax}]]
  set north_bottom [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMin}]]
  foreach buffer $buffers {
    set box [$buffer getBBox]
    set in_band [expr {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom}]
    set in_column 0
    foreach bank $banks {
      set bank_box [$bank getBBox]
      if {[$box xMin] < [$bank_box xMax] && [$box xMax] > [$bank_box xMin]} {
        set in_column 1
      }
    }
    verdict [expr {$in_band && $in_column}] beam_buffer_band "[$buffer getName] in the middle band under its banks"
  }
}

# Check every horizontal gap beside a macro: abutting and blocked, or wide enough for tapped rows
# Back-to-back macros stand up to three sites apart, since a 14.63 um beam
# buffer on the 0.054 um site grid cannot keep M4's 0.072 um spacing closer.
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
lappend boxes [list [expr {[$core xMin] - 1}] [$core yMin] [$core xMin] [$core yMax] west_edge]
lappend boxes [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax] east_edge]
set narrowest [expr {round(($least_row + 2 * $halo_x) * $dbu)}]
# Soft blockages only thin the placement at the banks' pin corners
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {x0 y0 x1 y1 areas} {
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$ax0 <= $x0 && $ay0 <= $y0 && $ax1 >= $x1 && $ay1 >= $y1} {
      return 1
    }
  }
  return 0
}
set narrow 0
set bad_gaps {}
foreach west $boxes {
  lassign $west wx0 wy0 wx1 wy1 west_name
  foreach east $boxes {
    lassign $east ex0 ey0 ex1 ey1 east_name
    set gap [expr {$ex0 - $wx1}]
    set y0 [expr {max($wy0, $ey0)}]
    set y1 [expr {min($wy1, $ey1)}]
    if {$gap <= 0 || $gap >= $narrowest || $y1 <= $y0} {
      continue
    }
    incr narrow
    if {$gap > 3 * $site || ![covered $wx1 $y0 $ex0 $y1 $blockages]} {
      lappend bad_gaps [format "%.3f um between %s and %s" [um $gap] $west_name $east_name]
    }
  }
}
verdict [expr {[llength $bad_gaps] == 0}] channels "$narrow abutting gaps, all blocked; others at least [um $narrowest] um [join $bad_gaps {; }]"

# Check that no cell sits in a blockage or over a macro
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach area [concat $blockages $boxes] {
    lassign $area ax0 ay0 ax1 ay1
    if {[$box xMin] < $ax1 && [$box xMax] > $ax0 && [$box yMin] < $ay1 && [$box yMax] > $ay0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_outs "[llength $intruders] cells in blockages or macros [lrange $intruders 0 4]"

# Check the pin sides
set wrong_side {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  dict incr pin_layers [$layer getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {[string match s_axis_det_* $name]} {
    set want west
  } elseif {[string match m_axis_res_* $name]} {
    set want east
  } else {
    set want north
  }
  if {$side ne $want} {
    lappend wrong_side "$name on the $side edge"
  }
  if {$name eq "clk_core"} {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
verdict [expr {[llength $wrong_side] == 0}] pin_sides "detection west, results east, the rest north [lrange $wrong_side 0 5]"
set pin_layers_ok 1
foreach layer [dict keys $pin_layers] {
  if {$layer ni {M4 M5 M6 M7}} {
    set pin_layers_ok 0
  }
}
verdict $pin_layers_ok pin_layers "pins on $pin_layers"

# Check clk_core: north, in a gap between north banks, near the middle
set in_gap 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax] && $clock_x > [$box xMin] && $clock_x < [$box xMax]} {
    set in_gap 0
  }
}
set offset [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
verdict [expr {$in_gap && $offset <= 0.15}] clock_pin [format "clk_core at x %.3f, %.0f%% of the width from the middle" \
  [um $clock_x] [expr {100 * $offset}]]

# Check that signals stay on M7 and below and the supply reaches M8 and M9
set supply_layers {}
set high_signal {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict incr supply_layers [[$wire getTechLayer] getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    # Walk the routed wire and take the layer of each of its paths
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [scan [$layer getName] M%d level] == 1 && $level > 7} {
        lappend high_signal [$net getName]
        break
      }
    }
  }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [llength $high_signal] == 0}] layers \
  "supply wires on [lsort [dict keys $supply_layers]], [llength $high_signal] signal nets above M7"

# Check that straps of both nets cross every macro twice on M8 and reach it on M5
proc straps_over {net_name layer_name box} {
  set count 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      # Count a strap that lies over the macro along most of its width or height
      if {$layer_name eq "M8"} {
        set along [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
        set crosses [expr {[$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] && $along >= 0.8 * [$box getDX]}]
      } else {
        set along [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
        set crosses [expr {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && $along >= 0.8 * [$box getDY]}]
      }
      incr count $crosses
    }
  }
  return $count
}
set thin {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set m8 [straps_over $net M8 $box]
    set m5 [straps_over $net M5 $box]
    if {$m8 < 2 || $m5 < 2} {
      lappend thin "[$inst getName] $net M8 $m8 M5 $m5"
    }
  }
}
verdict [expr {[llength $thin] == 0}] macro_straps "both nets cross every macro at least twice on M8 and M5 [join $thin {; }]"

# Check that every supply pin is connected
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
verdict [expr {$open_supply == 0}] supply_pins "$open_supply unconnected supply pins"

# Follow a net through buffers and inverters, as repair adds them, and
# through a gate whose output follows it in shift, to the pins that it
# reaches, each with the number of inversions on the way
source [file join [file dirname [info script]] scan_trace.tcl]
proc reached {net} {
  set found {}
  set nets [list [list $net 0]]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm $inversions]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } elseif {[shift_follows $inst $net]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } else {
        lappend found [list pin $iterm $inversions]
      }
    }
  }
  return $found
}

# Check the scan swap
set scan_flops {}
set plain 0
set unclocked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      incr unclocked
    }
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
set enabled 0
foreach found [reached [[$block findBTerm scan_en] getNet]] {
  lassign $found kind pin inversions
  if {$kind eq "pin" && $inversions % 2 == 0 && [[$pin getMTerm] getName] eq "SE" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
    incr enabled
  }
}
set loose_enable [expr {[llength $scan_flops] - $enabled}]
verdict [expr {$plain == 0 && $loose_enable == 0 && $unclocked == 0 && [llength $scan_flops] > 0}] scan_swap \
  "[llength $scan_flops] scan flops, $plain plain flops, $loose_enable scan enables not reached from scan_en in its own polarity, $unclocked without a clock"

# Trace the chains once they are stitched
set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "NOTE scan_chains: not stitched yet, so chain count, balance, lock-up latches and chain ends are not judged"
} else {
  set lengths {}
  set bad_ends {}
  set domain_changes {}
  set seen 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set changes 0
    set end ""
    while {$net ne ""} {
      set step ""
      foreach found [reached $net] {
        lassign $found kind pin
        if {$kind eq "port"} {
          if {[string match scan_out* [$pin getName]]} {
            set end [$pin getName]
          }
          continue
        }
        set pin_name [[$pin getMTerm] getName]
        set master [[[$pin getInst] getMaster] getName]
        if {$pin_name eq "SI" && [string match SDFH* $master]} {
          set step [$pin getInst]
          set output QN
        } elseif {$pin_name eq "D" && [string match DLL* $master]} {
          set step [$pin getInst]
          set output Q
        }
      }
      if {$step eq ""} {
        break
      }
      if {$output eq "Q"} {
        incr changes
      } else {
        incr length
        set last $step
      }
      set net [[$step findITerm $output] getNet]
      if {$net eq "NULL" || [incr seen] > 2 * [llength $scan_flops]} {
        break
      }
    }
    lappend lengths $length
    lappend domain_changes $changes
    if {$end ne "scan_out\[$chain\]"} {
      lappend bad_ends "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *stage_1* [$last getName]]} {
      lappend bad_ends "chain $chain ends on the synchroniser stage [$last getName]"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$longest - $shortest <= 1 && [tcl::mathop::+ {*}$lengths] == [llength $scan_flops]}] scan_balance \
    "chains of $lengths flops, [llength $scan_flops] scan flops"
  verdict [expr {[llength $bad_ends] == 0}] scan_ends "every chain ends on its scan_out, none on a synchroniser's first stage [join $bad_ends {; }]"
  verdict [expr {[tcl::mathfunc::max {*}$domain_changes] <= 1}] scan_lockup "lock-up latches per chain $domain_changes"
}

# Check the spare islands of a layout whose settings place them: every
# island complete, the spare flops on the ungated clock of their region,
# enough of them where the plan needs them, and every cell within reach
proc clock_root_of {net} {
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

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

if {[dict exists $settings SPARE_CELLS] && $stage ne "floorplan"} {
  set wanted [dict create]
  foreach entry [dict get $settings SPARE_CELLS] {
    if {$entry eq "\\"} {
      continue
    }
    lassign [split $entry :] kind master count
    dict set wanted $kind [list $master $count]
  }
  set reach [expr {[dict get $settings SPARE_REACH] * $dbu}]
  set least_flops [dict create {*}[dict get $settings SPARE_REGION_FLOPS]]

  # Gather the islands' cells by island and kind
  set islands [dict create]
  set kind_counts [dict create]
  set flop_clocks [dict create hclk {} clk_core {} other {}]
  set wrong_masters {}
  foreach inst $cells {
    if {![regexp {^spare_(\d+)_(.+?)(_(\d+))?$} [$inst getName] -> island kind]} {
      continue
    }
    dict lappend islands $island $inst
    dict incr kind_counts $kind
    if {[dict exists $wanted $kind] && [[$inst getMaster] getName] ne [lindex [dict get $wanted $kind] 0]} {
      lappend wrong_masters [$inst getName]
    }
    if {$kind eq "flop"} {
      set root [clock_root_of [[$inst findITerm CLK] getNet]]
      if {$root ni {hclk clk_core}} {
        set root other
      }
      dict lappend flop_clocks $root [centre_of $inst]
    }
  }
  set island_count [dict size $islands]
  set incomplete {}
  dict for {island insts} $islands {
    set found [dict create]
    foreach inst $insts {
      regexp {^spare_\d+_(.+?)(_\d+)?$} [$inst getName] -> kind
      dict incr found $kind
    }
    dict for {kind entry} $wanted {
      if {![dict exists $found $kind] || [dict get $found $kind] != [lindex $entry 1]} {
        lappend incomplete "island $island lacks $kind"
      }
    }
    foreach kind {tiehi tielo} {
      if {![dict exists $found $kind]} {
        lappend incomplete "island $island lacks $kind"
      }
    }
  }
  set counts {}
  foreach kind [lsort [dict keys $kind_counts]] {
    lappend counts "$kind [dict get $kind_counts $kind]"
  }
  verdict [expr {$island_count > 0 && [llength $incomplete] == 0 && [llength $wrong_masters] == 0}] spare_islands \
    "$island_count islands, [join $counts {, }] [join [lrange $incomplete 0 3] {; }] [lrange $wrong_masters 0 3]"

  # Spare flops by clock: hclk ones in the box of the hclk registers, and
  # clk_core ones within reach of the bridge's core half and the decision
  set hclk_points {}
  set core_half {}
  set decision {}
  foreach inst $cells {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[string match u_config.u_ahb.* $name] || [string match u_config.u_hclk.* $name]} {
      lappend hclk_points [centre_of $inst]
    } elseif {[string match u_config.u_core.* $name]} {
      lappend core_half [centre_of $inst]
    } elseif {[string match u_decision.* $name]} {
      lappend decision [centre_of $inst]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap point $hclk_points {lindex $point 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap point $hclk_points {lindex $point 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap point $hclk_points {lindex $point 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap point $hclk_points {lindex $point 1}]]
  set hclk_inside 0
  foreach point [dict get $flop_clocks hclk] {
    lassign $point x y
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      incr hclk_inside
    }
  }
  set near_core_half 0
  set near_decision 0
  lassign [mean_of $core_half] cx cy
  lassign [mean_of $decision] dx dy
  foreach point [dict get $flop_clocks clk_core] {
    lassign $point x y
    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
      incr near_core_half
    }
    if {abs($x - $dx) + abs($y - $dy) <= $reach} {
      incr near_decision
    }
  }
  verdict [expr {[llength [dict get $flop_clocks other]] == 0 && $hclk_inside >= [dict get $least_flops hclk] \
    && $near_core_half >= [dict get $least_flops bridge_core] && $near_decision >= [dict get $least_flops decision]}] spare_flops \
    [format "%d on hclk (%d within reach of the hclk registers), %d on clk_core (%d within reach of the bridge's core half, %d of the decision), %d on another clock; least wanted by region: %s" \
      [llength [dict get $flop_clocks hclk]] $hclk_inside [llength [dict get $flop_clocks clk_core]] $near_core_half \
      $near_decision [llength [dict get $flop_clocks other]] $least_flops]

  # Reach: the Manhattan distance from each cell to the nearest island's
  # centre
  set centres {}
  dict for {island insts} $islands {
    lappend centres [mean_of [lmap inst $insts {centre_of $inst}]]
  }
  set worst 0
  set worst_name ""
  set outside 0
  foreach inst $cells {
    lassign [centre_of $inst] x y
    set nearest ""
    foreach centre $centres {
      lassign $centre ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      incr outside
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  verdict [expr {$island_count > 0 && $outside == 0}] spare_reach \
    [format "%d cells, the farthest %.2f um from an island (%s), %d beyond %.1f um" [llength $cells] [um $worst] \
      $worst_name $outside [um $reach]]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
