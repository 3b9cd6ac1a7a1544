# ECO 1: insert the minimum pair separation

# The change is written as insertions into release 1.1's routed database.
# Each new register bit copies the load logic of its register's bit 15, on
# the same enable nets, with only the bit's own data and feedback renamed.
# The 6-bit compare comes from the synthesized separation unit, one AND gate
# qualifies the existing two-target signal, and one AND-OR term per bit puts
# S into the read data of bits [21:16]. Nothing of release 1.1 is removed.

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set new_cells {}
set new_flops {}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB*xp* $master]}]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name] \
    || [string match DLL* $name] || [string match ICG* $name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Look through the buffers that repair put on a net
proc net_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc make_cell {master_name name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO insert: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO insert: cannot create $name"
  }
  lappend new_cells $inst
  return $inst
}

proc make_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "ECO insert: cannot create net $name"
  }
  return $net
}

# Registers by their RTL name and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_boundary $inst] && [regexp {^(.*)\$[^$]*$} [plain_name $inst] -> register]} {
    dict set registers $register $inst
  }
}

proc register {name bit} {
  global registers
  set key "$name\[$bit\]"
  if {![dict exists $registers $key]} {
    error "ECO insert: no register $key"
  }
  return [dict get $registers $key]
}

# The net after an input port's buffer
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO insert: no port $name"
  }
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Copy the cells between a sibling's sources and a net for another bit.
# The dict substitute maps each source root (the sibling's own output, its
# data) to the new bit's net; cells that depend on none of them are shared.
set clone_memo [dict create]
set clone_count 0

proc clone_net {net substitute prefix depth} {
  global clone_memo clone_count
  set root [net_root $net]
  if {[dict exists $substitute [$root getName]]} {
    return [dict get $substitute [$root getName]]
  }
  set driver [driver_of $root]
  if {$driver eq "NULL" || $depth > 6 || [is_boundary [$driver getInst]]} {
    return $net
  }
  set inst [$driver getInst]
  set changed 0
  set mapping {}
  foreach iterm [input_pins $inst] {
    set input [clone_net [$iterm getNet] $substitute $prefix [expr {$depth + 1}]]
    if {$input ne [$iterm getNet]} {
      set changed 1
    }
    lappend mapping [[$iterm getMTerm] getName] $input
  }
  if {!$changed} {
    return $net
  }
  set master [[$inst getMaster] getName]
  set key [list $master [lmap {pin input} $mapping {list $pin [$input getName]}]]
  if {[dict exists $clone_memo $key]} {
    return [dict get $clone_memo $key]
  }
  incr clone_count
  set copy [make_cell $master ${prefix}_$clone_count]
  set output [make_net ${prefix}_${clone_count}_y]
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  foreach {pin input} $mapping {
    [$copy findITerm $pin] connect $input
  }
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  dict set clone_memo $key $output
  return $output
}

