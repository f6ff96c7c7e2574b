# scan_en tree figures of one routed level in shift mode, one corner a run
set corner $::env(SE_CORNER)
read_db $::env(SE_DB)
foreach lib $::env(SE_LIBS) {
  read_liberty $lib
}
read_spef $::env(SE_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SE_SDC)
set_propagated_clock [all_clocks]

# endpoints and slack
set port [get_ports scan_en]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  error "scan_en: no timed path from the port"
}
set worst 1e30
set earliest 1e30
set latest -1e30
foreach path $paths {
  set worst [expr {min($worst, [$path slack])}]
}
foreach pin [get_pins -of_objects [all_fanout -from $port -endpoints_only -flat]] {
  if {[get_property $pin direction] ne "input"} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}

# slew on the tree
set slowest 0.0
set slowest_pin none
foreach pin [get_pins -of_objects [all_fanout -from $port -flat]] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
set reference [mean_clock_arrival $::env(SE_CLOCK)]
puts [format "scan_en %s %s: %d endpoints, worst %s slack %.1f ps, arrival %.1f to %.1f ps (port input delay and clock reference %.1f ps included), slew at most %.1f ps at %s" \
  $::env(SE_LEVEL) $corner [llength $paths] [expr {$delay eq "max" ? "setup" : "hold"}] $worst \
  $earliest $latest $reference $slowest $slowest_pin]
