# ECO 1: route the changed nets

# Every net with a pin on a new cell, or whose pins the scan stage moved,
# loses its wires and is routed again. The other nets keep theirs: the
# global route gives guides to all, and the detailed router keeps the sound
# wires that it finds and moves them only to make way.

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

set block [ord::get_db_block]

# Nets to route again
set channel [open $::env(ECO_CELLS_IN)]
set new_cells [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(ECO_NETS_IN)]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
}
set routed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "ECO route: $routed nets to route again"

# Layers and adjustments as the flow's global route has them
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 100 -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# Fill the rows again around the new cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(ECO_OUTPUT)
