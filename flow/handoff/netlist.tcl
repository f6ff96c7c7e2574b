read_db $::env(HANDOFF_ODB)

# Fill and tap cells have no function, so they are left out of the netlist.
set physical {}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
    incr removed
  }
}
puts "netlist: $removed fill and tap cells of [dict size $physical] kinds left out"
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
