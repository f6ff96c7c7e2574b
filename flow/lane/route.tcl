source [file join [file dirname [info script]] settings.tcl]

read_db $::env(LANE_BUILD)/cts.odb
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
set ::clock_tree_built 1
read_lane_constraints
set_propagated_clock [all_clocks]

# global route
# An overflow stops the stage here, with the congestion report beside the
# log, so that its cause is found before any detailed routing.
global_route -verbose -congestion_report_file $::env(LANE_BUILD)/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $lane_setup_margin
repair_timing -hold -hold_margin $lane_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# antennas
set antenna_count [check_antennas -report_file $::env(LANE_BUILD)/route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# detailed route
set drc_report $::env(LANE_BUILD)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set antenna_count [check_antennas -report_file $::env(LANE_BUILD)/route_antenna.rpt]
set drc_count 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $drc_count violations, $antenna_count antenna violations"
if {$drc_count > 0 || $antenna_count > 0} {
  error "route: the detailed route is not clean"
}

write_db $::env(LANE_BUILD)/route.odb

# extracted timing
# Extraction drops the router's patches from the session's database, so it
# runs only after the database is written. The ECO stage reads this SPEF.
extract_parasitics -ext_model_file $::env(LANE_RCX)
write_spef $::env(LANE_BUILD)/route.spef
read_spef $::env(LANE_BUILD)/route.spef
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
