source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(LANE_BUILD)/pdn.odb
source [file join [file dirname [info script]] kit.tcl]
source $::env(LANE_RC)
set_dont_use $::env(LANE_DONT_USE)
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# constraints
# A constraint that names a missing port or pin only warns, so any warning
# while reading stops the run.
tee -variable sdc_log [list read_sdc $::env(LANE_FUNC_SDC)]
if {[regexp -line {^\[(WARNING|ERROR)[^\n]*} $sdc_log message]} {
  error "constraints: $message"
}

# first global placement
global_placement -timing_driven -density $lane_place_density

# spare cells
# Islands on a grid over the channel between the macro columns, ahead of the
# chains, which take in their flip-flops by location.
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_west [$core xMin]
set channel_east [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xCenter] < [$core xCenter]} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}
set clock_net [[$block findBTerm $lane_clock_port] getNet]
set island 0
for {set row 0} {$row < $lane_spare_rows} {incr row} {
  for {set column 0} {$column < $lane_spare_columns} {incr column} {
    set x [expr {($channel_west + ($channel_east - $channel_west) * (2 * $column + 1) / (2.0 * $lane_spare_columns)) / $dbu}]
    set y [expr {([$core yMin] + [$core dy] * (2 * $row + 1) / (2.0 * $lane_spare_rows)) / $dbu}]
    create_spare_island l$island $x $y $spare_kinds $lane_spare_recipe $clock_net $spare_tie $spare_tie_fanout
    incr island
  }
}
puts "place: $island spare islands"

# scan chains
stitch_scan_chains $lane_scan_chains $lane_scan_in $lane_scan_out

# every endpoint timed
tee -variable setup_log {check_setup -unconstrained_endpoints -verbose}
if {[string trim $setup_log] ne ""} {
  error "constraints leave endpoints untimed"
}

# port buffers
# buffer_ports passes over scan_en, which reaches the clock gates, so a bare
# input gets its buffer by hand. Setup repair would take the buffer off a
# late input again unless the port nets are held.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $lane_clock_port} continue
  set loads [$net getITerms]
  set buffered [expr {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {[$bterm getIoType] eq "INPUT" && !$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $lane_port_buffer
  }
  $net setDoNotTouch 1
}

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $lane_setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# results
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_design_area
report_cell_usage

write_db $::env(LANE_BUILD)/place.odb
write_def $::env(LANE_BUILD)/place.def
