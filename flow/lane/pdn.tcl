source [file join [file dirname [info script]] settings.tcl]

read_db $::env(LANE_BUILD)/floorplan.odb
source [file join [file dirname [info script]] kit.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps are the lane's supply pins, where the top's M8 straps land.
define_pdn_grid -name lane -voltage_domains CORE -pins M7
add_pdn_stripe -grid lane -layer M1 -width $lane_rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $lane_rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $lane_m5_width -pitch $lane_m5_pitch -offset $lane_m5_offset
add_pdn_stripe -grid lane -layer M6 -width $lane_m6_width -pitch $lane_m6_pitch -offset $lane_m6_offset
# Without -extend_to_boundary the M7 ends stand 9 nm past the die edge.
add_pdn_stripe -grid lane -layer M7 -width $lane_m7_width -pitch $lane_m7_pitch -offset $lane_m7_offset \
  -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
# Stock via arrays between M6 and M7 break the cut spacing rule (V6).
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# sram supply pins
# The M5 straps run over the macros and drop onto their M4 supply pins.
define_pdn_grid -name sram -macro -cells [list $lane_layer_buffer_master $lane_grid_master] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply shape and pin joined
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(LANE_BUILD)/pdn_$net.rpt
}

write_db $::env(LANE_BUILD)/pdn.odb
