# ECO 3: delay the core reset one edge behind the stream ports' reset

# A third flop after the core reset synchroniser drives the reset tree, so
# that the logic of the core enters and leaves reset one clk_core edge
# later. The two stream port registers (s_axis_det_tready and
# m_axis_res_tvalid) are also cleared by the synchroniser's own output, on
# the edge before the logic behind them. Their D paths are among the
# block's slowest (from the detection inputs, run R64), so the clear goes
# through the scan mux of the register: its scan enable becomes scan_en OR
# the reset, and its scan input the chain link AND scan_en, which is 0
# outside shift. The cells are free spares of the islands (ECO_CELLS=spare,
# no instance added) or new cells placed in the rows beside their targets
# (ECO_CELLS=new), where the new flop also joins the clock leaf and the scan
# enable of the synchroniser and a link of a shortest scan chain. The
# changed nets lose their wires for the route stage.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(ECO_CELLS)
if {$mode ni {spare new}} {
  error "ECO connect: ECO_CELLS is '$mode', not spare or new"
}
set repeat [expr {round($::env(ECO_REPEAT_UM) * $dbu)}]

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO connect: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Trace a clock pin up to its port through clock buffers and inverters; a
# clock gate or any other cell on the way gives no port
proc eco_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set changed [dict create]
set used {}
set new_cells {}
proc eco_changed {net} {
  dict set ::changed [$net getName] 1
}

# Find the synchroniser's last flop and the reset tree behind its QN, with
# the scan link that passes through the tree
set last_stage [eco_one {u_config.u_core_reset.stage_2*}]
set reset_high [[$last_stage findITerm QN] getNet]
lassign [eco_centre $last_stage] reset_x reset_y
set tree_links {}
set queue [list [list $reset_high 0]]
set tree_nets 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  incr tree_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend tree_links [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $inversions]
    } elseif {[string match INV* $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
}
puts "ECO connect: the core reset tree has $tree_nets nets and [llength $tree_links] scan links"

# Free spares by kind: a free flop has its D on a tie cell and a clock that
# reaches clk_core through no clock gate; a free gate drives nothing
set free [dict create flop {} inv {} ao22 {} buf {}]
set fill_cells {}
if {$mode eq "spare"} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(flop|inv|ao22|buf)_\d+$} [$inst getName] -> kind]} {
      continue
    }
    if {$kind eq "flop"} {
      set driver [eco_driver [[$inst findITerm D] getNet]]
      if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]] ||
          [eco_clock_port [$inst findITerm CLK]] ne "clk_core"} {
        continue
      }
    } else {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
    }
    dict lappend free $kind $inst
  }
  dict for {kind spares} $free {
    puts "ECO connect: [llength $spares] free spares of kind $kind"
  }
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend fill_cells $inst
    }
  }
}

