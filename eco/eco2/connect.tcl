# ECO 2: connect the saturation guard on spare cells

# Every new register and gate of the change is a spare of the spare base's
# islands: the nearest free one of its kind, and for a flop one on the
# clock of its register. Its ties and D come off and it is wired to the
# existing nets that the change names. No instance is added, removed,
# moved, resized or renamed.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find an instance by the name that synthesis gave it
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO connect: no instance $name"
}

proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO connect: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# Follow a port's net through its input buffers and repeaters to the net
# that the logic reads
proc eco_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_clock_root {net} {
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

# Existing nets of the change, by their function in the RTL, each read off
# a register or a gate that synthesis built for release 1.3's bits. The
# decision's one-target signal is an AO331: its C term is the separation
# compare's last carry (J2 - I2 < S), its B term the end of the threshold
# test's carry chain, and its A term, on all three inputs, a single OA21
# of registered signs. The guard is ORed into the A term, the one short
# path of the three: the carry chains of the test and of the compare end
# within 70 ps of the clock and gain no gate (run R43). The take enable is
# read at a leaf of its buffer tree beside the sample of T and S.
set anchors [dict create \
  write_threshold_n [eco_pin_net {u_config.u_ahb.write_threshold$_SDFF_PP0_} QN] \
  write_threshold [eco_pin_net _074056_ B1] \
  hwdata_22 [eco_port_net {ahb_hwdata[22]}] \
  ahb_reset_n [eco_pin_net _074111_ A] \
  update_send [eco_pin_net _094705_ A1] \
  update_send_n [eco_pin_net _094705_ B2] \
  read_threshold [eco_pin_net _074057_ A1] \
  register_read [eco_pin_net _074057_ A2] \
  hrdata_22_next [eco_pin_net {u_config.u_ahb.ahb_hrdata[22]$_DFFE_PP_} D] \
  core_reset_n [eco_pin_net _102381_ A2] \
  update_load [eco_pin_net _102381_ A3] \
  update_hold [eco_pin_net _102381_ B2] \
  take [eco_pin_net _103597_ A1] \
  metric_sat_n [eco_pin_net {u_decision.metric_sat$_DFFE_PP_} QN] \
  one_target_by_sign [eco_pin_net _111478_ A1]]
foreach pin {A2 A3} {
  if {[eco_pin_net _111478_ $pin] ne [dict get $anchors one_target_by_sign]} {
    error "ECO connect: _111478_/$pin no longer shares the A term with A1"
  }
}

# The change: name, spare kind, clock, connections and the instances that
# it lies among. A connection names an existing net, a new net or the
# island's tie-high. Flops keep their clock, scan enable and chain links.
# An OR is an AO22 with both inputs of each term on one net, so that no
# tie cell gains a connection: the spare base's netlist lists its open
# tie-high cells without pins, which the frozen comparison counts as cells
# added once they are wired (run R46).
set change {
  guard_ahb_data_n    inv   {} {A hwdata_22 Y new:threshold_now_22_n_data}  {}
  guard_ahb_next_n    ao22  {} {A1 write_threshold A2 new:threshold_now_22_n_data B1 write_threshold_n
                                 B2 new:guard_ahb_n Y new:threshold_now_22_n}  {}
  guard_ahb_reset     nand2 {} {A ahb_reset_n B new:threshold_now_22_n Y new:guard_ahb_next}  {}
  guard_ahb           flop  hclk {D new:guard_ahb_next QN new:guard_ahb_n}  {u_config.u_ahb.write_threshold$_SDFF_PP0_}
  guard_held_next     aoi22 {} {A1 update_send A2 new:guard_ahb_n B1 update_send_n B2 new:guard_held_n
                                 Y new:guard_held_next}  {}
  guard_held          flop  hclk {D new:guard_held_next QN new:guard_held_n}  {u_config.u_hclk.update_threshold_held[21]$_DFFE_PP_}
  guard_read_select   nand2 {} {A read_threshold B register_read Y new:guard_read_select_n}  {}
  guard_read_term     nor2  {} {A new:guard_read_select_n B new:threshold_now_22_n Y new:guard_read_term}  {}
  guard_read_data     ao22  {} {A1 new:guard_read_term A2 new:guard_read_term B1 hrdata_22_next B2 hrdata_22_next
                                 Y new:hrdata_22_next_guarded}  {u_config.u_ahb.ahb_hrdata[22]$_DFFE_PP_}
  guard_core_set      nand2 {} {A core_reset_n B new:guard_held_n Y new:guard_core_set}  {}
  guard_core_value    inv   {} {A new:guard_core_n Y new:guard_core_value}  {}
  guard_core_next     ao22  {} {A1 update_load A2 new:guard_core_set B1 update_hold B2 new:guard_core_value
                                 Y new:guard_core_next}  {}
  guard_core          flop  clk_core {D new:guard_core_next QN new:guard_core_n}  {u_config.u_core.threshold[21]$_DFFE_PP_}
  guard_take_n        inv   {} {A take Y new:guard_take_n}  {}
  guard_sample_next   aoi22 {} {A1 take A2 new:guard_core_n_far B1 new:guard_take_n B2 new:guard_sample_n
                                 Y new:guard_sample_next}  {}
  guard_sample        flop  clk_core {D new:guard_sample_next QN new:guard_sample_n}  {u_decision.metric_sat$_DFFE_PP_}
  guard_active        nor2  {} {A new:guard_sample_n B metric_sat_n Y new:guard_active}  {}
  guard_one_target    ao22  {} {A1 one_target_by_sign A2 one_target_by_sign B1 new:guard_active B2 new:guard_active
                                 Y new:one_target_guarded}  {_111478_}
}

# Pins of existing cells that move onto a new net
set rewired {
  {u_config.u_ahb.ahb_hrdata[22]$_DFFE_PP_} D new:hrdata_22_next_guarded
  _111478_ A1 new:one_target_guarded
  _111478_ A2 new:one_target_guarded
  _111478_ A3 new:one_target_guarded
}

# Free spares by kind, with each flop's clock
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
    continue
  }
  set clock ""
  if {$kind eq "flop"} {
    set clock [eco_clock_root [[$inst findITerm CLK] getNet]]
  }
  dict lappend free $kind$clock $inst
}

