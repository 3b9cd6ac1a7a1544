# ECO 2: slack of the change's own endpoints

# Setup at the slow corner and hold at the fast one, in ps, at every
# register input and port that the change wired, read with the final
# layout's extracted parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# The spare flops used, and the existing registers whose D the change reaches
set pins {}
set channel [open $::env(ECO_SPARES_IN)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(spare_\S+_flop_\d+)\s+(\S+)} $line -> spare function]} {
    lappend pins [list $spare/D $function]
  }
}
close $channel
foreach {name label} {
  {u_config.u_ahb.ahb_hrdata\[22\]$_DFFE_PP_/D} read_data_22
  {u_decision.m_axis_res_tdata\[114\]$_DFFE_PP_/D} targets_one
  {u_decision.m_axis_res_tdata\[115\]$_DFFE_PP_/D} targets_two
} {
  lappend pins [list $name $label]
}

set worst_setup ""
set worst_hold ""
puts [format "%-44s %-22s %9s %9s" endpoint function setup_ss hold_ff]
foreach entry $pins {
  lassign $entry pin label
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    error "ECO endpoints: no pin $pin"
  }
  set setup [get_property [lindex [find_timing_paths -to $found -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $found -path_delay min -corner fast] 0] slack]
  puts [format "%-44s %-22s %9.1f %9.1f" $pin $label $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
puts [format "ECO endpoints: %d endpoints, least setup %.1f ps at slow, least hold %.1f ps at fast" \
  [llength $pins] $worst_setup $worst_hold]
