# clock of every scan flop
set flop_clock {}
foreach clock [lsort -unique $top_scan_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $flop_clock $inst]} {
      error "scan: [$inst getName] is clocked by [dict get $flop_clock $inst] and $clock"
    }
    dict set flop_clock $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_clock $inst]} {
    error "scan: [$inst getName] has none of the clocks $top_scan_clocks"
  }
}

# first stages of crossings
# A flop whose D comes, through buffers and inverters only, from a flop of
# the other clock captures a crossing: a synchronizer's first stage, or the
# held data of the configuration handshake. No chain ends on one, since the
# crossing check would then see it drive a port.
set first_stages {}
dict for {inst clock} $flop_clock {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[dict exists $flop_clock $source]} {
      if {[dict get $flop_clock $source] ne $clock} {
        dict set first_stages $inst 1
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} break
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

puts "scan: [dict size $first_stages] flops capture a crossing"

# chains by location
# The flops of one clock are split by x into bands of equal count, one chain
# each. A chain runs east along the south half of its band and back west along
# the north half, so it starts and ends near its pins on the west edge.
set chains {}
foreach clock [lsort -unique $top_scan_clocks] {
  set indices [lsearch -all $top_scan_clocks $clock]
  set flops {}
  dict for {inst flop_clock_name} $flop_clock {
    if {$flop_clock_name ne $clock} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < [llength $indices]} {
    error "scan: $count flops on $clock for [llength $indices] chains"
  }
  set band 0
  foreach index $indices {
    set members [lrange $flops [expr {$band * $count / [llength $indices]}] \
      [expr {($band + 1) * $count / [llength $indices] - 1}]]
    set members [lsort -integer -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    set order [lmap entry $order {lindex $entry 0}]
    if {[dict exists $first_stages [lindex $order end]]} {
      for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        if {![dict exists $first_stages [lindex $order $position]]} break
      }
      if {$position < 0} {
        error "scan: chain $index holds only first stages of synchronizers"
      }
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }
    dict set chains $index $order
    incr band
  }
}

# stitching
set report [open $::env(TOP_BUILD)/scan_chains.txt w]
dict for {index order} [lsort -integer -stride 2 -index 0 $chains] {
  set bit [expr {$top_scan_first_bit + $index}]
  set in_port [$block findBTerm "$top_scan_in\[$bit\]"]
  set out_port [$block findBTerm "$top_scan_out\[$bit\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no ports for chain $bit"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$top_scan_in\[$bit\]"]
    $in_port connect $net
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan: [$inst getName] is already stitched"
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # the port's tie-off gives way to the last flop
  set tie [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set iterms [$tie getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      set iterms {}
    }
    if {![llength $iterms]} {
      odb::dbNet_destroy $tie
    }
  }

  set clock [lindex $top_scan_clocks $index]
  puts "scan: chain $bit on $clock has [llength $order] flops, ends on [[lindex $order end] getName]"
  puts $report "chain $bit $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