# Where a new cell should lie: among the instances it names, or else among
# the existing cells on its nets and the spares already chosen
set chosen [dict create]
set new_nets [dict create]
proc eco_net_ref {ref} {
  if {[string match new:* $ref]} {
    return ""
  }
  if {$ref eq "tiehi"} {
    return ""
  }
  return [dict get $::anchors $ref]
}

proc eco_target {connections near} {
  set points {}
  foreach name $near {
    lappend points [eco_centre [eco_inst $name]]
  }
  if {$points eq {}} {
    foreach {pin ref} $connections {
      if {[string match new:* $ref]} {
        foreach {other spare} $::chosen {
          if {[lsearch -exact [dict get $::connections_of $other] $ref] >= 0} {
            lappend points [eco_centre $spare]
          }
        }
        continue
      }
      set net [eco_net_ref $ref]
      if {$net eq ""} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        lappend points [eco_centre $driver]
      }
    }
  }
  if {$points eq {}} {
    error "ECO connect: no place to aim at for $connections"
  }
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

set connections_of [dict create]
foreach {name kind clock connections near} $change {
  dict set connections_of $name $connections
}

# Choose the spares nearest to their targets: first those placed among
# named instances, then the others in the order of the change
set used {}
set order {}
foreach {name kind clock connections near} $change {
  if {$near ne {}} {
    lappend order $name $kind $clock $connections $near
  }
}
foreach {name kind clock connections near} $change {
  if {$near eq {}} {
    lappend order $name $kind $clock $connections $near
  }
}
foreach {name kind clock connections near} $order {
  lassign [eco_target $connections $near] x y
  set best ""
  set best_distance 0
  foreach spare [dict get $free $kind$clock] {
    lassign [eco_centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO connect: no free spare $kind on '$clock' for $name"
  }
  dict set free $kind$clock [lsearch -all -inline -not -exact [dict get $free $kind$clock] $best]
  dict set chosen $name $best
  lappend used [list $name $best $kind $clock $best_distance]
}

# Repeat the core copy's output to the decision: a spare BUFx4 at each
# fifth of the way that is longer than the reach of one drive
set core_flop [dict get $chosen guard_core]
set sample_mux [dict get $chosen guard_sample_next]
lassign [eco_centre $core_flop] x0 y0
lassign [eco_centre $sample_mux] x1 y1
set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set repeat [expr {round($::env(ECO_REPEAT_UM) * $dbu)}]
set repeaters [expr {max(0, int(ceil(double($length) / $repeat)) - 1)}]
set from guard_core_n
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
  set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
  set best ""
  foreach spare [dict get $free buf] {
    lassign [eco_centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $best]
  set to [expr {$index == $repeaters ? "guard_core_n_far" : "guard_core_n_$index"}]
  set name guard_core_repeat_$index
  lappend change $name buf {} [list A new:$from Y new:$to] {}
  dict set chosen $name $best
  lappend used [list $name $best buf {} $best_distance]
  set from $to
}
if {$repeaters == 0} {
  lappend change guard_core_repeat_1 buf {} {A new:guard_core_n Y new:guard_core_n_far} {}
  set best [lindex [dict get $free buf] 0]
  dict set chosen guard_core_repeat_1 $best
  lappend used [list guard_core_repeat_1 $best buf {} 0]
}
puts [format "ECO connect: %.1f um from the core copy to the sample, %d repeaters" [expr {double($length) / $dbu}] \
  [expr {max($repeaters, 1)}]]

# Take the chosen spares off their ties and D, keeping the nets that they
# leave, then wire them. A flop's output keeps its chain link, which the
# change reads as the flop's output net. Spares and ties are kept from the
# optimiser, which also bars edits: the chosen ones are freed, and the ties
# are kept again once wired.
set changed [dict create]
set aliases [dict create]
set held_ties {}
foreach {name kind clock connections near} $change {
  set spare [dict get $chosen $name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_ties $net
    }
  }
  if {$kind eq "flop"} {
    set link [[$spare findITerm QN] getNet]
    if {$link eq "NULL"} {
      error "ECO connect: the spare flop [$spare getName] is on no chain"
    }
    dict set aliases [string range [dict get $connections QN] 4 end] $link
    dict set changed [$link getName] 1
  }
}

