set here [file dirname [info script]]
source [file join $here .. lane settings.tcl]
source [file join $here mapping.tcl]
source [file join $here incremental.tcl]

eco_prove_mapping $::env(ECO_KIT_LIBS) $::env(LANE_SLOW_LIBS) {L R SL}

read_db $::env(ECO_START)
set_thread_count $::env(LANE_THREADS)
define_corners SS FF
foreach lib $::env(LANE_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LANE_FAST_LIBS) {
  read_liberty -corner FF $lib
}
source $::env(LANE_RC)
set_wire_rc -clock -layer $lane_clock_rc_layer
set_dont_use $::env(LANE_DONT_USE)
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# replacement
set block [ord::get_db_block]
eco_edit $block $::env(ECO_BUILD)
write_db $::env(ECO_BUILD)/edit.odb

# extracted timing with the updated rules
# Extraction drops the router's patches from the session's database, so it
# runs only after the database is written.
set ::clock_tree_built 1
read_lane_constraints
extract_parasitics -ext_model_file $::env(LANE_RCX)
write_spef $::env(ECO_BUILD)/edit.spef
read_spef $::env(ECO_BUILD)/edit.spef
foreach scene {SS FF shift_SS shift_FF} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
