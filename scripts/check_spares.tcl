# spare islands: count per kind and island, and reach
# islands: dict island -> dict kind -> count; kinds: dict kind -> master;
# zones: list of {name low high kinds}, y bounds in um, for the reach;
# clocks: dict island -> clock port of its flip-flop, read before the tree
# is built; returns the faults found
proc check_spares {islands kinds reach zones clocks} {
  set faults {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # spares by island and kind
  set found {}
  set points {}
  set spare_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+[0-9]+)_([a-z_0-9]+)_([0-9]+)$} $name -> island kind index]} continue
    if {$kind eq "tie"} continue
    incr spare_count
    if {![dict exists $kinds $kind]} {
      lappend faults "$name is of no known kind"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $kinds $kind]} {
      lappend faults "$name is a [[$inst getMaster] getName], not a [dict get $kinds $kind]"
      continue
    }
    # A gate's output is open, and a flip-flop's QN feeds its chain only.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "flop"} {
        lappend faults "$name drives a net in the base layout"
      } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI} &&
                ($net eq "NULL" || ![string match spare_${island}_tie_net_* [$net getName]])} {
        lappend faults "$name/$pin is not tied"
      }
    }
    set have 0
    if {[dict exists $found $island $kind]} {
      set have [dict get $found $island $kind]
    }
    dict set found $island $kind [incr have]
    if {$kind eq "flop"} {
      set clock_net [[$inst findITerm CLK] getNet]
      set ports [expr {$clock_net eq "NULL" ? {} : [lmap bterm [$clock_net getBTerms] {$bterm getName}]}]
      if {[dict exists $clocks $island] && [dict get $clocks $island] ni $ports} {
        lappend faults "$name is not clocked by [dict get $clocks $island]"
      }
    }
    set box [$inst getBBox]
    dict lappend points $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  dict for {island recipe} $islands {
    set line "spares: island $island"
    dict for {kind count} $recipe {
      set have 0
      if {[dict exists $found $island $kind]} {
        set have [dict get $found $island $kind]
      }
      append line " $kind $have"
      if {$have != $count} {
        lappend faults "island $island holds $have $kind, expected $count"
      }
    }
    puts $line
  }
  dict for {island counts} $found {
    if {![dict exists $islands $island]} {
      lappend faults "spares of an unplanned island $island"
    }
  }
  puts "spares: $spare_count spare cells"

  # reach of every logic cell
  set limit [expr {round($reach * $dbu)}]
  set worst {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set cell [$master getName]
    if {[string match spare_* $name] || [regexp {^(TAP|FILL|DECAP|TIE)} $cell]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set needed {}
    foreach zone $zones {
      lassign $zone zone_name low high zone_kinds
      if {$y >= round($low * $dbu) && $y < round($high * $dbu)} {
        set needed $zone_kinds
      }
    }
    foreach kind $needed {
      set nearest ""
      if {[dict exists $points $kind]} {
        foreach point [dict get $points $kind] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
      if {$nearest eq ""} {
        lappend faults "no $kind spare for $name"
        continue
      }
      if {![dict exists $worst $kind] || $nearest > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $nearest $name]
      }
    }
  }
  dict for {kind entry} $worst {
    lassign $entry distance name
    puts [format "spares: farthest from a %s spare %.1f um (%s)" $kind [expr {double($distance) / $dbu}] $name]
    if {$distance > $limit} {
      lappend faults [format "%s lies %.1f um from the nearest %s spare, beyond %.1f um" $name \
        [expr {double($distance) / $dbu}] $kind $reach]
    }
  }
  return $faults
}
