source [file join [file dirname [info script]] settings.tcl]

read_db $::env(TOP_BUILD)/place.odb
source [file join [file dirname [info script]] scenes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# lane insertion delays
# With ideal clocks the timer puts a lane's clock pin early by the insertion
# delay of its timing view, so the arrival read there now is minus that delay.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]
set insertion {}
foreach scene {func_SS func_FF} {
  foreach lane $lanes {
    set delay [expr {-[clock_arrival [get_pins $lane/$top_clock_port] $scene]}]
    if {$delay <= 0} {
      error "cts: the timing view of $lane gives no insertion delay"
    }
    dict set insertion $scene $lane $delay
    puts [format "cts: %s insertion delay of %s %.1f ps" $scene $lane $delay]
  }
}

# trunk
# Repeaters stand on a line through the middle of the strip, from the port
# to the strip's centre, where the tree takes over. They are dont_touch so
# that neither the tree builder nor the repairs take them out.
set lane_south [tcl::mathfunc::min {*}[lmap lane $lanes {[[$block findInst $lane] getBBox] yMin}]]
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $lane_south} continue
  set box
}]
set strip_west [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]] / double($dbu)}]
set strip_east [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]] / double($dbu)}]
set strip_south [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]] / double($dbu)}]
set strip_north [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]] / double($dbu)}]
set center_x [expr {($strip_west + $strip_east) / 2}]
set center_y [expr {($strip_south + $strip_north) / 2}]
set first_x [expr {$strip_west + 1.0}]
set steps [expr {int(ceil(($center_x - $first_x) / $top_clock_trunk_step))}]

set net [[$block findBTerm $top_clock_port] getNet]
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$first_x + $step * ($center_x - $first_x) / $steps}]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $top_clock_trunk_cell \
    -location [list $x $center_y] -buffer_name ${top_clock_port}_trunk -net_name ${top_clock_port}_trunk]
  lappend trunk $buffer
  set net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}
set_dont_touch $trunk
detailed_placement
puts [format "cts: trunk of %d repeaters from x %.1f to %.1f um at y %.1f um, tree root net %s" \
  [llength $trunk] $first_x $center_x $center_y [$net getName]]

# clock tree
clock_tree_synthesis -max_sink_slew $top_clock_max_sink_slew {*}$top_clock_tree_options

# scan chains in tree order
if {$top_scan_reorder} {
  source [file join [file dirname [info script]] .. scan_order.tcl]
  set chains {}
  set index 0
  foreach clock $top_scan_clocks {
    set bit [expr {$top_scan_first_bit + $index}]
    lappend chains [list "$top_scan_in\[$bit\]" "$top_scan_out\[$bit\]" $clock]
    incr index
  }
  reorder_scan_chains $chains
}

# constraints with the built tree
# The port budgets refer to the mean register arrival, which only a built
# tree has, so both modes are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_scenes $top_scenes

# scan enable into the lanes
# A lane takes scan_en at the middle of its north edge. Each lane gets a
# driver of its own in the north band right above that pin, dont_touch since
# setup repair would otherwise take it out again.
set lane_north [tcl::mathfunc::max {*}[lmap lane $lanes {[[$block findInst $lane] getBBox] yMax}]]
set band_south [tcl::mathfunc::min {*}[lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lane_north} continue
  $box yMin
}]]
foreach lane $lanes {
  set iterm [[$block findInst $lane] findITerm $top_scan_enable]
  lassign [$iterm getAvgXY] - pin_x
  set pin_x [expr {$pin_x / double($dbu)}]
  set buffer [insert_buffer -load_pins [get_pins $lane/$top_scan_enable] -buffer_cell $top_lane_enable_cell \
    -location [list $pin_x [expr {$band_south / double($dbu)}]] -buffer_name ${lane}_scan_enable \
    -net_name ${lane}_scan_enable]
  set_dont_touch $buffer
  puts [format "cts: %s takes %s from a driver at x %.1f um" $lane $top_scan_enable $pin_x]
}
detailed_placement

# repair
repair_electrical
repair_timing -setup -setup_margin $top_setup_margin
if {$top_cts_hold_repair} {
  hold_margin_at_lanes $top_hold_margin $top_lane_hold_margin
  repair_timing -hold -hold_margin $top_hold_margin
}
detailed_placement
check_placement -verbose

# lanes against the top's registers
# A lane's registers see its pin's arrival plus its insertion delay, which
# should meet the mean arrival at the top's own registers.
estimate_parasitics -placement
foreach scene {func_SS func_FF} {
  set mean [mean_clock_arrival $top_clock_port $scene]
  foreach lane $lanes {
    set pin_arrival [clock_arrival [get_pins $lane/$top_clock_port] $scene]
    set inside [expr {$pin_arrival + [dict get $insertion $scene $lane]}]
    puts [format "cts: %s %s pin at %.1f ps, its registers at %.1f ps, top registers at %.1f ps (%+.1f)" \
      $scene $lane $pin_arrival $inside $mean [expr {$inside - $mean}]]
  }
}

# results
report_scenes $top_scenes
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(TOP_BUILD)/cts.odb
