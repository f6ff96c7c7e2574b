# links of a chain
# Repair may have put buffers or pairs of inverters into a link, which the
# new links leave out.
proc scan_order_is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc scan_order_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the next flop of a chain from a net, through buffers and inverters only,
# or the port
proc scan_order_next {net scan_out} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[scan_order_is_buffer $inst]} {
        lappend nets [scan_order_output $inst]
      }
    }
  }
  error "scan order: a chain towards $scan_out ends in no flop"
}

# flops of one chain from its scan input port
proc scan_order_chain {block scan_in scan_out} {
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  while {1} {
    set next [scan_order_next $net $scan_out]
    if {$next eq "port"} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan order: the chain from $scan_in does not end"
    }
  }
  return $flops
}

# rank of every register in a walk of the tree from a clock port; children
# are visited from west to east and the flops of a net from the nearest on
proc scan_order_walk {block clock_port} {
  set rank {}
  set count 0
  set nets [list [[$block findBTerm $clock_port] getNet]]
  set x 0
  set y 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      lassign [$inst getLocation] inst_x inst_y
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
        lappend flops [list $inst $inst_x $inst_y]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend children [list [[$inst findITerm GCLK] getNet] $inst_x]
      } elseif {![$master isSequential]} {
        lappend children [list [scan_order_output $inst] $inst_x]
      }
    }
    while {[llength $flops]} {
      set best 0
      set best_distance {}
      set index 0
      foreach entry $flops {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $flops $best] inst x y
      dict set rank $inst [incr count]
      set flops [lreplace $flops $best $best]
    }
    set nets [concat [lmap child [lsort -integer -index 1 $children] {lindex $child 0}] $nets]
  }
  return $rank
}

# take a scan input off its net, and the buffers that then drive nothing
proc scan_order_detach {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_order_is_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set input_net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input_net [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

# chains in tree order
# The first and last flop of each chain stay where they are, which keeps the
# ports, their buffers and the chain's end as they were. The others take the
# order of the tree walk. $chains holds {scan_in scan_out clock_port} each.
proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set ranks {}
  set removed 0
  foreach chain $chains {
    lassign $chain scan_in scan_out clock_port
    if {![dict exists $ranks $clock_port]} {
      dict set ranks $clock_port [scan_order_walk $block $clock_port]
    }
    set rank [dict get $ranks $clock_port]
    set flops [scan_order_chain $block $scan_in $scan_out]
    if {[llength $flops] < 3} continue
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set middle [lrange $flops 1 end-1]
    foreach inst $middle {
      if {![dict exists $rank $inst]} {
        error "scan order: [$inst getName] of the chain from $scan_in is not on the tree of $clock_port"
      }
    }
    set middle [lsort -command [list apply {{rank a b} {expr {[dict get $rank $a] - [dict get $rank $b]}}} $rank] $middle]

    # old links off, new ones on
    foreach inst [concat $middle [list $last]] {
      incr removed [scan_order_detach [$inst findITerm SI]]
    }
    set previous $first
    foreach inst [concat $middle [list $last]] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }

    # the new chain must hold the same flops in the new order
    set check [scan_order_chain $block $scan_in $scan_out]
    if {$check ne [concat [list $first] $middle [list $last]]} {
      error "scan order: the chain from $scan_in did not come out as ordered"
    }
    set leaves [llength [lsort -unique [lmap inst $check {[[[$inst findITerm CLK] getNet] getFirstOutput] getInst}]]]
    puts "scan order: chain $scan_in has [llength $check] flops on $leaves leaf nets"
  }
  puts "scan order: $removed buffers of the old links removed"
}
