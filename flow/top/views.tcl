read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(TOP_LANE_LEF)] {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS_SS) {
  read_liberty $lib
}
