set here [file dirname [info script]]
source [file join $here .. lane settings.tcl]
source [file join $here incremental.tcl]

read_db $::env(ECO_BUILD)/edit.odb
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

# extracted timing after the replacement
read_spef $::env(ECO_BUILD)/edit.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "repair: setup slack %.2f ps, hold slack %.2f ps before" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair, with unchanged cells locked
set block [ord::get_db_block]
set before [eco_net_signatures $block]
set masters [eco_masters $block]
# The setup repair aims 30 ps past zero, because routing the changed nets
# again took up to 25 ps of it back in the first runs.
set eco_setup_margin 30
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# A second call reached 34 ps further than the first, which stops at sizing.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $lane_eco_hold_margin
set moving [eco_changed_cells $block $masters]
puts "repair: [llength $moving] cells added or resized"
eco_legalize $block $moving

eco_reroute $block $before $::env(ECO_BUILD)/repair_drc.rpt $::env(ECO_BUILD)/repair_antenna.rpt
write_db $::env(ECO_BUILD)/eco.odb