# Whether a net depends on a root net, looking a few cells back
proc depends_on {net root_name depth} {
  set root [net_root $net]
  if {[$root getName] eq $root_name} {
    return 1
  }
  set driver [driver_of $root]
  if {$driver eq "NULL" || $depth > 6 || [is_boundary [$driver getInst]]} {
    return 0
  }
  foreach iterm [input_pins [$driver getInst]] {
    if {[depends_on [$iterm getNet] $root_name [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# The true output of a register, from an inverter of the ECO's own beside
# it, so that no existing inverter takes a far load
proc register_output {flop prefix} {
  set inverter [make_cell INVx1_ASAP7_75t_L ${prefix}_inverter]
  set output [make_net ${prefix}_q]
  [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
  [$inverter findITerm Y] connect $output
  lassign [$flop getLocation] x y
  $inverter setLocation $x $y
  return $output
}

# Trace a clock net up to its port or to the clock gate that drives it
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Leaf clock nets: the nets that drive register clock pins, by source
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list $net [clock_source $net] $x $y]
}

# The nearest leaf that carries exactly the sibling's clock, so that no new
# register lands behind another unit's clock gate
proc nearest_leaf {sibling x y} {
  global leaves
  set source [clock_source [[$sibling findITerm CLK] getNet]]
  set best NULL
  set best_distance Inf
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_source leaf_x leaf_y
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "ECO insert: no leaf clock net from $source"
  }
  return $best
}

# New flops, named as synthesis names them in the new netlist
set netlist_channel [open $::env(ECO_NETLIST)]
set netlist [read $netlist_channel]
close $netlist_channel

set sibling_bit 15
set new_bits {16 17 18 19 20 21}
set register_sources {
  u_config.u_ahb.ctrl_threshold ahb_hwdata
  u_config.u_hclk.update_threshold_held u_config.u_ahb.ctrl_threshold
  u_config.u_core.threshold u_config.u_hclk.update_threshold_held
  u_decision.threshold_sample u_config.u_core.threshold
}

foreach {name source} $register_sources {
  set sibling [register $name $sibling_bit]
  set suffix [lindex [split [plain_name $sibling] $] end]
  lassign [$sibling getLocation] x y
  foreach bit $new_bits {
    set flop_name "$name\[$bit\]\$$suffix"
    if {[string first "\\$flop_name " $netlist] < 0} {
      error "ECO insert: the new netlist has no register $flop_name"
    }
    set flop [make_cell [[$sibling getMaster] getName] [escaped $flop_name]]
    $flop setLocation $x $y
    [$flop findITerm QN] connect [make_net eco1_[string map {. _ [ _ ] ""} $name]_${bit}_qn]
    [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
    [$flop findITerm CLK] connect [nearest_leaf $sibling [expr {$x}] [expr {$y}]]
    dict set registers "$name\[$bit\]" $flop
    lappend new_flops $flop
  }
}
puts "ECO insert: [llength $new_flops] flops added beside bit $sibling_bit of their registers"

# The sources of a register bit, as the sibling's source roots mapped to
# the new bit's nets: its own output and its data
proc bit_substitute {name source bit} {
  global sibling_bit
  set sibling [register $name $sibling_bit]
  set flop [register $name $bit]
  set substitute [dict create [[[$sibling findITerm QN] getNet] getName] [[$flop findITerm QN] getNet]]
  if {$source eq "ahb_hwdata"} {
    dict set substitute [[net_root [port_net "ahb_hwdata\[$sibling_bit\]"]] getName] [port_net "ahb_hwdata\[$bit\]"]
  } else {
    dict set substitute [[[[register $source $sibling_bit] findITerm QN] getNet] getName] \
      [[[register $source $bit] findITerm QN] getNet]
  }
  return $substitute
}

# Load logic of each new bit, copied from bit 15 with its sources renamed
foreach {name source} $register_sources {
  set sibling [register $name $sibling_bit]
  set sibling_d [[$sibling findITerm D] getNet]
  foreach bit $new_bits {
    set flop [register $name $bit]
    set prefix eco1_[string map {. _ [ _ ] ""} $name]_$bit
    set d [clone_net $sibling_d [bit_substitute $name $source $bit] $prefix 0]
    if {$d eq $sibling_d} {
      error "ECO insert: the load logic of $name\[$sibling_bit\] does not depend on its own bit"
    }
    [$flop findITerm D] connect $d
  }
}
puts "ECO insert: $clone_count cells of load logic copied"

# Read data: an AND-OR term per bit ahead of ahb_hrdata[21:16]. Bit 15
# loads THRESHOLD[15] through one AND term of its load cell; the other
# inputs of that term select a THRESHOLD read.
set read_sibling [register u_config.u_ahb.ahb_hrdata $sibling_bit]
set read_cell [[driver_of [[$read_sibling findITerm D] getNet]] getInst]
set ctrl_sibling [register u_config.u_ahb.ctrl_threshold $sibling_bit]
set threshold_net ""
foreach iterm [input_pins $read_cell] {
  if {[depends_on [$iterm getNet] [[[$ctrl_sibling findITerm QN] getNet] getName] 0]} {
    set threshold_net [$iterm getNet]
    set threshold_pin [[$iterm getMTerm] getName]
  }
}
if {$threshold_net eq ""} {
  error "ECO insert: no THRESHOLD\[$sibling_bit\] input on the read data load cell [$read_cell getName]"
}
set term [string index $threshold_pin 0]
set select_nets {}
foreach iterm [input_pins $read_cell] {
  set pin [[$iterm getMTerm] getName]
  if {[string index $pin 0] eq $term && $pin ne $threshold_pin} {
    lappend select_nets [$iterm getNet]
  }
}
if {[llength $select_nets] != 2} {
  error "ECO insert: THRESHOLD reads selected by [llength $select_nets] nets, two expected"
}
puts "ECO insert: THRESHOLD reads selected by [lmap net $select_nets {$net getName}]"

foreach bit $new_bits {
  set flop [register u_config.u_ahb.ahb_hrdata $bit]
  set old_d [[$flop findITerm D] getNet]
  set value [clone_net $threshold_net [bit_substitute u_config.u_ahb.ctrl_threshold ahb_hwdata $bit] \
    eco1_u_config_u_ahb_ctrl_threshold_$bit 0]
  set cell [make_cell AO31x2_ASAP7_75t_L eco1_read_threshold_$bit]
  set d [make_net eco1_read_threshold_${bit}_y]
  lassign $select_nets first second
  [$cell findITerm A1] connect $first
  [$cell findITerm A2] connect $second
  [$cell findITerm A3] connect $value
  [$cell findITerm B] connect $old_d
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $d
  [$cell findITerm Y] connect $d
  lassign [$flop getLocation] x y
  $cell setLocation $x $y
}

# Two targets only when separated: the AND sits between the existing
# two-target signal and its loads, which are TARGETS[1]'s load cell and the
# inverter ahead of TARGETS[0]'s
set high [register u_decision.m_axis_res_tdata 115]
set low [register u_decision.m_axis_res_tdata 114]
set high_cell [[driver_of [[$high findITerm D] getNet]] getInst]
set low_cell [[driver_of [[$low findITerm D] getNet]] getInst]
set two ""
foreach iterm [input_pins $high_cell] {
  foreach load [loads_of [$iterm getNet]] {
    set inst [$load getInst]
    if {[string match INVx* [[$inst getMaster] getName]]} {
      foreach next [loads_of [[$inst findITerm Y] getNet]] {
        if {[$next getInst] eq $low_cell} {
          set two [$iterm getNet]
          set two_inverter $inst
        }
      }
    }
  }
}
if {$two eq ""} {
  error "ECO insert: no two-target signal found at TARGETS"
}

# Separation unit on the best pair and the sampled S
set unit_channel [open $::env(ECO_UNIT_NETLIST)]
set unit [read $unit_channel]
close $unit_channel
# The tree's last node holds the best pair. The unit is placed at the mean
# of the registers that feed it and of TARGETS[1]'s load cell.
set unit_ports [dict create]
set unit_sources [list $high_cell]
for {set bit 0} {$bit < 6} {incr bit} {
  foreach {port flop} [list pair_i [register u_decision.node_i\[6\] $bit] pair_j [register u_decision.node_j\[6\] $bit] \
      separation [register u_decision.threshold_sample [expr {16 + $bit}]]] {
    dict set unit_ports "$port\[$bit\]" [register_output $flop eco1_${port}_$bit]
    lappend unit_sources $flop
  }
}
set separated [make_net eco1_separated]
dict set unit_ports separated $separated
set unit_x 0
set unit_y 0
foreach inst $unit_sources {
  lassign [$inst getLocation] x y
  incr unit_x $x
  incr unit_y $y
}
set unit_x [expr {$unit_x / [llength $unit_sources]}]
set unit_y [expr {$unit_y / [llength $unit_sources]}]
set unit_cells 0
foreach {-> master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $unit] {
  set cell [make_cell $master eco1_separation_cell[string map {_ ""} $name]]
  foreach {-> pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set wire [string trim $wire]
    if {![dict exists $unit_ports $wire]} {
      dict set unit_ports $wire [make_net eco1_separation_net[string map {_ ""} $wire]]
    }
    [$cell findITerm $pin] connect [dict get $unit_ports $wire]
  }
  $cell setLocation $unit_x $unit_y
  incr unit_cells
}
puts "ECO insert: separation unit of $unit_cells cells"

set moved {}
foreach load [loads_of $two] {
  set inst [$load getInst]
  if {$inst ne $high_cell && $inst ne $two_inverter} {
    error "ECO insert: the two-target signal [$two getName] also drives [$inst getName]"
  }
  lappend moved $load
}
set and_cell [make_cell AND2x2_ASAP7_75t_L eco1_two_separated]
set qualified [make_net eco1_two_separated_y]
foreach load $moved {
  $load disconnect
  $load connect $qualified
}
[$and_cell findITerm A] connect $two
[$and_cell findITerm B] connect $separated
[$and_cell findITerm Y] connect $qualified
lassign [$high_cell getLocation] x y
$and_cell setLocation $x $y
puts "ECO insert: [$two getName] qualified by the separation for [llength $moved] loads"

# Supply pins of the new cells
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "ECO insert: supply pin [$iterm getName] left open"
    }
  }
}

# Place the new cells next to their logic
source [file join [file dirname [info script]] legalise.tcl]
legalise_new_cells $new_cells $::env(ECO_FILL_REACH)

# Record the new cells for the later stages and the picture
set channel [open $::env(ECO_CELLS_OUT) w]
foreach inst $new_cells {
  puts $channel [$inst getName]
}
close $channel
puts "ECO insert: [llength $new_cells] cells added"

write_db $::env(ECO_OUTPUT)
