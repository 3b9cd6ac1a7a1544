# Pin placement copied from another layout of the block
#
# A speed grade must drop into the same hole as the release it stands
# beside, so every signal pin takes the layer, shape and position that it
# has in FOOTPRINT_DEF, fixed, and nothing is left to the pin placer. The
# supply pins come from the grid, which the grade builds with the same
# settings.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source $::env(FOOTPRINT_DEF)

# Read the PINS section of the source DEF: name, layer, shape, position,
# status and orientation of each signal pin
set channel [open $source]
set text [read $channel]
close $channel
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text $start]
if {$start < 0 || $end < 0} {
  error "pins_copy: no PINS section in $source"
}
regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> source_dbu
if {$source_dbu != [$block getDbUnitsPerMicron]} {
  error "pins_copy: $source has $source_dbu units a micron, the database [$block getDbUnitsPerMicron]"
}
set pins {}
set entries {}
set entry ""
foreach line [split [string range $text $start $end] "\n"] {
  if {[regexp {^\s*- } $line]} {
    set entry $line
  } elseif {$entry ne ""} {
    append entry " " [string trim $line]
  }
  if {$entry ne "" && [string match "*;" [string trim $line]]} {
    lappend entries $entry
    set entry ""
  }
}
foreach entry $entries {
  # Names hold brackets, so the entry is read by pattern, not as a list
  if {![regexp {^\s*- (\S+)\s+\+ NET} $entry -> name]} {
    error "pins_copy: cannot read the entry '$entry' of $source"
  }
  if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
    continue
  }
  set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;}
  if {![regexp $pattern $entry -> layer x1 y1 x2 y2 status x y orient]} {
    error "pins_copy: cannot read the pin $name in $source"
  }
  if {$orient ne "N"} {
    error "pins_copy: pin $name of $source is turned $orient; only N is read"
  }
  dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
}

# Place each signal pin of the database as in the source, and fail on a pin
# that either side lacks
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "pins_copy: $source has no pin $name"
  }
  lassign [dict get $pins $name] layer_name x1 y1 x2 y2 status
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  # Fixed, which the database calls FIRM, so that the flow's pin step
  # after global placement leaves every copied pin where it is
  $bpin setPlacementStatus FIRM
  dict unset pins $name
  incr placed
}
if {[dict size $pins] > 0} {
  error "pins_copy: the netlist lacks the pins [dict keys $pins] of $source"
}
puts "Pins: $placed signal pins copied from $source"
