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
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $lane_clock_port] getNet]

# sram clock pins off the tree
# Left on the clock net, the SRAMs would get a macro tree of their own that
# is clocked well ahead of the registers.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held back"

# register tree
clock_tree_synthesis \
  -root_buf $lane_clock_root_cell \
  -buf_list $lane_clock_cells \
  -sink_clustering_size $lane_clock_cluster_size \
  -sink_clustering_max_diameter $lane_clock_cluster_diameter

set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival $lane_clock_port SS]

# taps on the ungated tree
# Inputs of the tree below the port net, with their place and their arrival
# at SS. The walk stops at clock gates, so no SRAM lands behind one.
proc ungated_clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_clock_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set taps {}
foreach net [lrange [ungated_clock_nets $clock_net] 1 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
  }
}

# sram clock buffers
# The SRAM clock pin (25 fF) sits at the far end of the macro edge, so each
# SRAM gets a buffer beside it. The tap is the one whose arrival, plus the
# buffer and a penalty for the wire, comes nearest the register mean. A tap
# net feeds at most two SRAMs to keep its edge sharp.
set center_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set step [expr {round($lane_sram_clock_buffer_offset * $dbu)}]
set fed {}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set x [expr {$pin_x < $center_x ? $pin_x + $step : $pin_x - $step}]
  set best {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {[dict exists $fed $net] && [dict get $fed $net] >= 2} continue
    set gap [expr {double(abs($tap_x - $x) + abs($tap_y - $pin_y)) / $dbu}]
    set wire [expr {$lane_sram_clock_wire_delay * $gap}]
    set expected [expr {$arrival + $lane_sram_clock_buffer_delay + $wire}]
    set cost [expr {abs($expected - $register_mean) + $wire}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $gap $expected]
    }
  }
  lassign $best cost net gap expected
  dict incr fed $net
  $iterm connect $net
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell $lane_sram_clock_buffer \
    -load_pins [sta::find_pin $name/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "cts: %s fed from %s, %.1f um away, expected at %.1f ps" $name [$net getName] $gap $expected]
}

# constraints with the built tree
# The port budgets count from the mean register arrival, so the SDC is read
# again now that there is one.
read_lane_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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
