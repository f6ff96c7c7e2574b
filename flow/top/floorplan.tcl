source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $::env(TOP_THREADS)

read_verilog $::env(TOP_NETLIST)
link_design $top_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ports of one bus or scalar, in bit order
proc bus_ports {name {low {}} {high {}}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list -1 $port]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
      if {$low ne "" && ($bit < $low || $bit > $high)} continue
      lappend found [list $bit $port]
    }
  }
  if {![llength $found]} {
    error "floorplan: no port $name"
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# track origin and step of a layer, across its preferred direction
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [micron $origin] [micron $step]
}

proc on_track {value grid} {
  lassign $grid origin step
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# lanes
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] ne $top_lane_master || ![regexp {_(\d+)$} [$inst getName] -> index]} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  }
  lappend lanes [list $index $inst]
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != $top_lane_count} {
  error "floorplan: [llength $lanes] lanes, expected $top_lane_count"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [micron [$lane_master getWidth]]
set lane_height [micron [$lane_master getHeight]]

# outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $top_site]
  if {$site ne "NULL"} break
}
set row_height [micron [$site getHeight]]
set lane_pitch [snap_up [expr {$lane_width + $top_channel_width}] $top_lane_grid]
set channel_width [expr {$lane_pitch - $lane_width}]
if {$channel_width > $top_channel_limit} {
  error "floorplan: channel of $channel_width um is over $top_channel_limit um"
}
set lane_west [snap_up $top_side_margin $top_lane_grid]
set die_width [expr {2 * $lane_west + ($top_lane_count - 1) * $lane_pitch + $lane_width}]
# A wider lane than planned would stretch the die past the aspect limit, so
# the strip then takes more rows.
set fixed_height [expr {$top_core_inset + $lane_height + $top_north_margin
  + ($top_strip_to_lane_rows + $top_lane_to_band_rows + $top_band_rows) * $row_height}]
set strip_rows [expr {max($top_strip_rows,
  int(ceil(($die_width / $top_aspect_limit - $fixed_height) / $row_height - 1e-6)))}]
set strip_bottom $top_core_inset
set strip_top [expr {$strip_bottom + $strip_rows * $row_height}]
set lane_south [expr {$strip_top + $top_strip_to_lane_rows * $row_height}]
set lane_north [expr {$lane_south + $lane_height}]
set band_bottom [expr {$lane_north + $top_lane_to_band_rows * $row_height}]
set band_top [expr {$band_bottom + $top_band_rows * $row_height}]
set die_height [expr {$band_top + $top_north_margin}]

initialize_floorplan -site $top_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_core_inset $strip_bottom [expr {$die_width - $top_core_inset}] $band_top]
source $::env(KIT_TRACKS)

