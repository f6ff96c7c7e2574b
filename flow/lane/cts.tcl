source [file join [file dirname [info script]] settings.tcl]

read_db $::env(LANE_BUILD)/place.odb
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
read_lane_constraints

set block [ord::get_db_block]

# register tree
# Each SRAM is clocked through a gate of its own, which the tree takes as a
# sink and balances with the macro clock pin behind it. A macro pin left on
# the clock net itself would get a tree of its own, clocked well ahead of
# the registers.
clock_tree_synthesis \
  -root_buf $lane_clock_root_cell \
  -buf_list $lane_clock_cells \
  -sink_clustering_size $lane_clock_cluster_size \
  -sink_clustering_max_diameter $lane_clock_cluster_diameter

# scan chains in tree order
if {$lane_scan_reorder} {
  source [file join [file dirname [info script]] .. scan_order.tcl]
  reorder_scan_chains [lmap chain [lsearch -all [lrepeat $lane_scan_chains x] x] {
    list "$lane_scan_in\[$chain\]" "$lane_scan_out\[$chain\]" $lane_clock_port
  }]
}

set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival $lane_clock_port SS]

# constraints with the built tree
# The port budgets count from the mean register arrival, so the SDC is read
# again now that there is one.
read_lane_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clock arrivals
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [sta::find_pin [$inst getName]/clk]
  puts [format "cts: %s at %.1f ps, registers at %.1f ps (SS)" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] $register_mean]
}

# repair at both corners
repair_design
repair_timing -setup -setup_margin $lane_setup_margin
repair_timing -hold -hold_margin $lane_hold_margin
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

write_db $::env(LANE_BUILD)/cts.odb
