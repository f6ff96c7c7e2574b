source [file join [file dirname [info script]] session.tcl]

# stand-alone constraints in a fresh session
read_sdc $::env(HANDOFF_OUT)
read_parasitics
set read_back $::env(HANDOFF_READ_BACK)
write_port_slacks $read_back

# same paths, same slacks
proc read_slacks {file_name} {
  set table [open $file_name]
  set slacks {}
  while {[gets $table line] >= 0} {
    if {[scan $line "%s %s %s %s %f" corner delay start end slack] != 5} {
      error "$file_name: unreadable line: $line"
    }
    dict set slacks [list $corner $delay $start $end] $slack
  }
  close $table
  return $slacks
}
set original [read_slacks $::env(HANDOFF_SLACK)]
set stand_alone [read_slacks $read_back]
set tolerance 0.01
set largest 0.0
set faults 0
dict for {key slack} $original {
  if {![dict exists $stand_alone $key]} {
    puts "missing from the stand-alone constraints: $key"
    incr faults
    continue
  }
  set difference [expr {abs([dict get $stand_alone $key] - $slack)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference > $tolerance} {
    puts [format "slack differs: %s %.3f ps against %.3f ps" $key [dict get $stand_alone $key] $slack]
    incr faults
  }
}
dict for {key slack} $stand_alone {
  if {![dict exists $original $key]} {
    puts "timed only by the stand-alone constraints: $key"
    incr faults
  }
}

# worst port slack by corner and delay
foreach corner $corners {
  foreach delay {max min} {
    set worst {}
    dict for {key slack} $stand_alone {
      if {[lrange $key 0 1] eq [list $corner $delay]} {
        lappend worst $slack
      }
    }
    puts [format "worst port slack %s %s: %.1f ps over %d paths" $corner $delay \
      [tcl::mathfunc::min {*}$worst] [llength $worst]]
  }
}
puts [format "port paths: %d compared, %d differ, largest difference %.3f ps" \
  [dict size $original] $faults $largest]
if {$faults > 0} {
  puts "stand-alone constraints: FAIL"
  exit 1
}
puts "stand-alone constraints: passed"
