read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(LANE_IMAGE_DEF)

# The heat map is filled only when it is dumped, so the table is written
# before the picture.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::dump_heatmap RUDY [file rootname $::env(LANE_IMAGE)]_rudy.csv
  save_image -resolution 0.15 $::env(LANE_IMAGE)
} false
