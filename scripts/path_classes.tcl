# worst setup slack and failing endpoints by class of path, at one corner,
# on a placed, clock-tree or routed database

read_db $::env(PATHS_DB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
set_thread_count 4

# A placed database is timed with ideal clocks on estimated wires, a later
# one with its tree, on extracted wires where a SPEF is given. The port
# budgets then count from the tree's mean arrival.
source $::env(PATHS_RC)
set stage $::env(PATHS_STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} elseif {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# classes, first match wins
# Each rule is a class name, then a pattern on the startpoint and one on the
# endpoint (Tcl string match, * for any, port for a top-level port).
if {$::env(PATHS_LEVEL) eq "lane"} {
  set rules {
    {gate enable} * */ENA
    {grid read} u_grid_p*/* *
    {layer buffer read} u_layer_buf*/* *
    {SRAM inputs} * u_grid_p*
    {SRAM inputs} * u_layer_buf*
    {input port} port *
    {output port} * port
    {rotator and precoder} * u_rotator*
    {rotator and precoder} * u_precoder*
    mapper * u_mapper*
    {grid writer} * u_writer*
    {grid reader} * u_reader*
    {input and layer buffers} * u_input*
    {symbol setup} * u_setup*
    {reference symbols} * u_gold*
    other * *
  }
} else {
  set rules {
    {gate enable} * */ENA
    {input port} port *
    {output port} * port
    {lane to top} u_lane_*/* *
    {top to lane} * u_lane_*/*
    merge * u_merge*
    distributor * u_distributor*
    {reserved-position generators} * u_rsv_gen*
    {registers and crossing} * u_apb_regs*
    {registers and crossing} * u_cfg_cdc*
    other * *
  }
}

proc matches {pattern name} {
  if {$pattern eq "port"} {
    return [expr {[string first / $name] < 0}]
  }
  return [string match $pattern $name]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "path classes: no path was found"
}
array set worst {}
array set count {}
array set failing {}
array set tns {}
array set example {}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set slack [$path slack]
  set class ""
  foreach {name start_pattern end_pattern} $rules {
    if {[matches $start_pattern $start] && [matches $end_pattern $end]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    error "path classes: no class for $start to $end"
  }
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  incr count($class)
  if {![info exists failing($class)]} {
    set failing($class) 0
    set tns($class) 0.0
  }
  if {$slack < 0} {
    incr failing($class)
    set tns($class) [expr {$tns($class) + $slack}]
  }
}

# one line a class, worst first
set order [lsort -real -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]]
puts [format "%-28s %9s %11s %9s %11s" class endpoints "worst (ps)" failing "tns (ps)"]
foreach class $order {
  puts [format "paths %-22s %9d %11.1f %9d %11.1f" $class $count($class) [sta::time_sta_ui $worst($class)] \
    $failing($class) [sta::time_sta_ui $tns($class)]]
}
foreach class $order {
  puts "worst $class: $example($class)"
}
puts "path classes: done"
