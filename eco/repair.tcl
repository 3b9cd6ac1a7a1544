# ECO 1: timing of the changed paths

# Only the endpoints that the change touched are repaired: the new flops'
# D pins, the read data bits [21:16], the TARGETS register and the SI pins
# of the new and rewired scan links. Hold is padded at their pins with the
# kit's hold buffers up to the flow's targets, the functional view at the
# fast corner as the flow's repair has it, and setup is only checked, since
# the change adds at most two gates to a path. Then the new cells are
# legalised with the others locked.

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_dont_use $::env(HOLD_DELAY_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Endpoints of the change
set channel [open $::env(ECO_CELLS_IN)]
set new_cells [split [string trim [read $channel]] "\n"]
close $channel
set endpoints {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend endpoints [$inst findITerm D]
  }
}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_config\.u_ahb\.ahb_hrdata\[(\d+)\]} $name -> bit] && $bit >= 16 && $bit <= 21} {
    lappend endpoints [$inst findITerm D]
  }
  if {[regexp {^u_decision\.m_axis_res_tdata\[(\d+)\]} $name -> bit] && $bit >= 114 && $bit <= 115} {
    lappend endpoints [$inst findITerm D]
  }
}
set channel [open $::env(ECO_SINKS_IN)]
set scan_inputs [split [string trim [read $channel]] "\n"]
close $channel
puts "ECO repair: [llength $endpoints] endpoints of the change and [llength $scan_inputs] scan inputs"

proc slack_at {pin delay corner} {
  set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {[llength $path] == 0} {
    error "ECO repair: no path to [get_full_name $pin]"
  }
  return [get_property [lindex $path 0] slack]
}

# Pad hold at the fast corner, a hold buffer a round, the largest that
# keeps setup at the slow corner above the flow's setup margin
set target $::env(HOLD_SLACK_MARGIN)
set setup_floor $::env(SETUP_SLACK_MARGIN)
set inserted {}
set setups {}
set holds {}
foreach iterm $endpoints {
  set pin [get_pins [$iterm getName]]
  set hold [slack_at $pin min fast]
  set setup [slack_at $pin max slow]
  set rounds 0
  while {[slack_at $pin min fast] < $target && $rounds < 8} {
    set cell [lindex $::env(HOLD_DELAY_CELLS) end]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco1 -net_name hold_eco1_net]
    estimate_parasitics -placement
    foreach smaller [lreverse [lrange $::env(HOLD_DELAY_CELLS) 0 end-1]] {
      if {[slack_at $pin max slow] >= $setup_floor} {
        break
      }
      replace_cell $buffer $smaller
      estimate_parasitics -placement
    }
    set_dont_touch $buffer
    lappend inserted [get_full_name $buffer]
    incr rounds
  }
  if {$rounds > 0} {
    puts [format "ECO repair: %s setup %.1f hold %.1f ps, %d hold buffers, then setup %.1f hold %.1f ps" \
      [get_full_name $pin] $setup $hold $rounds [slack_at $pin max slow] [slack_at $pin min fast]]
  }
  lappend setups [list [slack_at $pin max slow] [get_full_name $pin]]
  lappend holds [list [slack_at $pin min fast] [get_full_name $pin]]
}
lassign [lindex [lsort -real -index 0 $setups] 0] worst_setup setup_pin
lassign [lindex [lsort -real -index 0 $holds] 0] worst_hold hold_pin
puts [format "ECO repair: endpoints of the change at worst setup %.1f ps at SS (%s), hold %.1f ps at FF (%s)" \
  $worst_setup $setup_pin $worst_hold $hold_pin]

# SI pins of new and rewired links at the scan target, one scan hold buffer
# a round, as the flow pads its links
set scan_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SCAN_HOLD_HEADROOM)}]
foreach name $scan_inputs {
  set pin [get_pins $name]
  set hold [slack_at $pin min fast]
  set rounds 0
  while {[slack_at $pin min fast] < $scan_target && $rounds < $::env(SCAN_HOLD_ROUNDS)} {
    set buffer [insert_buffer -buffer_cell $::env(SCAN_HOLD_BUFFER) -load_pins $pin \
      -buffer_name hold_eco1_si -net_name hold_eco1_si_net]
    set_dont_touch $buffer
    lappend inserted [get_full_name $buffer]
    estimate_parasitics -placement
    incr rounds
  }
  if {$rounds > 0} {
    puts [format "ECO repair: %s hold %.1f ps, %d scan hold buffers, then %.1f ps" \
      [get_full_name $pin] $hold $rounds [slack_at $pin min fast]]
  }
}
puts "ECO repair: [llength $inserted] hold buffers"

set channel [open $::env(ECO_CELLS_OUT) w]
foreach name [concat $new_cells [lmap name $inserted {[$block findInst $name] getName}]] {
  puts $channel $name
}
close $channel

# Place the hold buffers of this stage and the scan stage's
source [file join [file dirname [info script]] legalise.tcl]
legalise_new_cells [lmap name [concat $new_cells $inserted] {$block findInst $name}] $::env(ECO_FILL_REACH)

write_db $::env(ECO_OUTPUT)
