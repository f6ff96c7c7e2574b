source [file join [file dirname [info script]] settings.tcl]

read_db $::env(TOP_BUILD)/eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]

# fill
filler_placement $top_fill_cells
global_connect
check_placement -verbose

# supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(TOP_BUILD)/final_$net.rpt
}

set antenna_count [check_antennas -report_file $::env(TOP_BUILD)/final_antenna.rpt]
if {$antenna_count > 0} {
  error "finish: $antenna_count antenna violations"
}

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def

# extracted timing, both modes
# The database and the DEF are written first, because extraction takes the
# router's patches out of the session's copy.
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(TOP_BUILD)/final.spef
read_spef $::env(TOP_BUILD)/final.spef
read_constraints
report_scenes $top_scenes
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
