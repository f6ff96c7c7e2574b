# The flow's own power report of one stage of a level at TT, with the
# activity of the testbench's sustained workload, simulated on that stage's
# netlist. Stages: place (ideal clock, placement parasitics), cts
# (propagated clock, placement parasitics), groute (the tree's database
# after global routing, global-route parasitics), route (detailed routing,
# its extraction) and final (after the recovery on the routed database and
# fill, its extraction).
set level $::env(WORKLOAD_LEVEL)
if {$level ni {lane top}} {
  error "workload power: unknown level $level"
}
source [file join [file dirname [info script]] $level settings.tcl]
set stage $::env(WORKLOAD_STAGE)
if {$stage ni {place cts groute route final}} {
  error "workload power: unknown stage $stage"
}
read_db $::env(WORKLOAD_DB)
set_thread_count $::env(WORKLOAD_THREADS)
foreach lib $::env(WORKLOAD_LIBS) {
  read_liberty $lib
}
source $::env(WORKLOAD_RC)
set_wire_rc -clock -layer [set ${level}_clock_rc_layer]
set_routing_layers -signal [set ${level}_signal_layers] -clock [set ${level}_clock_layers]
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(WORKLOAD_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  groute {
    global_route -verbose
    estimate_parasitics -global_routing
  }
  route -
  final {
    read_spef $::env(WORKLOAD_SPEF)
  }
}

# activity: every pin from the simulation, none left to defaults
read_vcd -scope $::env(WORKLOAD_SCOPE) $::env(WORKLOAD_VCD)
tee -variable annotation {report_activity_annotation}
if {![regexp -line {^vcd\s+(\d+)\s*$} $annotation -> from_vcd]
    || ![regexp -line {^unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
  error "workload power: the activity annotation report could not be read"
}
if {$from_vcd == 0 || $unannotated != 0} {
  error "workload power: $from_vcd pins annotated from the simulation, $unannotated left without activity"
}

# power by group, in mW
tee -variable report {report_power -digits 6}
set row [list $stage]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "workload power: no $group row in the power report"
  }
  lappend row [format %.4f [expr {$total * 1e3}]]
}

# macros and blocks of each master, for the figures added to their views
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr masters [$master getName]
  }
}
lappend row $masters

set table [open $::env(WORKLOAD_TSV) w]
puts $table [join {stage sequential_mw combinational_mw clock_mw macro_views_mw total_mw macros} \t]
puts $table [join $row \t]
close $table
puts "workload power: $level $stage, $from_vcd pins annotated, [lindex $row 5] mW of cells and macro views"
