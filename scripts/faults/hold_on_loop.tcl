# Hold buffer on a loop
#
# Spoils the routed database: a buffer named as a hold buffer is put in front
# of the D pin of lane 0's best_metric[0], on the running best's setup path.
# Environment: FAULT_ODB (spoiled in place), SLOW_LIB_FILES.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FAULT_ODB)
set pins [get_pins {g_lane[0].u_lane.best_metric[0]$_DFFE_PP_/D}]
if {[llength $pins] != 1} {
  error "hold_on_loop: no D pin of lane 0's best_metric[0]"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name hold_fault -net_name hold_fault_net
write_db $::env(FAULT_ODB)
puts "hold_on_loop: $::env(FAULT_ODB) now has a hold buffer on lane 0's running best"
