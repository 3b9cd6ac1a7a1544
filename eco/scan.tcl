# ECO 1: the new flops on the scan chains

# The chains of release 1.1 are cut from one order, hclk flops first, with
# the single lock-up latch where the order passes to clk_core. The new flops
# join that order behind bit 15 of their registers, the order is cut again
# into eight chains balanced within one flop, and only the links that
# differ are rewired. A link's hold padding belongs to the SI pin that it
# serves and moves with it. New and rewired SI pins are then padded for
# hold in shift mode up to the flow's target.

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB*xp* $master]}]
}

# Repair may also have split a link with an inverter pair
proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [string match INVx* [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  error "ECO scan: no lock-up latch scan_lockup_0"
}
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    error "ECO scan: no scan_out_buffer_$chain"
  }
  lappend outputs $buffer
}

# Whether a pin ends a link: a scan flop's SI, the latch's D or a scan_out
# buffer's input
proc is_sink {iterm} {
  global latch
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
    return 1
  }
  if {$inst eq $latch && $pin eq "D"} {
    return 1
  }
  return [expr {$pin eq "A" && [string match scan_out_buffer_* [$inst getName]]}]
}

# The sink that a link's source net reaches, through buffers
proc link_sink {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_sink $iterm]} {
          lappend found $iterm
        } elseif {[is_repeater [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "ECO scan: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The pin at which a sink's own branch starts: up from the sink through
# repeaters that drive nothing else, such as the hold padding of the link,
# but never above the link's source net
proc branch_input {sink source} {
  set pin $sink
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] eq $source} {
      return $pin
    }
    set driver [driver_of $net]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" \
        || ![is_repeater [$driver getInst]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
  }
}

# Each chain's head net: scan_in[k] after the repeaters that the flow put on
# the port and that drive nothing else
proc head_net {chain} {
  global block
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [is_sink [lindex $loads 0]] || ![is_repeater [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# Trace the chains as they stand into one order
set order {}
set heads {}
set old_source [dict create]
set latch_index -1
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [head_net $chain]
  lappend heads $net
  set length 0
  while {1} {
    set sink [link_sink $net]
    dict set old_source [$sink getName] [$net getName]
    set inst [$sink getInst]
    if {$inst eq [lindex $outputs $chain]} {
      break
    }
    if {$inst eq $latch} {
      set latch_index [llength $order]
      set net [[$latch findITerm Q] getNet]
      continue
    }
    lappend order $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  puts "ECO scan: chain $chain of release 1.1 has $length flops"
}
if {$latch_index < 0} {
  error "ECO scan: the lock-up latch is on no chain"
}

# Put each new flop behind bit 15 of its register
set new_flops {}
set channel [open $::env(ECO_CELLS_IN)]
set new_cells [split [string trim [read $channel]] "\n"]
close $channel
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
set index [dict create]
set position 0
foreach inst $order {
  dict set index [plain_name $inst] $position
  incr position
}
set after [dict create]
foreach inst $new_flops {
  regexp {^(.*)\[(\d+)\](\$.*)$} [plain_name $inst] -> register bit suffix
  set sibling "$register\[15\]$suffix"
  if {![dict exists $index $sibling]} {
    error "ECO scan: $sibling is on no chain"
  }
  dict lappend after [dict get $index $sibling] $inst
}
set new_order {}
set new_latch_index -1
set position 0
foreach inst $order {
  if {$position == $latch_index} {
    set new_latch_index [llength $new_order]
  }
  lappend new_order $inst
  if {[dict exists $after $position]} {
    lappend new_order {*}[dict get $after $position]
  }
  incr position
}
set flops [llength $new_order]
puts "ECO scan: [llength $new_flops] new flops, $flops in the order, the latch before flop $new_latch_index"

# Cut the order again and list each sink's source in the new chains
set new_source [dict create]
set sinks [dict create]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flops / $chains + ($chain < $flops % $chains ? 1 : 0)}]
  set members [lrange $new_order $start [expr {$start + $length - 1}]]
  if {[string match *stage_1* [plain_name [lindex $members end]]]} {
    error "ECO scan: chain $chain would end on the synchroniser stage [plain_name [lindex $members end]]"
  }
  set net [lindex $heads $chain]
  set index $start
  foreach inst $members {
    if {$index == $new_latch_index} {
      if {$chain != 0} {
        error "ECO scan: the change of domain falls in chain $chain, not chain 0"
      }
      set sink [$latch findITerm D]
      dict set new_source [$sink getName] [$net getName]
      dict set sinks [$sink getName] $sink
      set net [[$latch findITerm Q] getNet]
    }
    set sink [$inst findITerm SI]
    dict set new_source [$sink getName] [$net getName]
    dict set sinks [$sink getName] $sink
    set net [[$inst findITerm QN] getNet]
    incr index
  }
  set sink [[lindex $outputs $chain] findITerm A]
  dict set new_source [$sink getName] [$net getName]
  dict set sinks [$sink getName] $sink
  incr start $length
  puts "ECO scan: chain $chain has $length flops, ends on [plain_name [lindex $members end]]"
}

