set options [dict merge {dont_use {} blackbox {} resets {} clock_gate {} threads 4 effort medium goal balanced derate 0.05} $argv]
foreach key [dict keys $options] {
    set $key [dict get $options $key]
}

set_thread_count $threads

# libraries
# Standard cells go first, since the first library sets the units (ps, fF).
read_liberty {*}$libs
read_liberty {*}$macros
if {[llength $dont_use]} {
    set_dont_use $dont_use
}

# design
set box_options {}
foreach box $blackbox {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl
if {[llength $resets]} {
    set_reset_inputs $resets
}

# registers
# Registers keep their names and polarity and are never merged, so that the
# register-level checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $sdc

# An instantiated clock gate whose enable turns out constant would otherwise
# be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The metal revision's tie cells stay, the unloaded one of each pair too, so
# that a metal change can move a bit from one to the other.
set metal_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $metal_ties]} {
    set_dont_touch $metal_ties
}

# clock gating
# Register banks of 16 bits or more that share an enable get a gate in place
# of their hold multiplexers.
if {[llength $clock_gate]} {
    set_clock_gating -cells $clock_gate -min_bits 16
}

# build
# A leakage price of 0.2 on the leakier twin keeps SLVT to the paths that need
# it, well inside the limit of 28% of the cells. A further late derate, for
# synthesis alone, leaves the layout some margin on register paths.
set_layout_estimate -figures [list leak_price 0.2 derate $derate]
file delete -force $out/stages
synthesize -effort $effort -goal $goal -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.cells.txt
report_design_area >> $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 -format end > $out/$top.timing.txt
report_checks -path_count 5 >> $out/$top.timing.txt
report_self_check > $out/$top.self_check.txt
