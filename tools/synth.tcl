# Vavau-DOA synthesis

set root [file normalize [file join [file dirname [info script]] ..]]
set out [lindex $argv 0]
if {$out eq ""} {
  error "usage: gatesyn tools/synth.tcl OUTDIR"
}
set out [file normalize $out]
file mkdir $out

# Read a list of names under a top-level key of design.json
proc design_list {text key} {
  set depth 0
  set quoted 0
  set length [string length $text]
  for {set at 0} {$at < $length} {incr at} {
    set char [string index $text $at]
    if {$quoted} {
      if {$char eq "\\"} {
        incr at
      } elseif {$char eq "\""} {
        set quoted 0
      }
      continue
    }
    switch -- $char {
      "\{" - "\[" { incr depth }
      "\}" - "\]" { incr depth -1 }
      "\"" {
        set pattern [format {^"%s"\s*:\s*\[([^\]]*)\]} $key]
        if {$depth == 1 && [regexp $pattern [string range $text $at end] -> items]} {
          return [regsub -all {[",]} $items " "]
        }
        set quoted 1
      }
    }
  }
  return {}
}

# RTL sources
set design_file [file join $root design.json]
set sources {}
set includes {}
if {[file exists $design_file]} {
  set channel [open $design_file]
  set design_text [read $channel]
  close $channel
  foreach name [design_list $design_text files] {
    lappend sources [file join $root $name]
  }
  foreach name [design_list $design_text inc] {
    lappend includes [file join $root $name]
  }
} else {
  set package [file join $root rtl vavau_pkg.sv]
  lappend sources $package
  foreach name [lsort [glob [file join $root rtl *.sv]]] {
    if {$name ne $package} {
      lappend sources $name
    }
  }
}

# Libraries at the slow corner
set cells [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set_thread_count 4
read_liberty [file join $cells asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [file join $cells asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
read_liberty [file join $cells asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz]
read_liberty [file join $cells asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
read_liberty [file join $cells asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]

# Read the RVT buffers only as the ports' driving cell, never as logic.
read_liberty -dont_use {*_ASAP7_75t_R} [file join $cells asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]

read_liberty [file join $cells fakeram_256x64.lib]
read_liberty [file join $cells fakeram7_64x28.lib]

# Bar DFFHQx4, which has no scan twin, and the weak x1p and xp cells, which
# the platform's repair steps never use either
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L}

# Keep registers as written for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Design
set options {}
foreach folder $includes {
  lappend options -include $folder
}
read_rtl -top vavau_doa {*}$options {*}$sources
link_design vavau_doa

# Keep the instantiated clock gates, also those that are always enabled, and the macros
set kept [concat [get_cells -hierarchical *u_clock_gate.u_icg] [get_cells -hierarchical -filter "is_macro == 1"]]
if {[llength $kept]} {
  set_dont_touch $kept
}

# Constraints
read_sdc -read_dir /opt/signoff [file join $root flow vavau_doa.sdc]

# Synthesis, at the effort that SYNTH_EFFORT names where it is set (the
# speed grade's build) and at the default elsewhere
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages [file join $out stages] {*}$effort

# Results
write_netlist [file join $out vavau_doa.v]
report_cell_usage > [file join $out cells.txt]
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]
