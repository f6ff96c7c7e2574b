set here [file dirname [info script]]
source [file join $here .. top settings.tcl]
source [file join $here mapping.tcl]
source [file join $here incremental.tcl]

eco_prove_mapping $::env(ECO_KIT_LIBS) $::env(KIT_LIBS_SS) {L R SL}

read_db $::env(ECO_START)
set ::clock_tree_built 1
source [file join $here .. top scenes.tcl]

# replacement
set block [ord::get_db_block]
eco_edit $block $::env(TOP_BUILD)
write_db $::env(TOP_BUILD)/edit.odb

# extracted timing with the updated rules
# Extraction drops the router's patches from the session's database, so it
# runs only after the database is written.
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(TOP_BUILD)/edit.spef
read_spef $::env(TOP_BUILD)/edit.spef
read_constraints
report_scenes $top_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
