set_thread_count $::env(TOP_THREADS)

# libraries of both corners, the lanes by their own views
set slow_libs [concat $::env(KIT_LIBS_SS) $::env(TOP_LANE_LIB)]
set fast_libs [concat $::env(KIT_LIBS_FF) $::env(TOP_LANE_LIB_FF)]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set_dont_use $::env(TOP_DONT_USE)

source $::env(KIT_RC)
set_wire_rc -clock -layer $top_clock_rc_layer
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# both modes at both corners
# The port budgets take their reference pin from the clock arrivals at the
# time the constraints are read, so each stage reads them again once its
# wires are extracted, as sign-off does.
proc read_constraints {} {
  read_sdc -mode func $::env(TOP_SDC)
  read_sdc -mode shift $::env(TOP_SHIFT_SDC)
}
read_constraints
define_scene func_SS -mode func -liberty $slow_libs
define_scene func_FF -mode func -liberty $fast_libs
define_scene shift_SS -mode shift -liberty $slow_libs
define_scene shift_FF -mode shift -liberty $fast_libs
set top_scenes {func_SS func_FF shift_SS shift_FF}

# timing of each scene
proc report_scenes {scenes} {
  foreach scene $scenes {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 3
    report_checks -path_delay min -scenes $scene -format end -group_path_count 3
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# repair of slew, load and fanout
# Functional mode holds scan_en constant, and the timer then takes the nets
# of its tree as ideal. Shift mode times them, but the repair runs with the
# functional case analysis lifted as well, and both modes read their
# constraints again after it.
proc repair_electrical {} {
  set_mode func
  unset_case_analysis [get_ports $::top_scan_enable]
  repair_design -slew_margin $::top_slew_margin -cap_margin $::top_cap_margin
  read_constraints
}
