source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
source [file join [file dirname [info script]] kit.tcl]
read_verilog $::env(LANE_NETLIST)
link_design prm_lane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master and name
set layer_buffers {}
set grid_banks {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  switch -- [$master getName] \
    $lane_layer_buffer_master {
      if {![regexp $lane_layer_buffer_pattern $name -> layer]} {
        error "layer buffer $name does not match $lane_layer_buffer_pattern"
      }
      lappend layer_buffers [list $layer $inst]
    } \
    $lane_grid_master {
      if {![regexp $lane_grid_pattern $name -> port buffer bank]} {
        error "grid bank $name does not match $lane_grid_pattern"
      }
      lappend grid_banks [list $port [expr {$buffer * 3 + $bank}] $inst]
    } \
    default {
      if {[$master isBlock]} {
        error "unexpected macro $name ([$master getName])"
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_$flavor]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
      }
    }
}
if {[llength $layer_buffers] != 2 || [llength $grid_banks] != 12} {
  error "expected 2 layer buffers and 12 grid banks, found [llength $layer_buffers] and [llength $grid_banks]"
}

# outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $lane_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {$lane_rows * $row_height}]
set macro_area 0.0
set macro_width 0.0
foreach entry [concat $layer_buffers $grid_banks] {
  set master [[lindex $entry end] getMaster]
  set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tap [[ord::get_db] findMaster $lane_tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# Taps are two endcaps a row and one tap every two tap distances, since
# tapcell staggers them between rows. Their area depends on the width, which
# settles within a few passes.
if {$lane_core_width eq ""} {
  set width 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set channel [expr {max($width - 2 * $macro_width, 0.0)}]
    set tap_total [expr {$lane_rows * (2 + $channel / (2 * $lane_tap_distance)) * $tap_area}]
    set placed_area [expr {($cell_area + $scan_area) * (1 + $lane_cell_growth) + $tap_total + $macro_area}]
    set width [expr {$placed_area / $lane_utilization / $core_height}]
  }
  set lane_core_width [expr {ceil($width / $site_width) * $site_width}]
  puts [format "outline: cells %.0f um2, scan %.0f, taps %.0f, macros %.0f, width %.3f um" \
    $cell_area $scan_area $tap_total $macro_area $lane_core_width]
}
set core_width $lane_core_width
set core_bottom $lane_core_margin
set core_top [expr {$core_bottom + $core_height}]
set die_height [expr {$core_top + $lane_core_margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $core_width $die_height]
initialize_floorplan -site $lane_site \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_bottom $core_width $core_top]
source $::env(LANE_TRACKS)

# macro columns
# Port 0 and layer 0 take the west column, mirrored so that the pin edge faces
# the channel. The layer buffer sits at the south end next to the input stage.
set west_x 0.0
set east_x [expr {$core_width - $macro_width}]
foreach {column x orientation} [list 0 $west_x MY 1 $east_x R0] {
  set stack [lindex [lsearch -index 0 -inline -all $layer_buffers $column] 0 1]
  foreach entry [lsort -integer -index 1 [lsearch -index 0 -inline -all $grid_banks $column]] {
    lappend stack [lindex $entry 2]
  }
  set y [expr {ceil($core_bottom / $lane_macro_pitch) * $lane_macro_pitch}]
  foreach inst $stack {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $lane_macro_gap}]
  }
}

# rows and taps
tapcell -distance $lane_tap_distance \
  -tapcell_master $lane_tap_master \
  -endcap_master $lane_tap_master \
  -halo_width_x $lane_macro_row_halo \
  -halo_width_y $lane_macro_row_halo

# hold buffer room
# Each pin edge keeps a strip at reduced density, so that about five hold
# buffers per SRAM input still fit next to the pins after the tree is built.
# The strips start inside the endcaps, which may not lie under a blockage.
set channel_west [expr {$west_x + $macro_width}]
set channel_east $east_x
set row_west $core_width
set row_east 0.0
foreach row [$block getRows] {
  set row_west [expr {min($row_west, double([[$row getBBox] xMin]) / $dbu)}]
  set row_east [expr {max($row_east, double([[$row getBBox] xMax]) / $dbu)}]
}
set tap_width [expr {double([$tap getWidth]) / $dbu}]
create_blockage -max_density $lane_hold_strip_density -region [list \
  [expr {$row_west + $tap_width}] $core_bottom [expr {$row_west + $tap_width + $lane_hold_strip_width}] $core_top]
create_blockage -max_density $lane_hold_strip_density -region [list \
  [expr {$row_east - $tap_width - $lane_hold_strip_width}] $core_bottom [expr {$row_east - $tap_width}] $core_top]

# pins
# Pins keep clear of the columns of the M5 straps, which come later, so that
# their wires run straight into the core. The clock is near the middle of the
# south edge, where the top's tree taps it, and each chain's pair of scan pins
# lies above its own strip of the channel.
proc strap_gap_x {x} {
  global lane_m5_offset lane_m5_pitch
  set gap [expr {$lane_m5_pitch / 2}]
  return [expr {$lane_m5_offset + (floor(($x - $lane_m5_offset) / $gap) + 0.5) * $gap}]
}

set pin_west [expr {$channel_west + $lane_pin_edge_margin}]
set pin_east [expr {$channel_east - $lane_pin_edge_margin}]
set middle [expr {($channel_west + $channel_east) / 2}]
place_pin -pin_name $lane_clock_port -layer $lane_pin_layer \
  -location [list [strap_gap_x $middle] 0] -force_to_die_boundary
place_pin -pin_name $lane_scan_enable -layer $lane_pin_layer \
  -location [list [strap_gap_x $middle] $die_height] -force_to_die_boundary
set strip [expr {($channel_east - $channel_west) / $lane_scan_chains}]
for {set chain 0} {$chain < $lane_scan_chains} {incr chain} {
  set x [strap_gap_x [expr {$channel_west + ($chain + 0.5) * $strip}]]
  place_pin -pin_name "$lane_scan_in\[$chain\]" -layer $lane_pin_layer \
    -location [list [expr {$x - 0.48}] $die_height] -force_to_die_boundary
  place_pin -pin_name "$lane_scan_out\[$chain\]" -layer $lane_pin_layer \
    -location [list [expr {$x + 0.48}] $die_height] -force_to_die_boundary
}

set_io_pin_constraint -pin_names {lane_rst_n lyr_*} \
  -region bottom:$pin_west-[expr {$middle - 1}]
set_io_pin_constraint -pin_names {sym_* rsv_* grd_*} \
  -region bottom:[expr {$middle + 1}]-$pin_east
set excluded {}
for {set x $lane_m5_offset} {$x < $core_width} {set x [expr {$x + $lane_m5_pitch / 2}]} {
  lappend excluded -exclude [format "bottom:%.3f-%.3f" \
    [expr {$x - $lane_m5_width / 2 - 0.1}] [expr {$x + $lane_m5_width / 2 + 0.1}]]
}
place_pins -hor_layers M4 -ver_layers $lane_pin_layer {*}$excluded

# scan flops
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops $lane_scan_enable

write_db $::env(LANE_BUILD)/floorplan.odb
