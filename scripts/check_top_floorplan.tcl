source [file join [file dirname [info script]] .. flow top settings.tcl]

# targets of the specification
set aspect_low 1.8
set aspect_high 2.2
set channel_limit 12.0
set top_signal_layer M7
set chain_clocks {core_clk core_clk core_clk apb_clk}
set scan_buffer_reach 10.0

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(TOP_LANE_LEF)] {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS_SS) {
  read_liberty $lib
}
read_def $::env(TOP_CHECK_DEF)
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name text} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# die
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] aspect \
  [format "die %s x %s um, %.2f to 1" [um [$die dx]] [um [$die dy]] $aspect]

# lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $lanes]
set names [lmap inst $lanes {$inst getName}]
set expected [lmap index [lsearch -all $names *] {format u_lane_%d $index}]
result [expr {[llength $lanes] == $top_lane_count && $names eq $expected}] lane_order \
  "west to east: [join $names {, }]"
set bad {}
foreach inst $lanes {
  if {[[$inst getMaster] getName] ne $top_lane_master || [$inst getOrient] ne "R0"
      || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || [[$inst getBBox] yMin] != [[[lindex $lanes 0] getBBox] yMin]} {
    lappend bad [$inst getName]
  }
}
result [expr {![llength $bad]}] lane_place "fixed, R0, one row[expr {[llength $bad] ? ", not: $bad" : ""}]"

set widths {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  lappend widths [expr {[[[lindex $lanes $index] getBBox] xMin] - [[[lindex $lanes $index-1] getBBox] xMax]}]
}
set widest [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
result [expr {$narrowest > 0 && $widest <= $channel_limit * $dbu}] channels \
  "[lmap width $widths {um $width}] um, limit $channel_limit"

# rows in the strip below the lanes and in the band above them only
set lane_bottom [[[lindex $lanes 0] getBBox] yMin]
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set lanes_west [[[lindex $lanes 0] getBBox] xMin]
set lanes_east [[[lindex $lanes end] getBBox] xMax]
set strip_rows 0
set strip_top 0
set strip_bottom [$die yMax]
set band_rows 0
set band_top 0
set band_bottom [$die yMax]
set outside 0
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lane_bottom} {
    incr strip_rows
    set strip_top [expr {max($strip_top, [$box yMax])}]
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
  } elseif {[$box yMin] >= $lane_top} {
    incr band_rows
    set band_top [expr {max($band_top, [$box yMax])}]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    if {[$box xMin] > $lanes_west || [$box xMax] < $lanes_east} {
      incr short
    }
  } else {
    incr outside
  }
}
result [expr {$strip_rows && $band_rows && !$outside && !$short}] rows \
  "strip [um $strip_bottom] to [um $strip_top] um ($strip_rows rows), band [um $band_bottom] to [um $band_top] um\
 ($band_rows rows[expr {$short ? ", $short short of the lanes' span" : ""}]), $outside beside the lanes"

# hard blockages over the channels and side margins
set regions {}
set west [$die xMin]
set north [expr {$band_rows ? $band_bottom : [$die yMax]}]
foreach inst $lanes {
  lappend regions [list $west $strip_top [[$inst getBBox] xMin] $north]
  set west [[$inst getBBox] xMax]
}
lappend regions [list $west $strip_top [$die xMax] $north]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  }
}
set open {}
foreach region $regions {
  lassign $region x_low y_low x_high y_high
  set step_x [expr {max(($x_high - $x_low) / 8, 1)}]
  set step_y [expr {max(($y_high - $y_low) / 40, 1)}]
  set gap 0
  for {set x [expr {$x_low + 1}]} {$x < $x_high && !$gap} {incr x $step_x} {
    for {set y [expr {$y_low + 1}]} {$y < $y_high && !$gap} {incr y $step_y} {
      set gap 1
      foreach box $hard {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set gap 0
          break
        }
      }
    }
  }
  if {$gap} {
    lappend open "[um $x_low]-[um $x_high]"
  }
}
result [expr {![llength $open]}] keep_outs \
  "[llength $regions] channels and margins[expr {[llength $open] ? ", open at x $open um" : " closed"}]"

# pins
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {![llength $unplaced] && ![llength $high]}] pin_layers \
  "signal pins placed on $top_signal_layer or below[expr {[llength $unplaced] ? ", unplaced: [lrange $unplaced 0 4]" : ""}][expr {[llength $high] ? ", too high: [lrange $high 0 4]" : ""}]"

proc ports {pattern} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    set bterm
  }
}

proc check_side {name pattern side {x_low {}} {x_high {}}} {
  set wrong {}
  set found [ports $pattern]
  foreach bterm $found {
    set box [$bterm getBBox]
    if {[pin_side $bterm] ne $side
        || ($x_low ne "" && ([$box xMin] < $x_low || [$box xMax] > $x_high))} {
      lappend wrong [$bterm getName]
    }
  }
  set where [expr {$x_low eq "" ? $side : "$side, x [um $x_low] to [um $x_high] um"}]
  result [expr {[llength $found] && ![llength $wrong]}] $name \
    "[llength $found] pins $where[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
  return $found
}

