# Hold padding on the scan links' own branches
#
# A flop's QN drives the next flop's SI and, on most flops, functional logic
# too. Delay put at the QN would lie on those functional paths, some of them
# the loops that set the clock. Here each SI pin that misses the hold target
# at the fast corner gets a delay buffer in front of it alone, round by
# round, until it meets the target; the stock repair then sees only the
# functional endpoints. The target is the flow's hold margin plus a headroom
# for the change from placement to global-route parasitics (plan, hold
# repair).

set target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SCAN_HOLD_HEADROOM)}]
set cell $::env(SCAN_HOLD_BUFFER)
set rounds $::env(SCAN_HOLD_ROUNDS)

proc scan_hold_misses {target} {
  set pins {}
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $target \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "SI" && \
        [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins [list [get_full_name $pin] [get_property $path slack]]
    }
  }
  return $pins
}

set inserted 0
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [scan_hold_misses $target]
  if {[llength $misses] == 0} {
    break
  }
  set worst [tcl::mathfunc::min {*}[lmap miss $misses {lindex $miss 1}]]
  foreach miss $misses {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lindex $miss 0]] \
      -buffer_name hold_si -net_name hold_si_net]
    set_dont_touch $buffer
    incr inserted
  }
  estimate_parasitics -placement
  puts [format "Scan hold: round %d, %d SI pins under %.1f ps at fast (worst %.1f ps), one buffer each" \
    $round [llength $misses] $target $worst]
}
set left [scan_hold_misses $target]
puts [format "Scan hold: %d buffers on SI branches, %d SI pins still under %.1f ps" \
  $inserted [llength $left] $target]
