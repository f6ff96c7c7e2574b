# scan_en tree figures of one routed level in shift mode, one corner a run
set corner $::env(SE_CORNER)
read_db $::env(SE_DB)
foreach lib $::env(SE_LIBS) {
  read_liberty $lib
}
read_spef $::env(SE_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SE_SDC)
set_propagated_clock [all_clocks]

# endpoints and slack
set port [get_ports scan_en]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  error "scan_en: no timed path from the port"
}
set worst 1e30
foreach path $paths {
  set worst [expr {min($worst, [$path slack])}]
}

# arrival at the endpoints and slew over the tree
# The tree is walked from the port through its buffers and inverters.
set earliest 1e30
set latest -1e30
set slowest 0.0
set slowest_pin none
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
  }
}
set port_early [get_property $port arrival_min_rise]
set port_late [get_property $port arrival_max_rise]
puts [format "scan_en %s %s: %d endpoints, worst %s slack %.1f ps, tree delay %.1f to %.1f ps from the pin, slew at most %.1f ps at %s" \
  $::env(SE_LEVEL) $corner [llength $paths] [expr {$delay eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}] \
  [expr {$earliest - $port_early}] [expr {$latest - $port_late}] $slowest $slowest_pin]