# Rewire only the links that differ
proc dangling_repeaters {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[is_repeater $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] < 2} {
        lappend found $inst
      }
    }
  }
  return $found
}
set dangling_before [dangling_repeaters]
set rewired {}
set touched {}
dict for {name source} $new_source {
  if {[dict exists $old_source $name] && [dict get $old_source $name] eq $source} {
    continue
  }
  set sink [dict get $sinks $name]
  set old ""
  if {[dict exists $old_source $name]} {
    set old [dict get $old_source $name]
  }
  set pin [branch_input $sink $old]
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [$block findNet $source]
  $inst setDoNotTouch $kept
  lappend touched $source
  if {[dict exists $old_source $name]} {
    lappend touched [dict get $old_source $name]
  }
  lappend rewired $sink
  if {[dict exists $old_source $name]} {
    puts "ECO scan: [plain_name $sink] from [dict get $old_source $name] to $source"
  } else {
    puts "ECO scan: [plain_name $sink] from $source"
  }
}
puts "ECO scan: [llength $rewired] links rewired"

# No repeater may be left driving nothing by the rewiring
foreach inst [dangling_repeaters] {
  if {[lsearch -exact $dangling_before $inst] < 0} {
    error "ECO scan: [$inst getName] drives nothing after the rewiring"
  }
}

# Record the rewired nets for the route and the SI pins for the repair
set channel [open $::env(ECO_NETS_OUT) w]
foreach name [lsort -unique $touched] {
  puts $channel $name
}
close $channel
set channel [open $::env(ECO_SINKS_OUT) w]
foreach sink $rewired {
  if {[[$sink getMTerm] getName] eq "SI"} {
    puts $channel [$sink getName]
  }
}
close $channel

# Check the chains as rewired
set position 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [lindex $heads $chain]
  while {1} {
    set inst [[link_sink $net] getInst]
    if {$inst eq [lindex $outputs $chain]} {
      break
    }
    if {$inst eq $latch} {
      set net [[$latch findITerm Q] getNet]
      continue
    }
    if {$inst ne [lindex $new_order $position]} {
      error "ECO scan: chain $chain reaches [plain_name $inst] at flop $position"
    }
    incr position
    set net [[$inst findITerm QN] getNet]
  }
}
if {$position != $flops} {
  error "ECO scan: the chains hold $position of $flops flops"
}

# Pad the new and rewired SI pins for hold in shift mode, one buffer on the
# pin's own branch a round, at the flow's scan target
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_dont_use $::env(SCAN_HOLD_BUFFER)

set target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SCAN_HOLD_HEADROOM)}]
proc hold_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min -corner fast]
  if {[llength $path] == 0} {
    error "ECO scan: no hold path to [get_full_name $pin]"
  }
  return [get_property [lindex $path 0] slack]
}

set pads {}
foreach sink $rewired {
  if {[[$sink getMTerm] getName] ne "SI"} {
    continue
  }
  set pin [get_pins [$sink getName]]
  set before [hold_slack $pin]
  set rounds 0
  while {[hold_slack $pin] < $target && $rounds < $::env(SCAN_HOLD_ROUNDS)} {
    set pad [insert_buffer -buffer_cell $::env(SCAN_HOLD_BUFFER) -load_pins $pin \
      -buffer_name hold_eco1_si -net_name hold_eco1_si_net]
    set_dont_touch $pad
    lappend pads [get_full_name $pad]
    estimate_parasitics -placement
    incr rounds
  }
  if {$rounds > 0} {
    puts [format "ECO scan: %s padded by %d buffers, hold at fast %.1f to %.1f ps" \
      [get_full_name $pin] $rounds $before [hold_slack $pin]]
  }
}
puts "ECO scan: [llength $pads] hold buffers on new and rewired SI pins"

set channel [open $::env(ECO_CELLS_OUT) w]
foreach name [concat $new_cells [lmap pad $pads {[$block findInst $pad] getName}]] {
  puts $channel $name
}
close $channel

write_db $::env(ECO_OUTPUT)