# Take a cell for a point: the nearest free spare of its kind, freed of
# its ties, or a new cell of its master on the nearest fill cell, to be
# legalised there
proc eco_cell {kind master_name name x y} {
  global mode free new_cells block fill_cells
  if {$mode eq "new"} {
    set best ""
    foreach fill $fill_cells {
      lassign [$fill getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $fill
        set best_distance $distance
      }
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}[$best getLocation]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return [list $inst $best_distance]
  }
  set best ""
  foreach spare [dict get $free $kind] {
    lassign [eco_centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO connect: no free $kind spare for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  $best setDoNotTouch 0

  # Take the spare off its ties and its open output net; a flop keeps its
  # clock, scan enable, scan input and chain link
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI QN}} {
      continue
    }
    eco_changed $net
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    if {$keep && [llength [$net getITerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
  return [list $best $best_distance]
}

proc eco_record {function cell distance} {
  lappend ::used [list $function $cell $distance]
}

# Invert the synchroniser's output by its last flop, for the new flop
lassign [eco_cell inv INVx1_ASAP7_75t_L eco3_core_reset_inverter $reset_x $reset_y] inverter distance
eco_record core_reset_inverter $inverter $distance
set port_reset [odb::dbNet_create $block eco3_port_rst_n]
[$inverter findITerm A] connect $reset_high
[$inverter findITerm Y] connect $port_reset
eco_changed $reset_high
eco_changed $port_reset

# The new flop by the synchroniser, on its clock leaf where it is new
lassign [eco_cell flop SDFHx1_ASAP7_75t_L $::env(ECO_FLOP_NAME) $reset_x $reset_y] late distance
eco_record core_reset_late $late $distance
if {$mode eq "new"} {
  foreach pin {CLK SE} {
    set net [[$last_stage findITerm $pin] getNet]
    [$late findITerm $pin] connect $net
    eco_changed $net
  }
  [$late findITerm QN] connect [odb::dbNet_create $block eco3_core_reset_late]
}
[$late findITerm D] connect $port_reset
set reset_late [[$late findITerm QN] getNet]
if {$reset_late eq "NULL"} {
  error "ECO connect: the flop [$late getName] drives no net"
}
eco_changed $reset_late

# Move the tree onto the new flop. Its scan links stay behind the
# synchroniser's flop, on the net of their polarity there.
foreach entry $tree_links {
  lassign $entry iterm inversions
  eco_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {$inversions % 2 == 0 ? $reset_high : $port_reset}]
  eco_changed [$iterm getNet]
}
set moved 0
foreach iterm [$reset_high getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $inverter || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  $iterm disconnect
  $iterm connect $reset_late
  incr moved
}
puts "ECO connect: $moved loads of the core reset moved to [$late getName], [llength $tree_links] scan links kept behind [$last_stage getName]"

# Put a new flop on a shortest chain, in the clk_core link whose far end
# lies nearest, so that the chains stay balanced within one flop
if {$mode eq "new"} {
  source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]
  set chains {}
  set shortest ""
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set trace [scan_trace $block $chain]
    if {[dict get $trace fault] ne ""} {
      error "ECO connect: chain $chain: [dict get $trace fault]"
    }
    set length [llength [dict get $trace flops]]
    lappend chains [list $chain [dict get $trace flops]]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  lassign [eco_centre $late] late_x late_y
  set best ""
  foreach entry $chains {
    lassign $entry chain flops
    if {[llength $flops] != $shortest} {
      continue
    }
    foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
      if {[eco_clock_port [$before findITerm CLK]] ne "clk_core" || [eco_clock_port [$after findITerm CLK]] ne "clk_core"} {
        continue
      }
      lassign [eco_centre $after] x y
      set distance [expr {abs($x - $late_x) + abs($y - $late_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $before $after]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO connect: no clk_core link on a chain of $shortest flops"
  }
  lassign $best chain before after
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $reset_late
  [$late findITerm SI] connect $link
  eco_changed $link
  puts [format "ECO connect: [$late getName] joins chain %d of %d flops between %s and %s, %.1f um away" $chain \
    $shortest [$before getName] [$after getName] [expr {double($best_distance) / $dbu}]]
}

# Clear each port register through its scan mux, with the reset repeated
# from the synchroniser's flop where the way is long
foreach register_name {u_input.s_axis_det_tready* u_decision.m_axis_res_tvalid*} {
  set register [eco_one $register_name]
  set port [lindex [split [string trimright $register_name *] .] end]
  set enable [[$register findITerm SE] getNet]
  set link [[$register findITerm SI] getNet]
  if {$enable eq "NULL" || $link eq "NULL"} {
    error "ECO connect: [$register getName] has no scan enable or scan input"
  }
  lassign [eco_centre $register] x y
  lassign [eco_cell ao22 OR2x2_ASAP7_75t_L eco3_${port}_enable_or $x $y] enable_gate distance
  eco_record ${port}_enable $enable_gate $distance
  lassign [eco_cell ao22 AND2x2_ASAP7_75t_L eco3_${port}_scan_in_and $x $y] link_gate distance
  eco_record ${port}_scan_input $link_gate $distance
  lassign [eco_centre $enable_gate] gate_x gate_y

  set length [expr {abs($gate_x - $reset_x) + abs($gate_y - $reset_y)}]
  set repeaters [expr {max(0, int(ceil(double($length) / $repeat)) - 1)}]
  set line $reset_high
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set point_x [expr {round($reset_x + $fraction * ($gate_x - $reset_x))}]
    set point_y [expr {round($reset_y + $fraction * ($gate_y - $reset_y))}]
    lassign [eco_cell buf BUFx4_ASAP7_75t_L eco3_${port}_repeater_$index $point_x $point_y] repeater distance
    eco_record ${port}_repeater_$index $repeater $distance
    set next [odb::dbNet_create $block eco3_${port}_reset_$index]
    [$repeater findITerm A] connect $line
    [$repeater findITerm Y] connect $next
    eco_changed $line
    eco_changed $next
    set line $next
  }

  # An AO22 spare gives the OR and the AND with both inputs of a term on one
  # net, and a new cell gives them with its two inputs
  set enable_next [odb::dbNet_create $block eco3_${port}_enable]
  set link_next [odb::dbNet_create $block eco3_${port}_scan_in]
  if {$mode eq "spare"} {
    set enable_inputs [list A1 $enable A2 $enable B1 $line B2 $line]
    set link_inputs [list A1 $link A2 $enable B1 $link B2 $enable]
  } else {
    set enable_inputs [list A $enable B $line]
    set link_inputs [list A $link B $enable]
  }
  foreach {pin net} $enable_inputs {
    [$enable_gate findITerm $pin] connect $net
  }
  foreach {pin net} $link_inputs {
    [$link_gate findITerm $pin] connect $net
  }
  [$enable_gate findITerm Y] connect $enable_next
  [$link_gate findITerm Y] connect $link_next
  foreach {pin net} [list SE $enable_next SI $link_next] {
    [$register findITerm $pin] disconnect
    [$register findITerm $pin] connect $net
  }
  foreach net [list $enable $link $line $enable_next $link_next] {
    eco_changed $net
  }
  puts [format "ECO connect: %-18s %.1f um from the synchroniser's flop, %d repeaters" $port \
    [expr {double($length) / $dbu}] $repeaters]
}

# Legalise new cells among locked cells and fill the rows again
if {$new_cells ne {}} {
  source [file join [file dirname [info script]] .. legalise.tcl]
  legalise_new_cells $new_cells $::env(ECO_FILL_REACH)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}

# The changed nets lose their wires, for the route stage
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed $name
  }
}

# Record the cells as ECO 2 records its spares, and the changed nets
set channel [open $::env(ECO_CELLS_OUT) w]
puts $channel "# cell function master clock distance_um"
foreach entry $used {
  lassign $entry function cell distance
  set clock [expr {[$cell findITerm CLK] eq "NULL" ? "-" : "clk_core"}]
  set master [[$cell getMaster] getName]
  puts $channel [format "%s %s %s %s %.2f" [$cell getName] $function $master $clock [expr {double($distance) / $dbu}]]
  puts [format "ECO connect: %-30s on %-32s %-20s %.1f um from its target" $function [$cell getName] $master \
    [expr {double($distance) / $dbu}]]
}
close $channel
set channel [open $::env(ECO_NEW_CELLS_OUT) w]
foreach inst $new_cells {
  puts $channel [$inst getName]
}
close $channel
set channel [open $::env(ECO_NETS_OUT) w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "ECO connect: [llength $used] cells, [dict size $changed] nets changed, $unrouted of them unrouted"

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_DEF)
