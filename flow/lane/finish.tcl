source [file join [file dirname [info script]] settings.tcl]

read_db $::env(LANE_BUILD)/eco.odb
set_thread_count $::env(LANE_THREADS)
define_corners SS FF
foreach lib $::env(LANE_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LANE_FAST_LIBS) {
  read_liberty -corner FF $lib
}
source $::env(LANE_RC)
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# utilization
# Cells, taps and macros over the core, before fill. The width that would
# give the target at the same cell area is printed beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used_area [expr {$used_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set core_height [expr {double([$core getDY]) / $dbu}]
set core_width [expr {double([$core getDX]) / $dbu}]
puts [format "finish: utilization %.2f%% of %.3f x %.3f um, %.0f%% at a width of %.1f um" \
  [expr {100.0 * $used_area / $core_width / $core_height}] $core_width $core_height \
  [expr {100.0 * $lane_utilization}] [expr {$used_area / $lane_utilization / $core_height}]]

# fill
# The filler placer leaves the partial blockages of the hold buffer strips
# empty, so they go first. Plain fillers only, since decap cells placed after
# routing can break the spacing to the wires over them.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $lane_fill_cells
global_connect
check_placement -verbose

# supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(LANE_BUILD)/final_$net.rpt
}

# rows full
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr {$site_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
puts [format "finish: rows %.0f um2, cells and fill %.0f um2" \
  [expr {$site_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
if {$cell_area < $site_area} {
  error "finish: the rows are not filled"
}

# port buffers
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $lane_clock_port} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
if {[llength $bare]} {
  error "finish: ports without a buffer: [lrange $bare 0 9]"
}

set antenna_count [check_antennas -report_file $::env(LANE_BUILD)/final_antenna.rpt]
if {$antenna_count > 0} {
  error "finish: $antenna_count antenna violations"
}

write_db $::env(LANE_BUILD)/final.odb
write_def $::env(LANE_BUILD)/final.def

# extracted timing, both modes
# Extraction drops the router's patches from the session's database, so it
# runs only after the database and the DEF are written.
set ::clock_tree_built 1
read_lane_constraints
extract_parasitics -ext_model_file $::env(LANE_RCX)
write_spef $::env(LANE_BUILD)/final.spef
read_spef $::env(LANE_BUILD)/final.spef

foreach scene {SS FF shift_SS shift_FF} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5
  report_clock_latency -scenes $scene
}

# clock pin slew at SS
set slowest {0 none}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $slowest 0]} {
    set slowest [list $slew [get_full_name $pin]]
  }
}
puts [format "finish: clock pin slew at most %.1f ps (%s)" {*}$slowest]
if {[lindex $slowest 0] > $lane_clock_slew_limit} {
  error "finish: clock pin slew over $lane_clock_slew_limit ps"
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
