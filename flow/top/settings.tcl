set top_design prm_top
set top_lane_master prm_lane
set top_lane_count 6
set top_site asap7sc7p5t
set top_tap_master TAPCELL_ASAP7_75t_R
set top_tap_distance 25

# floorplan
# Lane origins sit on a 0.576 um grid, a common multiple of the M3, M5 and M7
# track pitches, so that every lane pin lands on a top-level track.
set top_lane_grid 0.576
set top_channel_width 10.0
set top_channel_limit 12.0
set top_side_margin 5.4
set top_core_inset 1.08
# At 81 rows the ends of the strip's VSS straps on M5 stop 0.15 um short of
# the lanes' M5 pins, and the router leaves end-of-line violations there.
set top_strip_rows 82
set top_aspect_limit 2.2
set top_strip_to_lane_rows 2
set top_north_margin 1.08
# The north band holds the buffers of the lanes' scan ports. Its height is set
# by the power grid, which needs one M8 strap of each net over it. Two 2.0 um
# straps 3.3 um apart span 5.3 um, and 24 rows give 6.48 um.
set top_band_rows 24
set top_lane_to_band_rows 2

# pins
set top_south_pin_layer M5
set top_north_pin_layer M5
set top_west_pin_layer M4
set top_south_pin_pitch 0.384
set top_west_pin_pitch 0.192
set top_corner_keepout 2.0
set top_pin_group_gap 2.0
set top_input_prefixes {s_axis_tdata s_axis_tdest s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set top_output_prefixes {axis_tdata axis_tuser axis_tlast axis_tvalid axis_tready}
set top_west_ports {core_clk core_rst_n apb_clk apb_rst_n apb_psel apb_penable apb_pwrite
  apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_en}

# power grid
set top_rail_width 0.018
set top_m5_width 0.12
set top_m5_pitch 5.4
set top_m5_offset 0.3
set top_m6_width 0.288
set top_m6_pitch 5.4
set top_m6_offset 0.513
set top_m7_width 0.544
set top_m7_pitch 10.8
set top_m7_offset 1.0
# M8 and M9 straps are 2.0 um wide, the most the deck allows, and keep more
# than the 1.0 um spacing it asks of wires that wide. The drop analysis joins
# each lane's supply pins to the grid only at the middle and both ends of its
# M7 straps, so the M7 between those points and the nearest M8 via carries
# the lane's whole current. The lane offset puts the lane's lowest and highest
# M8 straps within 0.5 um of its south and north ends, and its middle within
# 1.1 um of a strap of each net.
set top_m8_width 2.0
set top_m8_pitch 6.6
set top_m8_offset 1.0
set top_m8_lane_offset 0.6
set top_m9_width 2.0
set top_m9_pitch 6.2
set top_m9_offset 2.0
set top_m67_cut_pitch 0.078
set top_m89_cut_pitch 0.114
set top_m8_resistance 8.4e-3
set top_m9_resistance 8.9e-3

# bumps
set top_bump_pitch 50.0
set top_bump_pad 16.0
set top_bump_points_per_strap 4

# scan
set top_scan_enable scan_en
set top_scan_in scan_in
set top_scan_out scan_out
set top_scan_first_bit 48
set top_scan_clocks {core_clk core_clk core_clk apb_clk}
# Chains keep the order of the first placement unless they are put in the
# order of the tree once it is built.
set top_scan_reorder 0
set top_scan_enable_fanout 16

# spare cells
# One row of islands along the middle of the strip and one along the band
# keep every cell within 39 um of each kind. Three more stand around the
# register file and the configuration transfer, where control changes fall.
# The band holds only scan port and scan enable buffers, so its islands have
# no flip-flop, which would need a clock branch up the die.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  inv_small INVx1_ASAP7_75t_L
  inv_large INVx4_ASAP7_75t_L
  buf_small BUFx2_ASAP7_75t_L
  buf_large BUFx4_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24
set spare_reach 39.0
set top_spare_strip_islands 12
set top_spare_strip_recipe {nand2 4 nor2 4 aoi22 3 oai22 3 xor2 3 inv_small 4 inv_large 2 buf_small 3 buf_large 3 flop 1}
set top_spare_band_islands 9
set top_spare_band_recipe {nand2 1 nor2 1 aoi22 1 oai22 1 xor2 1 inv_small 1 inv_large 1 buf_small 1 buf_large 1}
set top_spare_register_recipe {nand2 6 nor2 6 aoi22 4 oai22 4 xor2 4 inv_small 6 inv_large 3 buf_small 6 buf_large 4 flop 1}
# The islands centre on the register file's read, decode and handshake
# registers, not on its configuration store, which spreads along the strip.
set top_spare_register_cells {u_apb_regs.apb_prdata* u_apb_regs.*_held* u_cfg_cdc.cfg_* u_cfg_cdc.u_*_sync.*}
# x offset from the units' centre and the clock of each island's flip-flop
set top_spare_register_islands {-15 apb_clk 0 apb_clk 15 core_clk}
set top_metal_ties {u_apb_regs.g_metal*.u_bit.u_tie_*}
# the tie row stands this far above the units' centre
set top_metal_tie_offset 6.0

# routing
set top_signal_layers M2-M7
set top_clock_layers M4-M7

# placement
set top_place_density 0.7
set top_clock_ports {core_clk apb_clk}
set top_port_buffer_cell BUFx4f_ASAP7_75t_R
set top_setup_margin 0
# units of lane %d, and those that must stay under it
set top_lane_units {u_rsv_gen_%d u_merge_%d}
set top_lane_bound_units {u_merge_%d}

# clock tree
# The trunk takes core_clk from its port to the middle of the strip with one
# repeater every trunk step, and the tree is built from its end.
set top_clock_port core_clk
set top_clock_rc_layer M5
set top_clock_trunk_cell BUFx16f_ASAP7_75t_R
set top_clock_trunk_step 115
set top_clock_max_sink_slew 60
set top_clock_tree_options {}
# Hold is repaired with 20 ps in hand and kept at 15 ps after extraction,
# so that the flat reading with the lanes' netlists, a few ps off the
# hierarchical one, still passes at the ports and between registers.
set top_hold_margin 20
set top_cts_hold_repair 1
# Sign-off extracts up to 7% more slew on long scan enable nets than the
# router's estimate, so repairs keep 15% of each limit in hand.
set top_slew_margin 15
set top_cap_margin 10

# scan enable into the lanes
set top_lane_enable_cell BUFx16f_ASAP7_75t_R

# eco
set top_eco_hold_margin 15

# hold margins at the lanes
# Flat timing with the lanes' netlists reads a path across a lane pin a few
# ps away from the lanes' timing views, while the top's own paths read the
# same in both. Hold repair gives the lanes' clock pins the difference of
# the two margins as extra hold uncertainty, over the constraints' 8 ps.
set top_hold_uncertainty 8
set top_lane_hold_margin 20
set top_lane_eco_hold_margin 15
proc hold_margin_at_lanes {margin lane_margin} {
  set extra [expr {$lane_margin - $margin}]
  if {$extra > 0} {
    set_clock_uncertainty -hold [expr {$::top_hold_uncertainty + $extra}] [get_pins u_lane_*/$::top_clock_port]
    puts [format "hold margin %.0f ps, %.0f ps at the lanes' clock pins" $margin $lane_margin]
  }
}

# power recovery after the route
# Paths give the slack that they have over 120 ps to a higher threshold
# voltage or a smaller cell. A metal-only change that takes in the farthest
# spare costs up to about 119 ps, so that much stays in hand, and the same
# repair raises the paths below it.
set top_recover_power 100
set top_recover_margin 120

# fill
set top_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# speed grade
# A grade other than the base one changes some of the values above in a file
# of its own.
if {[info exists ::env(TOP_GRADE_SETTINGS)] && $::env(TOP_GRADE_SETTINGS) ne ""} {
  source $::env(TOP_GRADE_SETTINGS)
}
