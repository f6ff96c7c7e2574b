# spare cells
# An island is a block of spare cells placed on free sites around a point,
# held firm while the rest is legalized. Gates and ties are dont_touch, and
# every spare gate input sits on one of the island's tie nets. The flip-flop
# has D tied, its clock pin on the root clock net, so that the tree builder
# takes it in, and its scan enable on that of the nearest flop of its clock.
# Its scan input is left open for the chains, which are stitched after it.

# kinds: dict kind -> master, recipe: dict kind -> count
proc create_spare_island {island x y kinds recipe clock_net tie_master tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set spares {}
  set inputs {}
  dict for {kind count} $recipe {
    set master [$db findMaster [dict get $kinds $kind]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $kinds $kind] for $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
      lappend spares $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm [$mterm getName]] connect $clock_net
        } elseif {[$mterm getName] eq "SE"} {
          [$inst findITerm SE] connect [scan_enable_near $x $y $clock_net]
        } elseif {[$mterm getName] eq "SI"} {
          continue
        } else {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # ties
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  set ties {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${island}_tie_$index]
    set net [odb::dbNet_create $block spare_${island}_tie_net_$index]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    lappend ties $tie
  }
  set index 0
  foreach iterm $inputs {
    set tie [lindex $ties [expr {$index / $tie_fanout}]]
    foreach tie_iterm [$tie getITerms] {
      if {[$tie_iterm isOutputSignal]} {
        $iterm connect [$tie_iterm getNet]
      }
    }
    incr index
  }

  set cells [concat $ties $spares]
  place_spare_block $cells $x $y
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  return $cells
}

# Cells go into four rows around y, each row filled outwards from x, on
# sites that no fixed cell holds.
proc place_spare_block {cells x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 3] {lindex $entry 1}]
  if {[llength $rows] < 4} {
    error "spares: fewer than four rows near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }

  # fixed cells near the island
  set reach [expr {40 * $dbu}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
        [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {$total / [llength $rows] + 1}]
  set row_index 0
  set filled 0
  set row [lindex $rows 0]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set cursor [expr {$origin + (($x - $row_width / 2 - $origin) / $site) * $site}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$filled >= $row_width && $row_index < [llength $rows] - 1} {
      incr row_index
      set row [lindex $rows $row_index]
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set cursor [expr {$origin + (($x - $row_width / 2 - $origin) / $site) * $site}]
      set filled 0
    }
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    set moved 1
    while {$moved} {
      set moved 0
      foreach rect $fixed {
        lassign $rect left low right high
        if {$cursor < $right && $cursor + $width > $left && $bottom < $high && $top > $low} {
          set cursor [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$cursor + $width > [$box xMax]} {
      error "spares: row [$row getName] has no room left at the island near [expr {double($x) / $dbu}]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus FIRM
    lappend fixed [list $cursor $bottom [expr {$cursor + $width}] $top]
    incr cursor $width
    incr filled $width
  }
}

# Cells abutted in the given order, in the row nearest y, on the first run of
# free sites from about x that holds them all.
proc place_spare_row {cells x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no row at [expr {double($x) / $dbu}]"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set origin [$box xMin]

  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set other [$inst getBBox]
    if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
    lappend fixed [list [$other xMin] [$other xMax]]
  }
  set start [expr {$origin + (($x - $total / 2 - $origin) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed {
      lassign $span left right
      if {$start < $right && $start + $total > $left} {
        set start [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$start + $total > [$box xMax]} {
    error "spares: no room for [llength $cells] cells in row [$best getName]"
  }
  foreach inst $cells {
    $inst setOrient [$best getOrient]
    $inst setLocation $start [$box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr start [[$inst getMaster] getWidth]
  }
}

# the scan enable net of the nearest scan flop on a clock net
proc scan_enable_near {x y clock_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2 - $y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no scan flop on [$clock_net getName]"
  }
  return [[$best findITerm SE] getNet]
}
