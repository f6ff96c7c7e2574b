# core clock, shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# lane ports, with the functional budgets of the 1.20 GHz grade
source /opt/signoff/sdc.tcl
set core_period 833
set level_skew [expr {0.05 * $core_period}]
set lane_port_budget [expr {round(($core_period - 30 + $level_skew) / 2)}]
set core_ref [at_mean_arrival core_clk]
set lane_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]
set_input_delay {*}$core_ref -max $lane_port_budget $lane_inputs
set_input_delay {*}$core_ref -min 0 $lane_inputs
set_output_delay {*}$core_ref -max $lane_port_budget [all_outputs]
set_output_delay {*}$core_ref -min 0 [all_outputs]

# scan inputs
# Each scan_in comes straight from a top pin on the lane's north edge, where
# the top has no room for a hold buffer, and the top's clock arrives with
# 5% of about 580 ps of latency either way. The lane therefore holds its
# scan inputs for 100 ps more than the other ports.
set_input_delay {*}$core_ref -min -100 [get_ports scan_in*]

# scan enable
# scan_en is timed as data in shift mode, to every scan flop and clock gate.
# The top's tree delivers it to the lane pins between 0 and 2000 ps after the
# mean register arrival, with margin on the arrivals measured at the top.
set_input_delay {*}$core_ref -max 2000 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
