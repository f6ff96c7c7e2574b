# connection of every net
# A net's signature names its pins with their cells' masters and places, so
# any net whose wires no longer fit differs from its earlier one.
proc eco_net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# unchanged cells stay in place
# Every placed cell but those named is locked for the legalizer, and placed
# again afterwards.
proc eco_legalize {block moving} {
  set free {}
  foreach name $moving {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# cells added or resized since the masters were taken
proc eco_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_changed_cells {block masters} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return $changed
}

# incremental route of the nets that changed
# Takes the signatures from before the change, removes the wires of every net
# whose pins differ, and ends the incremental global route that the caller
# started. Returns the names of the rerouted nets.
proc eco_reroute {block before drc_report antenna_report} {
  set after [eco_net_signatures $block]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "reroute: [llength $changed] nets"
  global_route -end_incremental

  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set drc_count 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  set antenna_count [check_antennas -report_file $antenna_report]
  puts "reroute: $drc_count violations, $antenna_count antenna violations"
  if {$drc_count > 0 || $antenna_count > 0} {
    error "reroute: the detailed route is not clean"
  }
  return $changed
}

# the kit update on a routed database
# Swapped cells keep their wires. The other replacements are legalized with
# every other cell locked, and only the nets that changed are routed again.
proc eco_edit {block build} {
  remove_fillers
  set changes [eco_replace_withdrawn $block eco_kit_ swap]
  set before [eco_net_signatures $block]
  global_route -start_incremental
  set replaced [eco_replace_withdrawn $block eco_kit_ replace]
  dict for {key value} $replaced {
    if {$key eq "replaced"} {
      dict for {master count} $value {
        dict set changes replaced $master $count
      }
    } elseif {$key ne "swapped"} {
      dict set changes $key $value
    }
  }

  dict for {master count} [dict get $changes replaced] {
    puts "edit: replaced $count $master"
  }
  dict for {master count} [dict get $changes added_masters] {
    puts "edit: added $count $master"
  }
  puts "edit: [dict get $changes folded] inverters folded, [llength [dict get $changes swapped]] cells swapped"
  set report [open $build/edit_changes.txt w]
  foreach kind {removed added swapped} {
    foreach name [dict get $changes $kind] {
      puts $report "$kind $name"
    }
  }
  close $report
  global_connect

  eco_legalize $block [dict get $changes added]

  return [eco_reroute $block $before $build/edit_drc.rpt $build/edit_antenna.rpt]
}
