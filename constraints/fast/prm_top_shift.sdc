# core clock, shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb clock, shifting
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional core period, 1.20 GHz grade
set core_period 833

# crossings between core_clk and apb_clk
# Only the configuration handshake and the status snapshot cross, through
# two-stage synchronizers. One core period bounds each crossing, which keeps
# the handshake latency known, and hold has no meaning between the two clocks.
# The bound starts at the registers, because scan_en, which has a budget
# against each clock, is no synchronized signal, and its setup to the other
# clock's flops is checked at the shift period.
set_max_delay -ignore_clock_latency $core_period -from [all_registers -clock apb_clk] -to [get_clocks core_clk]
# synchronized crossing, hold not checked
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# synchronized crossing, one core period at most
set_max_delay -ignore_clock_latency $core_period -from [all_registers -clock core_clk] -to [get_clocks apb_clk]
# synchronized crossing, hold not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# asynchronous resets
# Both resets assert at once at their synchronizers and at the port handshake
# outputs, and release through the synchronizers. They are bounded like the
# crossings.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n apb_rst_n}]
# asynchronous input, hold not checked
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set apb_ref [at_mean_arrival apb_clk]

# layer symbol input
set symbol_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_ref -max 425 $symbol_inputs
set_input_delay {*}$core_ref -min 0 $symbol_inputs
set_output_delay {*}$core_ref -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0 [get_ports s_axis_tready]

# grid outputs
set grid_outputs [get_ports -filter "direction == output" m*_axis_*]
set_output_delay {*}$core_ref -max 380 $grid_outputs
set_output_delay {*}$core_ref -min 0 $grid_outputs
set_input_delay {*}$core_ref -max 425 [get_ports m*_axis_tready]
set_input_delay {*}$core_ref -min 0 [get_ports m*_axis_tready]

# apb
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb_ref -max 4500 $apb_inputs
set_input_delay {*}$apb_ref -min 0 $apb_inputs
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_ref -max 4500 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs

# scan chains
# Chain 51 runs on apb_clk and the other 51 on core_clk, each port timed
# against its own chain's clock with the functional budgets.
set apb_scan_in [get_ports {scan_in[51]}]
set apb_scan_out [get_ports {scan_out[51]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $apb_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $apb_scan_out]
set_input_delay {*}$core_ref -max 425 $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max 380 $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$apb_ref -max 425 $apb_scan_in
set_input_delay {*}$apb_ref -min 0 $apb_scan_in
set_output_delay {*}$apb_ref -max 380 $apb_scan_out
set_output_delay {*}$apb_ref -min 0 $apb_scan_out

# scan enable
# scan_en is timed as data in shift mode, to every scan flop and clock gate
# of the top and the lanes, so its tree is held to the same limits as the
# chains. It takes a budget against each clock, because chain 51 shifts on
# apb_clk.
set_input_delay {*}$core_ref -max 200 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
set_input_delay {*}$apb_ref -max 200 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_ref -min 0 -add_delay [get_ports scan_en]
