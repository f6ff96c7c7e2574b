# DFFHQNx<n> and SDFHx<n> share drive, pins and output function (QN = IQN), and
# with SE low the scan flop's next state reduces to !D, as the plain flop's
# does. QN is the only output, so a chain inverts at every stage.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan: no net $scan_enable"
  }

  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]

    if {[regexp {^ICGx} $master_name]} {
      set test_enable [$inst findITerm SE]
      if {[$test_enable getNet] ne $enable_net} {
        $test_enable disconnect
        $test_enable connect $enable_net
      }
      incr gates
      continue
    }
    if {[regexp {^SDFH} $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
      if {[[$inst getMaster] isSequential]} {
        error "scan: $name ($master_name) has no scan twin"
      }
      continue
    }

    set twin [$db findMaster SDFHx${drive}_$flavor]
    if {$twin eq "NULL"} {
      error "scan: $name ($master_name) has no scan twin"
    }
    set function [[get_lib_pins */$master_name/QN] function]
    if {[[get_lib_pins */[$twin getName]/QN] function] ne $function} {
      error "scan: [$twin getName] and $master_name differ at QN"
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped, $gates clock gates on $scan_enable"
}

# Flops are split by x into chains of equal length. Each chain runs south
# along the west half of its strip and back north along the east half, so
# that it starts and ends near its pins on the north edge.
proc stitch_scan_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan: [$inst getName] is already stitched"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 [lrange $strip $half end]]]

    set in_term [$block findBTerm "$scan_in\[$chain\]"]
    set out_term [$block findBTerm "$scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: no ports for chain $chain"
    }
    set net [$in_term getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
      }
    }

    # scan_out leaves its tie-off for the last flop of the chain
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set iterms [$tie_net getITerms]
      if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        set iterms {}
      }
      if {[llength $iterms] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
}
