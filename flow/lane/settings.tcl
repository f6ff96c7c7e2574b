# outline
set lane_rows 1020
# One row of margin above and below the core keeps the outer rails, which
# straddle the row edge, inside the die.
set lane_core_margin 0.27
# The first routed lane came out at 49.7% in a core 99.576 um wide, so the
# width is fixed at 95.148 um (1762 sites) for 52% at the same cell area.
set lane_core_width 95.148
if {[info exists ::env(LANE_CORE_WIDTH)] && $::env(LANE_CORE_WIDTH) ne ""} {
  set lane_core_width $::env(LANE_CORE_WIDTH)
}
set lane_utilization 0.52
set lane_cell_growth 0.25

# macros
set lane_layer_buffer_master fakeram7_128x64
set lane_grid_master fakeram_256x64
set lane_layer_buffer_pattern {u_layer_buf(\d)}
set lane_grid_pattern {u_grid_p(\d)_b(\d)_bank(\d)}
# Stacked macros keep 0.288 um apart, which puts the VDD and VSS pins of
# neighbours beyond the wide-metal spacing on M4 and keeps every macro on the
# M4 track pitch.
set lane_macro_gap 0.288
set lane_macro_pitch 0.048
set lane_macro_row_halo 1.08
set lane_hold_strip_width 4.32
set lane_hold_strip_density 50

# rows and taps
set lane_site asap7sc7p5t
set lane_tap_master TAPCELL_ASAP7_75t_R
set lane_tap_distance 25

# pins
set lane_pin_layer M5
set lane_pin_edge_margin 2.0
set lane_clock_port core_clk

# scan
set lane_scan_chains 8
set lane_scan_enable scan_en
set lane_scan_in scan_in
set lane_scan_out scan_out
# Chains keep the order of the first placement unless they are put in the
# order of the tree once it is built.
set lane_scan_reorder 0

# power grid
set lane_rail_width 0.018
set lane_m5_width 0.12
# M5 straps at 2.7 um give each SRAM supply pin twice the drops of the first
# 5.4 um grid, which left 0.64% static drop at the bottom layer buffer.
set lane_m5_pitch 2.7
set lane_m5_offset 0.3
set lane_m6_width 0.288
set lane_m6_pitch 5.4
set lane_m6_offset 0.5
set lane_m7_width 0.544
set lane_m7_pitch 10.8
set lane_m7_offset 2.0

# routing
set lane_signal_layers M2-M6
set lane_clock_layers M4-M6

# placement
set lane_place_density 0.32
set lane_setup_margin 0
set lane_port_buffer BUFx4_ASAP7_75t_R

# spare cells
# Two columns of islands a quarter of the channel in from its sides and six
# rows of them keep every cell of the channel within 39 um of each kind.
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
set lane_spare_recipe {nand2 6 nor2 6 aoi22 4 oai22 4 xor2 4 inv_small 6 inv_large 3 buf_small 6 buf_large 4 flop 1}
set lane_spare_columns 2
set lane_spare_rows 6

# clock tree
# The kit's estimate for clock wires (51 ohm/um) is far above the M4 to M6
# that carry the tree, so the M5 values (19 ohm/um) are used instead.
set lane_clock_rc_layer M5
set lane_clock_root_cell BUFx24_ASAP7_75t_L
set lane_clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set lane_clock_slew_limit 60
set lane_clock_cluster_size 24
set lane_clock_cluster_diameter 20

# repair after the tree
# Hold has read up to 6 ps worse on extracted wires than on global routes,
# and flat timing of the top reads hold inside a block a few ps worse again.
set lane_hold_margin 10
set lane_eco_hold_margin 6

# power recovery after the route
# Paths give the slack that they have over 120 ps to a higher threshold
# voltage or a smaller cell. A metal-only change that takes in the farthest
# spare costs up to about 119 ps, so that much stays in hand, and the same
# repair raises the paths below it.
set lane_recover_power 100
set lane_recover_margin 120

# fill
set lane_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# constraints of both modes
# Functional constraints serve the scenes SS and FF and the shift ones the
# scenes shift_SS and shift_FF, so every repair also sees the scan enable
# tree, which shift mode times as data.
proc read_lane_constraints {} {
  read_sdc -mode func $::env(LANE_FUNC_SDC)
  read_sdc -mode shift $::env(LANE_SHIFT_SDC)
  if {"shift_SS" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_SS -mode shift -liberty $::env(LANE_SLOW_LIBS)
    define_scene shift_FF -mode shift -liberty $::env(LANE_FAST_LIBS)
  }
}

# speed grade
# A grade other than the base one changes some of the values above in a file
# of its own.
if {[info exists ::env(LANE_GRADE_SETTINGS)] && $::env(LANE_GRADE_SETTINGS) ne ""} {
  source $::env(LANE_GRADE_SETTINGS)
}
