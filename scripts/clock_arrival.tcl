# clock arrival at the lanes, flat, one corner a run
set corner $::env(CLOCK_CORNER)
set lanes 6

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_LANE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design prm_top
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane_$lane $::env(CLOCK_LANE_SPEF)
}
read_spef $::env(CLOCK_TOP_SPEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# rising arrival at a pin, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock arrival: no rising core_clk edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# A lane's clock pin is a hierarchical pin, so its arrival is read at the
# first cell pins inside, at the root of the lane's tree.
proc pin_arrival {lane} {
  set loads [get_pins -of_objects [get_nets u_lane_$lane/core_clk] -filter "direction == input && is_hierarchical == 0"]
  if {![llength $loads]} {
    error "clock arrival: nothing inside u_lane_$lane/core_clk"
  }
  arrival [lindex $loads 0]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers of core_clk, the top's own apart from the lanes'
set top_arrivals {}
set lane_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "is_clock"] {
  set name [get_full_name $pin]
  if {[regexp {^u_lane_(\d)/} $name -> lane]} {
    if {[string match *fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend lane_arrivals $lane [arrival $pin]
  } else {
    lappend top_arrivals [arrival $pin]
  }
}
if {![llength $top_arrivals] || [dict size $lane_arrivals] != $lanes} {
  error "clock arrival: registers missing"
}
set top_mean [mean $top_arrivals]
puts [format "clock %s top: %d registers, mean %.1f ps, from %.1f to %.1f ps" $corner [llength $top_arrivals] \
  $top_mean [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set values [dict get $lane_arrivals $lane]
  set lane_mean [mean $values]
  puts [format "clock %s lane %d: pin %.1f ps, %d registers, mean %.1f ps, lag %.1f ps behind the top's mean" \
    $corner $lane [pin_arrival $lane] [llength $values] $lane_mean [expr {$lane_mean - $top_mean}]]
}
puts "clock arrival: done"