proc eco_new_net {name} {
  if {[dict exists $::aliases $name]} {
    return [dict get $::aliases $name]
  }
  set net [[ord::get_db_block] findNet eco2_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco2_$name]
  }
  dict set ::changed [$net getName] 1
  return $net
}

proc eco_resolve {ref spare} {
  if {[string match new:* $ref]} {
    return [eco_new_net [string range $ref 4 end]]
  }
  if {$ref eq "tiehi"} {
    regexp {^(spare_\d+)_} [$spare getName] -> prefix
    set tie [[ord::get_db_block] findInst ${prefix}_tiehi]
    set iterm [$tie findITerm H]
    if {[$iterm getNet] eq "NULL"} {
      $tie setDoNotTouch 0
      $iterm connect [odb::dbNet_create [ord::get_db_block] ${prefix}_high]
      $tie setDoNotTouch 1
    }
    dict set ::changed [[$iterm getNet] getName] 1
    return [$iterm getNet]
  }
  set net [dict get $::anchors $ref]
  dict set ::changed [$net getName] 1
  return $net
}

foreach {name kind clock connections near} $change {
  set spare [dict get $chosen $name]
  foreach {pin ref} $connections {
    if {$kind eq "flop" && $pin eq "QN"} {
      continue
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO connect: [$spare getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      $iterm disconnect
    }
    $iterm connect [eco_resolve $ref $spare]
  }
}
foreach {name pin ref} $rewired {
  set iterm [[eco_inst $name] findITerm $pin]
  dict set changed [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco_resolve $ref ""]
}

foreach net [lsort -unique $held_ties] {
  $net setDoNotTouch 1
}

# The changed nets lose their wires, for the route stage
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

# Record the spares used and the changed nets
set channel [open $::env(ECO_SPARES_OUT) w]
puts $channel "# spare function kind clock distance_um"
foreach entry $used {
  lassign $entry name spare kind clock distance
  puts $channel [format "%s %s %s %s %.2f" [$spare getName] $name $kind [expr {$clock eq "" ? "-" : $clock}] \
    [expr {double($distance) / $dbu}]]
  puts [format "ECO connect: %-22s on %-20s %-5s %-8s %.1f um from its target" $name [$spare getName] $kind $clock \
    [expr {double($distance) / $dbu}]]
}
close $channel
set channel [open $::env(ECO_NETS_OUT) w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "ECO connect: [llength $used] spares used, [dict size $changed] nets changed, $unrouted of them unrouted"

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_DEF)
