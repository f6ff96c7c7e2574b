source [file join [file dirname [info script]] settings.tcl]

read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]

# global route
# Any overflow ends the stage here and leaves the congestion report, so that
# its cause is read before a detailed route is tried.
global_route -verbose -congestion_report_file $::env(TOP_BUILD)/route_congestion.rpt

estimate_parasitics -global_routing
report_scenes $top_scenes

# repair on global routes
# Hold waits for the extracted wires of the ECO stage. The router's estimate
# of the clock trunk is about twice its extracted delay, and the hold buffers
# placed against it stayed on the port paths, where they cost setup at SS.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $top_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes $top_scenes

# antennas
set antenna_count [check_antennas -report_file $::env(TOP_BUILD)/route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# detailed route
set drc_report $::env(TOP_BUILD)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set antenna_count [check_antennas -report_file $::env(TOP_BUILD)/route_antenna.rpt]
set drc_count 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $drc_count violations, $antenna_count antenna violations"
if {$drc_count > 0 || $antenna_count > 0} {
  error "route: the detailed route is not clean"
}

write_db $::env(TOP_BUILD)/route.odb

# extracted timing
# The database is written first, because extraction takes the router's
# patches out of the session's copy. The ECO stage reads this SPEF.
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(TOP_BUILD)/route.spef
read_spef $::env(TOP_BUILD)/route.spef
read_constraints
report_scenes $top_scenes
report_clock_latency
