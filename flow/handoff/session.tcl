# one level, every corner in one session
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
read_db $::env(HANDOFF_ODB)
set_thread_count $::env(HANDOFF_THREADS)
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}
read_parasitics

# worst slack of every endpoint on a port path, by corner and delay
# Input paths are kept by their register endpoint and output paths by their
# port, so that both tables name the same paths.
proc write_port_slacks {file_name} {
  set inputs [all_inputs -no_clocks]
  set table [open $file_name w]
  set count 0
  foreach corner $::corners {
    foreach delay {max min} {
      foreach {side ports} [list -from $inputs -to [all_outputs]] {
        foreach path [find_timing_paths $side $ports -path_delay $delay -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1] {
          puts $table [format "%s %s %s %s %.3f" $corner $delay \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [expr {[$path slack] * 1e12}]]
          incr count
        }
      }
    }
  }
  close $table
  if {$count == 0} {
    error "no port path is timed"
  }
  puts "port paths: $count written to $file_name"
}
