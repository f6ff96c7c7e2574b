# One corner a session: with several loaded, the fast view would take the slow
# clock-to-output.
set corner $::env(HANDOFF_VIEW_CORNER)
read_db $::env(HANDOFF_ODB)
set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_VIEW_LIBS) {
  read_liberty $lib
}

# view constraints
# The stand-alone functional SDC without set_driving_cell, whose slow buffer
# would count into every arc of the view, and without the case analysis on the
# scan ports, so that the view carries the scan arcs that shift mode times.
set source [open $::env(HANDOFF_VIEW_SDC)]
set text [read $source]
close $source
set kept [regsub -all -line {^set_driving_cell\M.*$} $text {}]
if {$kept eq $text} {
  error "the functional SDC has no set_driving_cell line to leave out"
}
set text $kept
set kept [regsub -all -line {^set_case_analysis \S+ \[get_ports \{scan_[^\}]*\}\]$} $text {}]
if {$kept eq $text} {
  error "the functional SDC holds no case analysis on a scan port to leave out"
}
set view_sdc $::env(HANDOFF_VIEW_LOG)/view_$corner.sdc
set target [open $view_sdc w]
puts -nonewline $target $kept
close $target
read_sdc $view_sdc
read_spef $::env(HANDOFF_SPEF)

# abstract
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# timing view
report_clock_latency
write_timing_model -library_name prm_top_$corner -cell_name prm_top $::env(HANDOFF_LIB)
