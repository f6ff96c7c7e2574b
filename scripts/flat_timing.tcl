# flat timing of the top with its six routed lanes, one corner and mode a run
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lanes 6

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists of both levels, linked at the top
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prm_top

# parasitics: the lane's on every copy, then the top's own nets
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane_$lane $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# the top's stand-alone constraints
# They name the reference pins of the port budgets, so the ports are timed
# against the same registers as at the top's own sign-off.
read_sdc $::env(FLAT_SDC)

# The SRAMs sit inside the lanes, which the top's constraints see as macros,
# so their typical-only views get the lanes' 10% derate here.
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_propagated_clock [all_clocks]

# results
# Paths between registers, from the inputs and to the outputs, each group
# judged at both checks.
set registers [all_registers]
set groups [list \
  registers [list -from $registers -to $registers] \
  inputs [list -from [all_inputs] -to $registers] \
  outputs [list -from $registers -to [all_outputs]]]
proc worst {selection delay} {
  set slack 1e30
  foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
    set slack [expr {min($slack, [$path slack])}]
  }
  return [expr {$slack * 1e12}]
}

set floor [expr {[info exists ::env(FLAT_FLOOR_PS)] ? $::env(FLAT_FLOOR_PS) : 0.0}]
set failed 0
foreach {group selection} $groups {
  foreach delay {max min} {
    report_checks {*}$selection -path_delay $delay -group_path_count 5 -format end
    set slack [worst $selection $delay]
    if {$slack >= 1e29} {
      puts "flat $mode $corner $group: no $delay path found"
      set failed 1
      continue
    }
    puts [format "flat %s %s %s: %s %.1f ps" $mode $corner $group \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < $floor} {
      report_checks {*}$selection -path_delay $delay
      set failed 1
    }
  }
}

if {$failed} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: passed"
