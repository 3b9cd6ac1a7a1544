# Scan chain order once the clock tree stands
#
# The chains are first stitched by location after global placement, before
# any clock buffer exists. Once the tree is built and balanced, this script
# takes every link apart and stitches the chains again in an order that
# suits hold in shift mode:
#  - the flops of one leaf clock net (one leaf group) follow each other, so
#    that a link inside a group sees almost no skew;
#  - from one group to the next, the walk prefers a group that is clocked no
#    later than the flop that launches into it, and pays for a later one in
#    distance (SCAN_SKEW_WEIGHT, in um for each ps of skew);
#  - the hclk flops come first, so that one lock-up latch at the single
#    crossing to clk_core serves, as before;
#  - the eight chains are cut from the one order, so they stay balanced
#    within one flop, and no chain ends on a synchroniser's first stage.
# The early arrivals at the clock pins (fast corner, derated) rank the groups.
# Wires of the old links are left to the router, which has not run yet.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set skew_weight $::env(SCAN_SKEW_WEIGHT)

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net up through buffers and clock gates to its port
proc restitch_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net that feeds a chain's first flop: follow scan_in[k] through the
# buffers that the placement's repair put on the port
proc restitch_head_net {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc restitch_net {block name iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The scan flops, by domain and leaf clock net
set groups [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [restitch_clock_root $clock_net]
  if {$domain ni {clk_core hclk}} {
    error "Scan restitch: no clock port found for [$inst getName]"
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "Scan restitch: no clock arrival at [$inst getName]/CLK"
  }
  lassign [$inst getLocation] x y
  dict lappend groups [list $domain [$clock_net getName]] \
    [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
  incr flops
}
puts "Scan restitch: $flops scan flops in [dict size $groups] leaf groups"

# Each chain's head net, before any link is taken apart
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [restitch_head_net $block $chain]
}

# Take the links apart: every SI pin, the lock-up latch's input and the
# scan_out buffers' inputs. Buffers left driving nothing go, spares aside,
# and so do the stitch's own nets once nothing uses them.
set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  error "Scan restitch: no lock-up latch scan_lockup_0"
}
foreach pin_list [dict values $groups] {
  foreach member $pin_list {
    [[lindex $member 0] findITerm SI] disconnect
  }
}
[$latch findITerm D] disconnect
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    error "Scan restitch: no scan_out_buffer_$chain"
  }
  [$buffer findITerm A] disconnect
  lappend outputs $buffer
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match scan_out_buffer_* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
      continue
    }
    if {$out ne "NULL" && [lsearch -exact $heads $out] >= 0} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set again 1
  }
}
puts "Scan restitch: links taken apart, $removed buffers on old links removed"

# Order the flops of a group from the flop nearest to a point
proc order_group {members x y} {
  set ordered {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend ordered $member
    set x [lindex $member 1]
    set y [lindex $member 2]
  }
  return $ordered
}

# Walk the groups of one domain: from the last flop, go to the group with the
# least distance plus the weighted skew that its latest flop would add
proc walk_groups {groups domain x y arrival skew_weight} {
  set open {}
  dict for {key members} $groups {
    if {[lindex $key 0] ne $domain} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set latest -Inf
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
      set latest [expr {max($latest, [lindex $member 3])}]
    }
    set count [llength $members]
    lappend open [list $key [expr {$sx / $count}] [expr {$sy / $count}] $latest]
  }
  set order {}
  set hops 0
  set later 0
  set worst 0.0
  while {[llength $open] > 0} {
    set best 0
    set best_cost Inf
    set index 0
    foreach group $open {
      lassign $group key gx gy latest
      set cost [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$arrival ne "" && $latest > $arrival} {
        set cost [expr {$cost + $skew_weight * ($latest - $arrival)}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    lassign [lindex $open $best] key gx gy latest
    set open [lreplace $open $best $best]
    set members [order_group [dict get $groups $key] $x $y]
    if {$arrival ne ""} {
      incr hops
      set skew [expr {[lindex $members 0 3] - $arrival}]
      if {$skew > 0} {
        incr later
        set worst [expr {max($worst, $skew)}]
      }
    }
    lappend order {*}$members
    lassign [lindex $members end] inst x y arrival
  }
  puts [format "Scan restitch: %s groups walked, %d hops between groups, %d into a later-clocked flop, worst %.1f ps" \
    $domain $hops $later $worst]
  return $order
}

# Start at the lower left corner, hclk first
set core [$block getCoreArea]
set order [walk_groups $groups hclk [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] "" $skew_weight]
set hclk_count [llength $order]
lassign [lindex $order end] last_hclk x y arrival
lappend order {*}[walk_groups $groups clk_core $x $y $arrival $skew_weight]
if {[llength $order] != $flops} {
  error "Scan restitch: ordered [llength $order] of $flops flops"
}

# Stitch: cut the order into balanced chains, each from its head net, each
# flop's QN to the next SI, the latch at the change of domain, the last QN
# to the scan_out buffer beside it
set latch_clock [[$last_hclk findITerm CLK] getNet]
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect $latch_clock
set start 0
set link 0
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flops / $chains + ($chain < $flops % $chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set first_index $start
  incr start $length
  if {[string match *stage_1* [[lindex $members end 0] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set net [lindex $heads $chain]
  set index $first_index
  foreach member $members {
    set flop [lindex $member 0]
    if {$index == $hclk_count && $index > 0} {
      if {$chain != 0} {
        error "Scan restitch: the change of domain falls in chain $chain, not chain 0"
      }
      [$latch findITerm D] connect $net
      set net [$latch findITerm Q]
      set net [restitch_net $block scan_lockup_0_q $net]
      $latch setLocation [expr {round([lindex $member 1] * $dbu)}] [expr {round([lindex $member 2] * $dbu)}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$flop findITerm SI] connect $net
    set net [restitch_net $block scan_link_[incr link] [$flop findITerm QN]]
    incr index
  }
  set buffer [lindex $outputs $chain]
  [$buffer findITerm A] connect $net
  set last [lindex $members end 0]
  lassign [$last getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  puts "Scan restitch: chain $chain has [llength $members] flops, ends on [$last getName]"
}
if {$latches != 1} {
  error "Scan restitch: $latches lock-up latches placed, one expected"
}

# Nets that the old links left with no pin
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "Scan restitch: $empty empty nets removed"
