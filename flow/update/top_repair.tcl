set here [file dirname [info script]]
source [file join $here .. top settings.tcl]
source [file join $here incremental.tcl]

read_db $::env(TOP_BUILD)/edit.odb
set ::clock_tree_built 1
source [file join $here .. top scenes.tcl]

# extracted timing after the replacement
read_spef $::env(TOP_BUILD)/edit.spef
read_constraints
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "repair: setup slack %.1f ps, hold slack %.1f ps before" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair, with unchanged cells locked
# Setup is repaired to 20 ps, since the reroute of the repaired nets took
# 8 ps from the layer paths to the farthest lane after a repair to 0 ps.
set top_eco_setup_margin 20
set block [ord::get_db_block]
set before [eco_net_signatures $block]
set masters [eco_masters $block]
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $top_eco_setup_margin
repair_timing -hold -hold_margin $top_eco_hold_margin
set moving [eco_changed_cells $block $masters]
puts "repair: [llength $moving] cells added or resized"
eco_legalize $block $moving

eco_reroute $block $before $::env(TOP_BUILD)/repair_drc.rpt $::env(TOP_BUILD)/repair_antenna.rpt
write_db $::env(TOP_BUILD)/eco.odb
