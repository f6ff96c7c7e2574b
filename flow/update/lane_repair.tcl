set here [file dirname [info script]]
source [file join $here .. lane settings.tcl]
source [file join $here incremental.tcl]

read_db $::env(ECO_BUILD)/edit.odb
set_thread_count $::env(LANE_THREADS)
define_corners SS FF
foreach lib $::env(LANE_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LANE_FAST_LIBS) {
  read_liberty -corner FF $lib
}
source $::env(LANE_RC)
set_wire_rc -clock -layer $lane_clock_rc_layer
set_dont_use $::env(LANE_DONT_USE)
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers
set ::clock_tree_built 1
read_lane_constraints

# extracted timing after the replacement
read_spef $::env(ECO_BUILD)/edit.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "repair: setup slack %.2f ps, hold slack %.2f ps before" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair, with unchanged cells locked
set block [ord::get_db_block]
set before [eco_net_signatures $block]
set masters [eco_masters $block]
# The setup repair aims 30 ps past zero, because routing the changed nets
# again took up to 25 ps of it back in the first runs.
set eco_setup_margin 30
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# A second call reached 34 ps further than the first, which stops at sizing.
repair_timing -setup -setup_margin $eco_setup_margin
# Hold repair pads only ends that miss the margin. Left to pad the ends that
# meet it narrowly, it added about 300 buffers to the lane of release 1.2,
# none at an end that missed, and took the lane past 53% utilization.
repair_timing -hold -hold_margin $lane_eco_hold_margin -hold_missed_only

# area recovery
# The replacement gates take 1.7 points of utilization that the fixed outline
# lacks. Logic gates with setup slack to spare take the smallest size of their
# function, and the repairs below give speed back where a path needs it.
# Buffers, inverters and cells on clock paths keep their size, since their
# loads and the tree's balance set it. The xp5 and xp67 sizes, which the flow
# otherwise bars to ease routing, are allowed here, and xp33 stays barred.
set eco_recovery_slack 25
set eco_small_cells {*xp*_ASAP7* *x1p*_ASAP7*}
set eco_barred_cells {*xp33*_ASAP7*}
unset_dont_use [get_lib_cells $eco_small_cells]
set_dont_use [get_lib_cells $eco_barred_cells]
set cells_by_family {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?|xp[0-9]+)(DC)?_ASAP7_75t_(R|L|SL)$} [$master getName] -> family size dc vt]} {
      dict lappend cells_by_family $family,$vt $master
    }
  }
}

# Candidates are chosen on the timing before any change and downsized
# together, since a choice one at a time on the changing timing took a third
# less area out.
set downsizing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {[regexp {^(SDF|DFF|ICG|BUF|INV|HB|TAP)} $name]} continue
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?|xp[0-9]+)(DC)?_ASAP7_75t_(R|L|SL)$} $name -> family size dc vt]} continue
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]] > 0} {
      set slack -1e9
      break
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack < $eco_recovery_slack} continue
  set smallest $master
  foreach candidate [dict get $cells_by_family $family,$vt] {
    set candidate_name [$candidate getName]
    if {[$candidate getWidth] >= [$smallest getWidth] || [string match $eco_barred_cells $candidate_name]} continue
    set candidate_cell [sta::find_liberty_cell $candidate_name]
    if {$candidate_cell eq "NULL" || $candidate_cell eq ""} continue
    if {[sta::equiv_cells [sta::find_liberty_cell $name] $candidate_cell]} {
      set smallest $candidate
    }
  }
  if {$smallest ne $master} {
    lappend downsizing $inst $smallest
  }
}

set recovered 0.0
foreach {inst smallest} $downsizing {
  set master [$inst getMaster]
  set recovered [expr {$recovered + ([$master getWidth] - [$smallest getWidth]) * [$master getHeight]}]
  replace_cell [$inst getName] [$smallest getName]
}
set dbu [$block getDefUnits]
puts [format "recovery: %d cells downsized, %.1f um2" [expr {[llength $downsizing] / 2}] [expr {$recovered / $dbu / $dbu}]]

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $lane_eco_hold_margin -hold_missed_only
repair_design
set moving [eco_changed_cells $block $masters]
puts "repair: [llength $moving] cells added or resized"
eco_legalize $block $moving

eco_reroute $block $before $::env(ECO_BUILD)/repair_drc.rpt $::env(ECO_BUILD)/repair_antenna.rpt
write_db $::env(ECO_BUILD)/eco.odb
