source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, every view would take the slow
# clock-to-output.
set corner $::env(LANE_VIEW_CORNER)
read_db $::env(LANE_BUILD)/final.odb
set_thread_count $::env(LANE_THREADS)
foreach lib $::env(LANE_VIEW_LIBS) {
  read_liberty $lib
}

# view constraints
# The functional SDC without set_driving_cell, whose slow buffer would count
# into every arc of the view, and without the case analysis on scan_en, so
# that the view carries the scan_en arcs that the top times in shift mode.
set view_sdc $::env(LANE_BUILD)/prm_lane_view_$corner.sdc
set source [open $::env(LANE_FUNC_SDC)]
set text [read $source]
close $source
set kept [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
if {$kept eq $text} {
  error "views: the functional SDC has no set_driving_cell line to leave out"
}
set text $kept
set kept [regsub -all -line {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]\s*$} $text {}]
if {$kept eq $text} {
  error "views: the functional SDC holds no case analysis on scan_en to leave out"
}
set target [open $view_sdc w]
puts -nonewline $target $kept
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# abstract
if {[info exists ::env(LANE_VIEW_LEF)] && $::env(LANE_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW_LEF)
}

# timing view
read_spef $::env(LANE_BUILD)/final.spef
report_clock_latency
write_timing_model -library_name prm_lane_$corner -cell_name prm_lane $::env(LANE_BUILD)/prm_lane_$corner.lib

