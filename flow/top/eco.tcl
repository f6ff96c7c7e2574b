source [file join [file dirname [info script]] settings.tcl]

read_db $::env(TOP_BUILD)/route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]

# extracted timing of the routed top
read_spef $::env(TOP_BUILD)/route.spef
read_constraints
report_scenes $top_scenes
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup slack %.1f ps, hold slack %.1f ps before" $setup_slack $hold_slack]

# repair on extracted wires
global_route -start_incremental
if {$setup_slack < $top_setup_margin || $hold_slack < $top_eco_hold_margin} {
  repair_electrical
  repair_timing -setup -setup_margin $top_setup_margin
}

# power recovery
# Cells on paths with slack to spare take a higher threshold voltage or a
# smaller size, down to the recovery margin. Hold is repaired after it
# where it then misses, since a smaller cell can make a short path faster.
proc endpoints_below {slack} {
  llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack]
}
hold_margin_at_lanes $top_eco_hold_margin $top_lane_eco_hold_margin
set below [endpoints_below $top_recover_margin]
repair_timing -recover_power $top_recover_power -setup_margin $top_recover_margin
puts "eco: $below endpoints below [format %.0f $top_recover_margin] ps before the recovery, [endpoints_below $top_recover_margin] after"
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < $top_eco_hold_margin} {
  repair_timing -hold -hold_margin $top_eco_hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# incremental route
set drc_report $::env(TOP_BUILD)/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $::env(TOP_BUILD)/eco_antenna.rpt]
set drc_count 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $drc_count violations, $antenna_count antenna violations"
if {$drc_count > 0 || $antenna_count > 0} {
  error "eco: the detailed route is not clean"
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup slack %.2f ps, hold slack %.2f ps after, on the wires before the route" $setup_slack $hold_slack]
report_cell_usage

write_db $::env(TOP_BUILD)/eco.odb
