# ECO 2: route the changed nets with every other net held

# A scratch session from the DEF: every routed net but the changed ones
# becomes special wiring, shape for shape, so that neither router moves it.
# Only the changed nets' new wiring leaves this session; the splice puts it
# into the connected layout, whose other wires stay as they were.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the changed nets
set channel [open $::env(ECO_NETS_IN)]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO route: the changed net $name still has wires"
  }
  dict set changed $name 1
}
close $channel
puts "ECO route: [dict size $changed] changed nets to route"

# Copy a net's wire into special wiring, then drop the wire. Each path
# segment extends by its end points' extension (half the width unless the
# wire gives one); vias stand at the current point; patches are relative to
# it.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  set boxes 0
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last ""
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getLayerRule $layer]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$op == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        }
        if {$last ne ""} {
          lassign $last x0 y0 ext0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            set box [list [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] [expr {$y - $half}] \
              [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] \
              [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}]]
          }
          odb::dbSBox_create $swire $layer {*}$box NONE
          incr boxes
        }
        set last [list $x $y $ext]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lassign $last x y
        odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
        incr boxes
      } \
      $::odb::dbWireDecoder_VIA {
        lassign $last x y
        odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
        incr boxes
      } \
      $::odb::dbWireDecoder_RECT {
        lassign $last x y
        lassign [$decoder getRect] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr boxes
      }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $boxes
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "ECO route: $held nets held as special wiring, $shapes shapes"

# Route the changed nets alone, on the flow's layers and adjustments
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 100 -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

write_def $::env(ECO_SCRATCH_DEF)
