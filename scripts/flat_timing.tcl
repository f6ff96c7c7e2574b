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

# the top's constraints, after the clock tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/prm_top_$mode.sdc

# The SRAMs sit inside the lanes, which the top's constraints see as macros,
# so their typical-only views get the lanes' 10% derate here.
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_propagated_clock [all_clocks]

# results
# Port budgets count from the mean arrival at each level's own registers,
# which sign-off judges level by level. Flat, the mean takes in the lanes'
# registers too, so only paths between registers are judged here.
set registers [all_registers]
proc worst {registers delay} {
  set slack 1e30
  foreach path [find_timing_paths -from $registers -to $registers -path_delay $delay \
      -group_path_count 1] {
    set slack [expr {min($slack, [$path slack])}]
  }
  return [expr {$slack * 1e12}]
}
set setup [worst $registers max]
set hold [worst $registers min]
report_checks -from $registers -to $registers -path_delay max -group_path_count 5 -format end
report_checks -from $registers -to $registers -path_delay min -group_path_count 5 -format end
report_checks -from $registers -to $registers -path_delay max
report_checks -from $registers -to $registers -path_delay min
report_checks -path_delay min -group_path_count 5 -format end
puts [format "flat %s %s, register to register: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

set floor [expr {[info exists ::env(FLAT_FLOOR_PS)] ? $::env(FLAT_FLOOR_PS) : 0.0}]
if {$setup < $floor || $hold < $floor} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: passed"