set scan_bits [join [lmap index [lsearch -all $chain_clocks *] {expr {$top_scan_first_bit + $index}}] |]
check_side west_pins "^(apb_\\w+|core_clk|apb_clk|core_rst_n|apb_rst_n|scan_en|scan_(in|out)\\\[($scan_bits)\\\])(\\\[\\d+\\\])?\$" west
set input_pins [check_side input_pins {^s_axis_} south]
set previous_east [tcl::mathfunc::max {*}[lmap bterm $input_pins {[$bterm getBBox] xMax}]]
set order_ok 1
foreach inst $lanes index [lsearch -all $lanes *] {
  set box [$inst getBBox]
  set output_pins [check_side grid_pins_$index "^m${index}_axis_" south [$box xMin] [$box xMax]]
  set lowest [tcl::mathfunc::min {*}[lmap bterm $output_pins {[$bterm getBBox] xMin}]]
  if {$lowest <= $previous_east} {
    set order_ok 0
  }
  set previous_east [tcl::mathfunc::max {*}[lmap bterm $output_pins {[$bterm getBBox] xMax}]]
  set low [expr {8 * $index}]
  set bits {}
  for {set bit $low} {$bit < $low + 8} {incr bit} {
    lappend bits $bit
  }
  set bits [join $bits |]
  check_side scan_pins_$index "^scan_(in|out)\\\[($bits)\\\]\$" north [$box xMin] [$box xMax]
}
result $order_ok south_order "s_axis, then m0 to m5 from the west"

# scan chains
set flop_clock {}
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set flop_clock [sta::sta_to_db_inst $cell] $clock
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# loads of a net, looking through buffers and inverters
proc loads_through {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc driver_through {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return NULL
}

set chained {}
set chain_ok 1
set chain_notes {}
foreach clock $chain_clocks index [lsearch -all $chain_clocks *] {
  set bit [expr {$top_scan_first_bit + $index}]
  set in_port [$block findBTerm "$top_scan_in\[$bit\]"]
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set problem ""
  set last NULL
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after $length flops"
      break
    }
    set next {}
    foreach term [loads_through $net] {
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] eq "$top_scan_out\[$bit\]"} {
          lappend next $term
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next $term
      }
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after $length flops"
      break
    }
    set term [lindex $next 0]
    if {[string match *dbBTerm* $term]} break
    set inst [$term getInst]
    if {[dict exists $chained $inst]} {
      set problem "[$inst getName] is in two chains"
      break
    }
    dict set chained $inst $bit
    if {![dict exists $flop_clock $inst] || [dict get $flop_clock $inst] ne $clock} {
      set problem "[$inst getName] is not on $clock"
      break
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$problem eq "" && $last ne "NULL"} {
    set source [driver_through [[$last findITerm D] getNet]]
    if {$source ne "NULL" && [dict exists $flop_clock [$source getInst]]
        && [dict get $flop_clock [$source getInst]] ne $clock} {
      set problem "ends on the first stage [$last getName]"
    }
  }
  if {$problem eq "" && !$length} {
    set problem "empty"
  }
  if {$problem ne ""} {
    set chain_ok 0
  }
  lappend chain_notes "$bit $clock $length[expr {$problem eq "" ? "" : " ($problem)"}]"
}
result $chain_ok chains [join $chain_notes {, }]

set loose {}
set asynchronous 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained $inst]} {
    lappend loose [$inst getName]
  } elseif {[string match DFFASRHQN* $master]} {
    incr asynchronous
  } elseif {[string match DFF* $master]} {
    lappend loose [$inst getName]
  }
}
result [expr {![llength $loose]}] chained_flops \
  "[dict size $chained] flops in chains, $asynchronous asynchronous flops kept out[expr {[llength $loose] ? ", outside: [lrange $loose 0 4]" : ""}]"

# a buffer right at each of the lanes' scan ports
set lane_scan_ports {}
foreach bterm [ports "^scan_(in|out)\\\[\\d+\\\]\$"] {
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  if {$bit < $top_scan_first_bit} {
    lappend lane_scan_ports $bterm
  }
}
set far {}
foreach bterm $lane_scan_ports {
  set net [$bterm getNet]
  set inst NULL
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
  }
  if {$inst eq "NULL" || ![is_buffer $inst]} {
    lappend far "[$bterm getName] unbuffered"
    continue
  }
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set distance [expr {abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2
    + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2}]
  if {$distance > $scan_buffer_reach * $dbu || [$cell yMin] < $lane_top} {
    lappend far "[$bterm getName] at [um $distance] um"
  }
}
set note [expr {[llength $far] ? ", not: [join [lrange $far 0 4] {, }]" : ""}]
result [expr {[llength $lane_scan_ports] && ![llength $far]}] scan_buffers \
  "[llength $lane_scan_ports] lane scan ports, each with a buffer in the band within $scan_buffer_reach um$note"

# routing layers of the flow
lassign [split $top_signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
result [expr {$lowest_level >= 1 && $highest_level <= $top_level}] layers \
  "signals routed on $top_signal_layers, limit M1 to $top_signal_layer"

# spare islands
source [file join [file dirname [info script]] check_spares.tcl]
set islands {}
set clocks {}
for {set island 0} {$island < $top_spare_strip_islands} {incr island} {
  dict set islands s$island $top_spare_strip_recipe
  dict set clocks s$island core_clk
}
for {set island 0} {$island < $top_spare_band_islands} {incr island} {
  dict set islands b$island $top_spare_band_recipe
}
set island 0
foreach {offset clock} $top_spare_register_islands {
  dict set islands r$island $top_spare_register_recipe
  dict set clocks r$island $clock
  incr island
}
set zones [list [list strip 0 [expr {double($lane_bottom) / $dbu}] [dict keys $spare_kinds]] \
  [list band [expr {double($lane_top) / $dbu}] [expr {double([$die yMax]) / $dbu}] [dict keys $top_spare_band_recipe]]]
set spare_faults [check_spares $islands $spare_kinds $spare_reach $zones $clocks]
foreach message [lrange $spare_faults 0 19] {
  puts "spares: $message"
}
result [expr {![llength $spare_faults]}] spares \
  "[dict size $islands] islands by kind and count, every cell within $spare_reach um of each kind[expr {[llength $spare_faults] ? ", [llength $spare_faults] faults" : ""}]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
