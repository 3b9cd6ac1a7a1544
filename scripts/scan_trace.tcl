# Scan chain trace

# Nets that carry scan_en itself: the port's net and those behind its
# buffers and pairs of inverters
proc scan_enable_nets {block} {
  global scan_enable_nets
  if {[info exists scan_enable_nets]} {
    return $scan_enable_nets
  }
  set scan_enable_nets [dict create]
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $scan_enable_nets
  }
  set nets [list [list [$bterm getNet] 0]]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {$inversions % 2 == 0} {
      dict set scan_enable_nets [$net getName] 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $scan_enable_nets
}

# Whether, with scan_en at 1, a gate's output follows the net on one of its
# inputs whatever its other inputs are: the AND of a chain link with
# scan_en, or the OR of scan_en with another signal, which ECO 3 puts before
# the SI and SE pins of the stream port registers. Only AND2, OR2 and AO22
# cells can pass.
proc shift_follows {inst net} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(AND2|OR2|AO22)x} $master -> kind]} {
    return 0
  }
  set enable [scan_enable_nets [$inst getBlock]]
  set arriving_enable [dict exists $enable [$net getName]]
  set others {}
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    lappend pins [list [[$iterm getMTerm] getName] $name]
    if {$name ne [$net getName] && ![dict exists $enable $name] && $name ni $others} {
      lappend others $name
    }
  }
  set values [expr {$arriving_enable ? {1} : {0 1}}]
  for {set other 0} {$other < (1 << [llength $others])} {incr other} {
    foreach value $values {
      set level [dict create]
      foreach {pin name} [concat {*}$pins] {
        if {$name eq [$net getName]} {
          dict set level $pin $value
        } elseif {[dict exists $enable $name]} {
          dict set level $pin 1
        } else {
          dict set level $pin [expr {($other >> [lsearch -exact $others $name]) & 1}]
        }
      }
      switch $kind {
        AND2 {
          set output [expr {[dict get $level A] & [dict get $level B]}]
        }
        OR2 {
          set output [expr {[dict get $level A] | [dict get $level B]}]
        }
        AO22 {
          set output [expr {([dict get $level A1] & [dict get $level A2]) | ([dict get $level B1] & [dict get $level B2])}]
        }
      }
      if {$output != $value} {
        return 0
      }
    }
  }
  return 1
}

# Follow a net through buffers, inverters and the gates above to the next
# chain element: the SI pin of a scan flop, the D pin of a lock-up latch or
# a scan_out port. Returns every element found, each with the inversions on
# the way.
proc scan_successors {net} {
  set found {}
  set nets [list [list $net 0]]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } elseif {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $inst $inversions]
      } elseif {[shift_follows $inst $net]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      }
    }
  }
  return $found
}

# Trace chain k from scan_in[k]. Returns a dict with the flops in shift
# order, the lock-up latches, the inversions from scan_in to scan_out, the
# port reached and a fault, empty when the chain is whole.
proc scan_trace {block chain} {
  set result [dict create flops {} latches {} inversions 0 end "" fault ""]
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict set result fault "scan_in\[$chain\] has no net"
    return $result
  }
  set net [$bterm getNet]
  set inversions 0
  set limit [llength [$block getInsts]]
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set names {}
      foreach element $next {
        lappend names [lindex $element 0]
      }
      set from [expr {[dict get $result flops] eq {} ? "scan_in\[$chain\]" : [[lindex [dict get $result flops] end] getName]}]
      dict set result fault "the net after $from reaches [llength $next] chain elements ($names)"
      return $result
    }
    lassign [lindex $next 0] kind element step_inversions
    incr inversions $step_inversions
    switch $kind {
      port {
        dict set result end $element
        dict set result inversions $inversions
        return $result
      }
      flop {
        dict lappend result flops $element
        incr inversions
        set net [[$element findITerm QN] getNet]
      }
      latch {
        dict lappend result latches $element
        set net [[$element findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      dict set result fault "[$element getName] drives no net"
      return $result
    }
    if {[llength [dict get $result flops]] > $limit} {
      dict set result fault "the chain loops"
      return $result
    }
  }
}
