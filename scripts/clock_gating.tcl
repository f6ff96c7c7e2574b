# clock source of every clocked instance of a routed level, walking back
# from its clock pin through buffers and inverters to a clock gate or port
read_db $::env(GATING_DB)
set block [ord::get_db_block]
set level [$block getName]

set flop_pattern {^(DFF|SDF|ASYNC_DFF)}
set gate_pattern {^ICG}
set buffer_pattern {^(BUF|HB)}
set inverter_pattern {^(INV|CKINV)}

set faults {}
set kind_of {}
set source_of {}

# source of a clock net: the nearest clock gate, or the input port
# Every buffer and inverter passed on the way is recorded with the source
# it leads back to.
proc clock_source {net} {
  global kind_of source_of buffer_pattern inverter_pattern gate_pattern
  set passed {}
  set source ""
  for {set step 0} {$step < 200} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {$driver ne ""} {
          error "[$net getName] has more than one driver"
        }
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source "port:[$bterm getName]"
        }
      }
      if {$source eq ""} {
        error "[$net getName] has neither a driver nor an input port"
      }
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $source_of $name] && [dict get $kind_of $name] in {buffer inverter}} {
      set source [dict get $source_of $name]
      break
    }
    if {[regexp $gate_pattern $master]} {
      set source $name
      break
    }
    if {[regexp $buffer_pattern $master]} {
      set kind buffer
    } elseif {[regexp $inverter_pattern $master]} {
      set kind inverter
    } else {
      error "[$net getName] is driven by $name, a $master, which is neither a buffer, an inverter nor a clock gate"
    }
    lappend passed $name $kind
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "$name has [llength $inputs] connected inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$source eq ""} {
    error "[$net getName] leads through 200 buffers without a source"
  }
  foreach {name kind} $passed {
    dict set kind_of $name $kind
    dict set source_of $name $source
  }
  return $source
}

# clock pin of each sequential instance
set clocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} {
      lappend faults "$name ($master_name) has [llength $pins] clock pins"
      continue
    }
    lappend clocked $inst macro [lindex $pins 0]
  } elseif {[$master isSequential]} {
    if {[regexp $gate_pattern $master_name]} {
      set kind gate
    } elseif {[regexp $flop_pattern $master_name]} {
      set kind flop
    } else {
      lappend faults "$name is a $master_name, neither a flip-flop nor a clock gate"
      continue
    }
    lappend clocked $inst $kind [$inst findITerm CLK]
  }
}

foreach {inst kind pin} $clocked {
  set name [$inst getName]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    lappend faults "$name has no clock net"
    continue
  }
  if {[catch {clock_source [$pin getNet]} source]} {
    lappend faults "$name: $source"
    continue
  }
  dict set kind_of $name $kind
  dict set source_of $name $source
}

# table and counts
set out [open $::env(GATING_TSV) w]
puts $out "instance\tcell\tkind\tclock"
set count {flop 0 gate 0 macro 0 buffer 0 inverter 0}
set behind {flop 0 gate 0 macro 0}
set ports {}
dict for {name kind} $kind_of {
  set source [dict get $source_of $name]
  set master [[[$block findInst $name] getMaster] getName]
  puts $out [join [list [string map {\\ {}} $name] $master $kind [string map {\\ {}} $source]] \t]
  dict incr count $kind
  if {$kind in {buffer inverter}} continue
  if {[string match port:* $source]} {
    dict incr ports [string range $source 5 end]
  } else {
    dict incr behind $kind
  }
}
close $out

set flops [dict get $count flop]
set gated [dict get $behind flop]
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "clock gating %s: %d clock gates, %d flip-flops, %d behind a gate (%.1f%%), %d macros (%d behind a gate), %d clock buffers and inverters" \
  $level [dict get $count gate] $flops $gated $share [dict get $count macro] [dict get $behind macro] \
  [expr {[dict get $count buffer] + [dict get $count inverter]}]]
dict for {port taken} $ports {
  puts "clock gating $level: $taken flip-flops, gates and macros on port $port directly"
}

# placement of the RTL gates against the cells they clock
# Places are those of the clock pins.
set dbu [$block getDbUnitsPerMicron]
set sinks {}
foreach {inst kind pin} $clocked {
  set name [$inst getName]
  if {![dict exists $source_of $name]} continue
  set source [dict get $source_of $name]
  if {![string match *_gate.u_icg $source]} continue
  lassign [$pin getAvgXY] - x y
  dict lappend sinks $source [list $x $y]
}
dict for {gate points} $sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set center_x [expr {$sum_x / [llength $points]}]
  set center_y [expr {$sum_y / [llength $points]}]
  set spread 0.0
  foreach point $points {
    set spread [expr {$spread + abs([lindex $point 0] - $center_x) + abs([lindex $point 1] - $center_y)}]
  }
  lassign [[[$block findInst $gate] findITerm GCLK] getAvgXY] - gate_x gate_y
  puts [format "clock gating %s: %s clocks %d cells, %.1f um from their center, which lies %.1f um from them on average" \
    $level [string map {\\ {}} $gate] [llength $points] \
    [expr {(abs($gate_x - $center_x) + abs($gate_y - $center_y)) / $dbu}] \
    [expr {$spread / [llength $points] / $dbu}]]
}

if {$flops == 0} {
  lappend faults "no flip-flop found"
}
foreach fault $faults {
  puts "clock gating: FAIL, $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "clock gating: passed"
