# Repeaters on long input nets
#
# An input port's buffer stands at its pin, and where the loads of its net
# lie far inside the die, one long wire hangs on a small buffer. The
# block's timing model then takes that wire's delay differently from flat
# timing. Each net whose loads lie, by their middle, more than
# PORT_REPEATER_LENGTH (um) from the port buffer gets a repeater of
# PORT_REPEATER_CELL halfway between the two. Clock and scan ports are left
# alone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(PORT_REPEATER_LENGTH)
set cell $::env(PORT_REPEATER_CELL)
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {$name in {clk_core hclk} || [string match scan_* $name]} {
    continue
  }
  # The port's own buffer, the only load of the port's net
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set output [$buffer findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  # Middle of the loads, and its distance from the buffer
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [$buffer getLocation] bx by
  set lx [expr {$sum_x / [llength $loads]}]
  set ly [expr {$sum_y / [llength $loads]}]
  set distance [expr {(abs($lx - $bx) + abs($ly - $by)) / $dbu}]
  if {$distance <= $limit} {
    continue
  }
  set location [list [expr {($bx + $lx) / 2.0 / $dbu}] [expr {($by + $ly) / 2.0 / $dbu}]]
  set repeater [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name port_repeater -net_name port_repeated]
  incr added
  puts [format "Port repeaters: %s, loads %.1f um from its buffer, repeater at %.1f %.1f" \
    $name $distance {*}$location]
}
puts "Port repeaters: $added input nets repeated"
