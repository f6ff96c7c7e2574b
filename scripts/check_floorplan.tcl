source flow/lane/settings.tcl

set target_utilization 52.0
set top_signal_layer M6
set target_chains 8

# The window before the tree and hold buffers allows for the part of the
# growth that is still to come (about four points below the routed figure).
set utilization_window [dict create place {47.0 53.0} route {51.0 53.0}]

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(LANE_CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
# A DEF carries no core area. The core spans the die from west to east, and
# the rows give its south and north edges.
set die [$block getDieArea]
set core_bottom [$die yMax]
set core_top [$die yMin]
foreach row [$block getRows] {
  set core_bottom [expr {min($core_bottom, [[$row getBBox] yMin])}]
  set core_top [expr {max($core_top, [[$row getBBox] yMax])}]
}
set core [odb::new_Rect [$die xMin] $core_bottom [$die xMax] $core_top]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# utilization
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([$core getDX] * double([$core getDY]))}]
set stage place
if {[info exists ::env(LANE_CHECK_STAGE)]} {
  set stage $::env(LANE_CHECK_STAGE)
}
lassign [dict get $utilization_window $stage] low high
puts [format "utilization %.2f%% (window %.1f to %.1f)" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.2f%% outside %.1f to %.1f" $utilization $low $high]
}
if {abs(100.0 * $lane_utilization - $target_utilization) > 1e-6} {
  fault "settings size the outline for [expr {100.0 * $lane_utilization}]%, not $target_utilization%"
}

# macros
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
if {[llength $macros] != 14} {
  fault "[llength $macros] macros, expected 14"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {![$macro isFixed]} {
    fault "$name is not fixed"
  }

  # signal pins on the edge that faces the channel
  set west_column [expr {([$box xMin] + [$box xMax]) / 2 < $center_x}]
  set clock_box [[$macro findITerm clk] getBBox]
  if {$west_column} {
    set facing [expr {[$clock_box xMax] == [$box xMax]}]
    set flush [expr {[$box xMin] == [$core xMin]}]
  } else {
    set facing [expr {[$clock_box xMin] == [$box xMin]}]
    set flush [expr {[$box xMax] == [$core xMax]}]
  }
  if {!$facing} {
    fault "$name ([$macro getOrient]) has its pins away from the channel"
  }
  if {!$flush} {
    fault "$name is not flush with the core edge"
  }
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  if {[lsearch -exact -integer $m4_tracks $clock_y] < 0} {
    fault "$name has its pins off the M4 tracks"
  }

  # keep-out
  set halo [expr {round($lane_macro_row_halo * $dbu)}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      fault "[$cell getName] lies within the keep-out of $name"
    }
  }

  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
}

# room for hold buffers along both pin edges
set channel_west [$core xMax]
set channel_east [$core xMin]
foreach macro $macros {
  set box [$macro getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $center_x} {
    set channel_west [expr {min($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {max($channel_east, [$box xMin])}]
  }
}
foreach edge [list $channel_west $channel_east] {
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    set near [expr {min(abs([$box xMin] - $edge), abs([$box xMax] - $edge))}]
    if {$near <= 2 * $dbu && [$box getDY] == [$core getDY] &&
        $density > 0 && $density < 100} {
      set found 1
    }
  }
  if {!$found} {
    fault "no partial blockage along the pin edge at x = [um $edge]"
  }
}

# pins
set top_signal [layer_number $top_signal_layer]
set middle [expr {($channel_west + $channel_east) / 2}]
foreach term [$block getBTerms] {
  if {[[$term getNet] isSpecial]} continue
  set name [$term getName]
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fault "pin $name is not placed"
    continue
  }
  set box [$term getBBox]
  set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_signal} {
    fault "pin $name is on [$layer getName]"
  }
  if {[$box xMin] < $channel_west || [$box xMax] > $channel_east} {
    fault "pin $name at x = [um [$box xMin]] is outside the channel"
  }
  if {[string match scan_* $name]} {
    if {[$box yMax] != [$die yMax]} {
      fault "scan pin $name is not on the north edge"
    }
  } elseif {[$box yMin] != [$die yMin]} {
    fault "pin $name is not on the south edge"
  }
}
set clock_box [[$block findBTerm $lane_clock_port] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle)}]
if {$clock_offset > 2 * $dbu} {
  fault "clock pin lies [um $clock_offset] um from the middle of the channel"
}

# scan chains
# A chain is followed from its input port through buffers and inverters to
# exactly one scan input at each step, and ends on its output port.
proc reached {net pin} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list port [$term getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq $pin} {
        lappend found [list cell $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_cells {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master]} {
    dict set scan_cells $inst [regexp {^SDFH} $master]
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    fault "[$inst getName] ($master) is not a scan flop"
  }
}
set scan_flops [llength [lsearch -all [dict values $scan_cells] 1]]
if {$lane_scan_chains != $target_chains} {
  fault "settings ask for $lane_scan_chains chains, not $target_chains"
}
set stitched 0
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set in_term [$block findBTerm "$lane_scan_in\[$chain\]"]
  set out_name "$lane_scan_out\[$chain\]"
  if {$in_term eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    fault "chain $chain has no ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  while 1 {
    set found [reached $net SI]
    set flops [lsearch -all -inline -index 0 $found cell]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports $out_name] >= 0} {
      break
    }
    if {[llength $flops] != 1} {
      fault "chain $chain breaks after $length flops ([llength $flops] scan inputs follow)"
      break
    }
    incr length
    set net [[[lindex $flops 0 1] findITerm QN] getNet]
    if {$length > $scan_flops} {
      fault "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  incr stitched $length
}
puts "scan chains: [join $lengths { }] flops of $scan_flops"
if {$stitched != $scan_flops} {
  fault "chains hold $stitched of $scan_flops scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths differ by more than one flop"
}

# scan enable on every scan flop and clock gate, never inverted
set enabled 0
foreach found [reached [$block findNet $lane_scan_enable] SE] {
  lassign $found kind inst inverted
  if {$kind eq "cell" && [dict exists $scan_cells $inst]} {
    if {$inverted} {
      fault "[$inst getName]/SE gets $lane_scan_enable inverted"
    }
    dict unset scan_cells $inst
    incr enabled
  }
}
puts "scan enable reaches $enabled flops and clock gates"
foreach inst [dict keys $scan_cells] {
  fault "[$inst getName]/SE is not driven from $lane_scan_enable"
}

# routing layers
if {[layer_number [lindex [split $lane_signal_layers -] 1]] > $top_signal ||
    [layer_number [lindex [split $lane_clock_layers -] 1]] > $top_signal} {
  fault "settings let signals route above $top_signal_layer"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_signal} {
      fault "net [$net getName] uses a layer above $top_signal_layer"
      break
    }
  }
}

# spare islands
source [file join [file dirname [info script]] check_spares.tcl]
set islands {}
set clocks {}
for {set island 0} {$island < $lane_spare_columns * $lane_spare_rows} {incr island} {
  dict set islands l$island $lane_spare_recipe
  dict set clocks l$island $lane_clock_port
}
set zones [list [list channel 0 [expr {double([$die yMax]) / $dbu}] [dict keys $spare_kinds]]]
foreach message [check_spares $islands $spare_kinds $spare_reach $zones $clocks] {
  fault $message
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: passed"
