source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $::env(TOP_THREADS)

read_db $::env(TOP_BUILD)/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 span the die. The rest serves the rows of the strip and the north
# band, and M9 carries the bumps, so it is also the top's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $top_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $top_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $top_m5_width -pitch $top_m5_pitch -offset $top_m5_offset
add_pdn_stripe -grid core -layer M6 -width $top_m6_width -pitch $top_m6_pitch -offset $top_m6_offset
add_pdn_stripe -grid core -layer M7 -width $top_m7_width -pitch $top_m7_pitch -offset $top_m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_m8_width -pitch $top_m8_pitch -offset $top_m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_m9_width -pitch $top_m9_pitch -offset $top_m9_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays on these two pairs break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $top_m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_m89_cut_pitch

# lane grid
# M8 straps cross each lane and land on its M7 supply pins. The lowest strap
# is VDD because the VDD bumps lie nearest the lanes' south edge and the VSS
# bumps nearest their north edge.
define_pdn_grid -name lane -macro -cells $top_lane_master -halo 0 -voltage_domains CORE
add_pdn_stripe -grid lane -layer M8 -width $top_m8_width -pitch $top_m8_pitch -offset $top_m8_lane_offset \
  -starts_with POWER
add_pdn_connect -grid lane -layers {M7 M8}
add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch $top_m89_cut_pitch

# The M5 to M7 straps would also run up the channels and margins. Routing
# blockages there, over the placement keep-outs that lie beside the lanes,
# hold them to the strip and the band while the grid is built.
set lane_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set held {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set beside 1
  foreach span $lane_spans {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      set beside 0
    }
  }
  if {!$beside} continue
  foreach layer {M5 M6 M7} {
    lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(TOP_BUILD)/pdn_$net.rpt
}

# north band
# Its rails reach the bumps only through an M8 strap of each net over the
# band, where the M8 pitch must put one.
set lane_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lane_north [expr {max($lane_north, [[$inst getBBox] yMax])}]
  }
}
set band_rows [lmap row [$block getRows] {
  if {[[$row getBBox] yMin] < $lane_north} continue
  set row
}]
set band_south [tcl::mathfunc::min {*}[lmap row $band_rows {[$row getBBox] yMin}]]
set band_north [tcl::mathfunc::max {*}[lmap row $band_rows {[$row getBBox] yMax}]]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8" && [$wire yMin] >= $band_south} {
        lappend straps [format %.3f-%.3f [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    error "pdn: no $net_name strap on M8 over the north band"
  }
  puts "pdn: north band [format %.3f-%.3f [expr {double($band_south) / $dbu}] [expr {double($band_north) / $dbu}]] um, $net_name M8 at $straps um"
}

# bump feed points
# VDD and VSS bumps each repeat every bump pitch, VSS offset by half a pitch
# in both directions. Each bump feeds the M9 straps of its net under its pad
# at several points, since one point per bump overstates the drop on M9.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set step [expr {$top_bump_pitch / 2}]
set half_pad [expr {$top_bump_pad / 2}]
set columns [expr {int(floor(($die_width - $top_bump_pad) / $step)) + 1}]
set rows [expr {int(floor(($die_height - $top_bump_pad) / $step)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $step) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $step) / 2}]
set m9 [$tech findLayer M9]

set sources {}
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  set points {}
  set bumps 0
  for {set column $parity} {$column < $columns} {incr column 2} {
    for {set row $parity} {$row < $rows} {incr row 2} {
      set bump_x [expr {$x0 + $column * $step}]
      set bump_y [expr {$y0 + $row * $step}]
      set found 0
      foreach strap $straps {
        lassign $strap x y_low y_high
        if {abs($x - $bump_x) > $half_pad - $top_m9_width / 2} continue
        for {set point 0} {$point < $top_bump_points_per_strap} {incr point} {
          set y [expr {$bump_y - $half_pad + ($point + 0.5) * $top_bump_pad / $top_bump_points_per_strap}]
          if {$y < $y_low || $y > $y_high} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
      if {!$found} {
        error "pdn: no $net_name strap under the bump at $bump_x $bump_y"
      }
      incr bumps
    }
  }
  puts "pdn: $net_name fed at [llength $points] points under $bumps bumps"
  lappend sources "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
set file [open $::env(TOP_BUILD)/power_sources.toml w]
puts $file "# generated by flow/top/pdn.tcl from the bump grid; do not edit"
puts $file "\[power\]\n[join $sources \n]"
close $file

write_db $::env(TOP_BUILD)/pdn.odb
