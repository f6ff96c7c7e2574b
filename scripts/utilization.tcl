# utilization of a routed level: standard cells, taps and macros over the core,
# fill left out; fails outside the window
set db_file $::env(UTIL_DB)
set target [expr {$::env(UTIL_TARGET) + 0.0}]
set window [expr {$::env(UTIL_WINDOW) + 0.0}]

read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# counted area
set counted 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    set fill [expr {$fill + $area}]
    continue
  }
  set counted [expr {$counted + $area}]
}

set percent [expr {100.0 * $counted / $core_area}]
puts [format "utilization %.2f%% (%.0f of %.0f um2; fill %.0f um2 left out), target %.1f +- %.1f" \
  $percent $counted $core_area $fill $target $window]
if {abs($percent - $target) > $window} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: passed"
