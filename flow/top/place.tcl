source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
read_liberty $::env(TOP_LANE_LIB)
set_thread_count $::env(TOP_THREADS)

read_db $::env(TOP_BUILD)/scan.odb
read_sdc $::env(TOP_SDC)
source $::env(KIT_RC)
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance $top_m8_resistance
set_layer_rc -layer M9 -resistance $top_m9_resistance
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $top_place_density

# metal revision ties
# The pairs go in one row above the register file, each tie-high cell
# abutting its tie-low cell, and stay fixed from here on.
source [file join [file dirname [info script]] .. spares.tcl]
set unit_x 0.0
set unit_y 0.0
set unit_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set member 0
  foreach pattern $top_spare_register_cells {
    incr member [string match $pattern $name]
  }
  if {!$member} continue
  set box [$inst getBBox]
  set unit_x [expr {$unit_x + [$box xCenter]}]
  set unit_y [expr {$unit_y + [$box yCenter]}]
  incr unit_cells
}
if {!$unit_cells} {
  error "place: no cells match $top_spare_register_cells"
}
set unit_x [expr {$unit_x / $unit_cells / $dbu}]
set unit_y [expr {$unit_y / $unit_cells / $dbu}]
set metal_ties {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match $top_metal_ties [$inst getName]]} continue
  $inst getName
}]] {
  lappend metal_ties [$block findInst $inst]
}
if {[llength $metal_ties] != 16} {
  error "place: [llength $metal_ties] metal revision tie cells, expected 16"
}
place_spare_row $metal_ties $unit_x [expr {$unit_y + $top_metal_tie_offset}]
puts [format "place: %d register-file registers centred at x %.1f um, y %.1f um" $unit_cells $unit_x $unit_y]

# spare cells
set die [$block getDieArea]
set lane_south [$die yMax]
set lane_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_south [expr {min($lane_south, [[$inst getBBox] yMin])}]
    set lane_north [expr {max($lane_north, [[$inst getBBox] yMax])}]
  }
}
set strip_rows {}
set band_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $lane_south} {
    lappend strip_rows [$row getBBox]
  } elseif {[[$row getBBox] yMin] >= $lane_north} {
    lappend band_rows [$row getBBox]
  }
}
set islands 0
foreach {prefix rows count recipe} [list s $strip_rows $top_spare_strip_islands $top_spare_strip_recipe \
                                        b $band_rows $top_spare_band_islands $top_spare_band_recipe] {
  set west [tcl::mathfunc::min {*}[lmap box $rows {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $rows {$box xMax}]]
  set south [tcl::mathfunc::min {*}[lmap box $rows {$box yMin}]]
  set north [tcl::mathfunc::max {*}[lmap box $rows {$box yMax}]]
  set y [expr {($south + $north) / 2.0 / $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {($west + ($east - $west) * (2 * $index + 1) / (2.0 * $count)) / $dbu}]
    create_spare_island $prefix$index $x $y $spare_kinds $recipe [[$block findBTerm core_clk] getNet] \
      $spare_tie $spare_tie_fanout
    incr islands
  }
}
set index 0
foreach {offset clock} $top_spare_register_islands {
  create_spare_island r$index [expr {$unit_x + $offset}] $unit_y $spare_kinds $top_spare_register_recipe \
    [[$block findBTerm $clock] getNet] $spare_tie $spare_tie_fanout
  incr index
  incr islands
}
puts "place: $islands spare islands"

# scan chains, spare flops included
source [file join [file dirname [info script]] stitch.tcl]

# constraints cover every endpoint
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
puts $unconstrained
if {[regexp {There (is|are) [1-9]} $unconstrained]} {
  error "place: unconstrained or unclocked endpoints"
}

# port buffers
# Every port that meets logic gets a buffer of its own at the edge, kept
# dont_touch because setup repair would remove some. The clock inputs get
# theirs with the tree. The lanes' scan ports on the north edge get theirs in
# the north band, right below the port.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $top_clock_ports} continue
  # An inverter or a synthesis buffer is no port buffer, since repair may
  # fold it into the logic, so only a held buffer counts.
  set insts [lmap iterm [$net getITerms] {$iterm getInst}]
  if {![llength $insts]} continue
  if {[llength $insts] == 1 && [regexp {^BUF} [[[lindex $insts 0] getMaster] getName]] &&
      [[lindex $insts 0] isDoNotTouch]} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  set_dont_touch [insert_buffer -net [get_nets [$net getName]] -buffer_cell $top_port_buffer_cell \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  incr port_buffers
}
puts "place: $port_buffers port buffers"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $top_setup_margin
detailed_placement
global_connect
check_placement

# units under their lanes
# Each lane's output path must stay under that lane, between the midpoints of
# the channels beside it, so that no grid stream crosses the die.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set die [$block getDieArea]
set bounds [list [$die xMin]]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  lappend bounds [expr {([lindex $lanes $index-1 1] + [lindex $lanes $index 0]) / 2}]
}
lappend bounds [$die xMax]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set west [lindex $bounds $index]
  set east [lindex $bounds $index+1]
  foreach pattern $top_lane_units {
    set prefix "[format $pattern $index]."
    set xs {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend xs [[$inst getBBox] xCenter]
      }
    }
    if {![llength $xs]} {
      error "place: no registers in [format $pattern $index]"
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    puts [format "place: %-12s %4d registers at x %6.1f to %6.1f um, lane %d spans %6.1f to %6.1f um" \
      [format $pattern $index] [llength $xs] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
      $index [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
    if {$pattern in $top_lane_bound_units && ($low < $west || $high > $east)} {
      error "place: [format $pattern $index] leaves the span of lane $index"
    }
  }
}

# north band
# Besides the scan port buffers, only the scan enable's buffers near the
# lanes' pins are expected there.
set lane_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_north [expr {max($lane_north, [[$inst getBBox] yMax])}]
  }
}
set band_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [[$inst getBBox] yMin] < $lane_north} continue
  lappend band_cells [$inst getName]
}
set band_buffers [llength [lsearch -all $band_cells port_buffer*]]
puts "place: [llength $band_cells] cells in the north band, $band_buffers of them port buffers"

# scan enable tree
set enable_loads [llength [[[$block findBTerm $top_scan_enable] getNet] getITerms]]
puts "place: $top_scan_enable port drives $enable_loads pins"
if {$enable_loads > $top_scan_enable_fanout} {
  error "place: $top_scan_enable has no buffer tree"
}

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# row utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "place: cells %.1f um2 in %.1f um2 of rows, row utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
report_design_area

write_db $::env(TOP_BUILD)/place.odb
write_def $::env(TOP_BUILD)/place.def
write_verilog $::env(TOP_BUILD)/place.v
