# Hold repair of the last misses on the routed layout

# The padding of the scan links is sized at the clock tree stage on
# estimated wires; a link whose capture clock the routing made later can
# end under the floor. Each such endpoint at the fast corner gets a hold
# buffer at its pin. Only the new buffers are placed, and only the nets
# that they split lose their wires; the detailed router keeps the sound
# wires of the others, as in ECO 1's route.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set floor $::env(HOLD_ECO_FLOOR)
set buffer_cell $::env(HOLD_ECO_CELL)

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# Endpoints under the floor at the fast corner. The functional constraints
# time the scan links too, at the same clock tree as the shift ones.
read_sdc $::env(FLOW_SDC)
proc short_endpoints {floor} {
  extract
  set found {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$floor * 1.0}]] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

set short [short_endpoints $floor]
puts "Hold repair: [dict size $short] endpoints under $floor ps at the fast corner"
if {[dict size $short] == 0} {
  write_db $::env(ECO_OUTPUT)
  exit
}

# Split each endpoint's net with a hold buffer beside the pin
remove_fillers
set index 0
set touched {}
dict for {name slack} $short {
  set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell $buffer_cell -buffer_name hold_eco_$index \
    -net_name hold_eco_${index}_net]
  set inst [$block findInst [get_full_name $buffer]]
  puts [format "Hold repair: %s at %.1f ps, %s inserted" $name $slack [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  incr index
}

# Place the new buffers alone, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 100 -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Judge the result on the new wires
set left [short_endpoints 0]
puts "Hold repair: $index hold buffers inserted, [dict size $left] endpoints under 0 ps afterwards"
write_db $::env(ECO_OUTPUT)
