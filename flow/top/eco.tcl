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

# repair and incremental route
if {$setup_slack < $top_setup_margin || $hold_slack < $top_eco_hold_margin} {
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $top_setup_margin
  repair_timing -hold -hold_margin $top_eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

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
} else {
  puts "eco: nothing to repair"
}

write_db $::env(TOP_BUILD)/eco.odb
