source [file join [file dirname [info script]] mapping.tcl]

eco_prove_mapping $::env(ECO_KIT_LIBS) $::env(ECO_LIBS) {L R SL}

# The frozen netlist still names withdrawn cells, so it is read with the
# installed cell abstracts.
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_DESIGN)

set changes [eco_replace_withdrawn [ord::get_db_block] eco_kit_]
dict for {master count} [dict get $changes replaced] {
  puts "netlist: replaced $count $master"
}
dict for {master count} [dict get $changes added_masters] {
  puts "netlist: added $count $master"
}
puts "netlist: [dict get $changes folded] inverters folded, [llength [dict get $changes swapped]] cells swapped"
write_verilog $::env(ECO_NETLIST_OUT)