# rows in the strip and the north band only
set strip_top_dbu [expr {round($strip_top * $dbu)}]
set band_bottom_dbu [expr {round($band_bottom * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $strip_top_dbu && $y < $band_bottom_dbu} {
    odb::dbRow_destroy $row
  }
}
if {[llength [$block getRows]] != $strip_rows + $top_band_rows} {
  error "floorplan: [llength [$block getRows]] rows, expected $strip_rows in the strip and $top_band_rows in the band"
}

# lanes west to east
set lane_boxes {}
foreach inst $lanes {
  set x [expr {$lane_west + [lsearch $lanes $inst] * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_south] -orientation R0
  if {[$inst getLocation] ne [list [expr {round($x * $dbu)}] [expr {round($lane_south * $dbu)}]]} {
    error "floorplan: [$inst getName] moved to [$inst getLocation]"
  }
  lappend lane_boxes [list $x [expr {$x + $lane_width}]]
}

# keep-outs
# Rows beside the lanes would be shorter than the tap rule allows, so the
# margins, the channels and the gaps above and below the lanes get none and
# are closed to placement.
set edges [concat 0 {*}$lane_boxes $die_width]
foreach {west east} $edges {
  create_blockage -region [list $west $strip_top $east $band_bottom]
}
set lanes_west [lindex $lane_boxes 0 0]
set lanes_east [lindex $lane_boxes end 1]
create_blockage -region [list $lanes_west $strip_top $lanes_east $lane_south]
create_blockage -region [list $lanes_west $lane_north $lanes_east $band_bottom]

# south edge
# The input stream takes the west end and each grid stream sits under its
# lane, in lane order, so no stream crosses a channel.
set south_grid [track_grid $top_south_pin_layer]
set next_x $top_corner_keepout
set inputs [concat {*}[lmap prefix $top_input_prefixes {bus_ports $prefix}]]
foreach port $inputs {
  set x [on_track $next_x $south_grid]
  place_pin -pin_name $port -layer $top_south_pin_layer -location [list $x 0] -force_to_die_boundary
  set next_x [expr {$x + $top_south_pin_pitch}]
}
set lane_index 0
foreach box $lane_boxes {
  set outputs [concat {*}[lmap suffix $top_output_prefixes {bus_ports m${lane_index}_$suffix}]]
  set span [expr {([llength $outputs] - 1) * $top_south_pin_pitch}]
  set grid_pins [lmap mterm [$lane_master getMTerms] {
    if {![string match grd_* [$mterm getName]]} continue
    expr {([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}
  }]
  set center [expr {[lindex $box 0] + [micron [tcl::mathop::+ {*}$grid_pins]] / [llength $grid_pins]}]
  set start [expr {max($center - $span / 2, $next_x + $top_pin_group_gap, [lindex $box 0])}]
  if {$start + $span > [lindex $box 1]} {
    error "floorplan: grid stream $lane_index does not fit under its lane"
  }
  set next_x $start
  foreach port $outputs {
    set x [on_track $next_x $south_grid]
    place_pin -pin_name $port -layer $top_south_pin_layer -location [list $x 0] -force_to_die_boundary
    set next_x [expr {$x + $top_south_pin_pitch}]
  }
  incr lane_index
}

# west edge, within the strip
set west_ports {}
foreach name $top_west_ports {
  lappend west_ports {*}[bus_ports $name]
}
set last_bit [expr {$top_scan_first_bit + [llength $top_scan_clocks] - 1}]
lappend west_ports {*}[bus_ports $top_scan_in $top_scan_first_bit $last_bit]
lappend west_ports {*}[bus_ports $top_scan_out $top_scan_first_bit $last_bit]
set span [expr {([llength $west_ports] - 1) * $top_west_pin_pitch}]
if {$span > $strip_top - $strip_bottom} {
  error "floorplan: [llength $west_ports] west pins do not fit beside the strip"
}
set west_grid [track_grid $top_west_pin_layer]
set next_y [expr {($strip_bottom + $strip_top - $span) / 2}]
foreach port $west_ports {
  set y [on_track $next_y $west_grid]
  place_pin -pin_name $port -layer $top_west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set next_y [expr {$y + $top_west_pin_pitch}]
}

# north edge, each scan port straight above the lane pin on its net
set north_grid [track_grid $top_north_pin_layer]
set lane_index 0
foreach inst $lanes {
  set low [expr {8 * $lane_index}]
  set ports [concat [bus_ports $top_scan_in $low [expr {$low + 7}]] [bus_ports $top_scan_out $low [expr {$low + 7}]]]
  foreach port $ports {
    set pin_x ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        lassign [$iterm getAvgXY] - pin_x
      }
    }
    if {$pin_x eq ""} {
      error "floorplan: $port does not reach [$inst getName]"
    }
    set x [on_track [micron $pin_x] $north_grid]
    place_pin -pin_name $port -layer $top_north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  }
  incr lane_index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# taps
tapcell -distance $top_tap_distance \
  -tapcell_master $top_tap_master \
  -endcap_master $top_tap_master \
  -halo_width_x 0 \
  -halo_width_y 0

puts [format "floorplan: die %.3f x %.3f um (%.2f to 1), strip %.3f x %.3f um, band %.3f x %.3f um at y %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width - 2 * $top_core_inset}] \
  [expr {$strip_top - $strip_bottom}] [expr {$die_width - 2 * $top_core_inset}] [expr {$band_top - $band_bottom}] \
  $band_bottom]
puts [format "floorplan: lanes %.3f x %.3f um, channels %.3f um" $lane_width $lane_height $channel_width]

write_db $::env(TOP_BUILD)/floorplan.odb
