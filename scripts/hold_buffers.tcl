# hold buffers of a routed top, counted by the path that each one pads
set core_clock core_clk
set apb_clock apb_clk
set buffer_pattern {^(BUF|HB|DLY)}
set endpoint_list_length 5

# buffers that an earlier database already holds
set earlier {}
if {[info exists ::env(HOLD_BASE_DB)] && $::env(HOLD_BASE_DB) ne ""} {
  read_db $::env(HOLD_BASE_DB)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set earlier [$inst getName] 1
    }
  }
  ord::clear
}

read_db $::env(HOLD_TOP_DB)
set block [ord::get_db_block]

# cells with one signal input and one output: buffers, inverters, hold cells
set passes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    dict set passes [$master getName] \
      [expr {[$master getType] eq "CORE" && ![$master isSequential] && $inputs == 1 && $outputs == 1}]
  }
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock net, through buffers, inverters and clock gates
set clock_of {}
proc clock_port {net} {
  global clock_of passes
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $clock_of $net]} {
    return [dict get $clock_of $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict get $passes [$master getName]]} {
      set port [clock_port [[signal_iterm $inst 0] getNet]]
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    }
  }
  dict set clock_of $net $port
  return $port
}

proc register_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  clock_port [$clock getNet]
}

# Both walks count the logic levels that they pass and take buffers and
# inverters for free, so that the cells which an earlier repair added do not
# push a padded path behind its neighbours. Each returns {depth kind name
# clock} in the order found, nearest first.
proc startpoints {net} {
  global passes
  set found {}
  set seen {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    while {[llength $level]} {
      set level [lassign $level net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found [list $depth port [$bterm getName] ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
          lappend found [list $depth lane [$inst getName]/[[$iterm getMTerm] getName] ""]
        } elseif {[$master isSequential]} {
          lappend found [list $depth register [$inst getName] [register_clock $inst]]
        } elseif {[dict get $passes [$master getName]]} {
          lappend level [[signal_iterm $inst 0] getNet]
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set level $next
    incr depth
  }
  return $found
}

proc endpoints {net} {
  global passes
  set found {}
  set seen {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    while {[llength $level]} {
      set level [lassign $level net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list $depth port [$bterm getName] ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master getType] eq "BLOCK"} {
          lappend found [list $depth lane $pin ""]
        } elseif {[$master isSequential]} {
          lappend found [list $depth register $pin [register_clock $inst]]
        } elseif {[dict get $passes [$master getName]]} {
          lappend level [[signal_iterm $inst 1] getNet]
        } else {
          set output [signal_iterm $inst 1]
          if {$output ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
    incr depth
  }
  return $found
}

# class of one start and end, empty where a register has no known clock
proc path_class {start end} {
  global core_clock apb_clock
  lassign $start - start_kind start_name start_clock
  lassign $end - end_kind end_name end_clock
  if {($start_kind eq "register" && $start_clock eq "") || ($end_kind eq "register" && $end_clock eq "")} {
    return ""
  }
  if {($start_kind eq "port" && [string match apb_p* $start_name]) ||
      ($end_kind eq "port" && [string match apb_p* $end_name]) ||
      ($end_kind eq "register" && $end_clock eq $apb_clock)} {
    return APB
  }
  set from [dict get {port {input port} lane lane register {top register}} $start_kind]
  if {$start_kind eq "register" && $start_clock ne $core_clock} {
    set from "$start_clock register"
  }
  set to [dict get {port {output port} lane lane register {top register}} $end_kind]
  if {$end_kind eq "register" && $end_clock ne $core_clock} {
    set to "$end_clock register"
  }
  set plain {
    {input port to top register} {input ports}
    {top register to lane} {top to lane}
    {lane to top register} {lane to top}
    {lane to output port} {lane to top}
    {top register to top register} {top internal}
    {top register to output port} {output ports}
  }
  set name "$from to $to"
  if {[dict exists $plain $name]} {
    return [dict get $plain $name]
  }
  return $name
}

proc start_order {first second} {
  set rank {port 0 register 1 lane 2}
  set order [expr {[lindex $first 0] - [lindex $second 0]}]
  if {$order == 0} {
    set order [expr {[dict get $rank [lindex $first 1]] - [dict get $rank [lindex $second 1]]}]
  }
  return $order
}

# every class that a start and an end of the two cones can form
# Two classes can meet in one cone, for example where a port and a register
# feed one multiplexer. Such a buffer is counted once, in the class of its
# nearest start and end, and also as ambiguous.
proc cone_classes {starts ends} {
  set kinds {}
  foreach list [list $starts $ends] {
    set unique {}
    foreach point $list {
      lassign $point - kind name clock
      dict set unique [list $kind [string match apb_p* $name] $clock] $point
    }
    lappend kinds [dict values $unique]
  }
  set classes {}
  foreach start [lindex $kinds 0] {
    foreach end [lindex $kinds 1] {
      dict set classes [path_class $start $end] 1
    }
  }
  dict keys $classes
}

# classify
set classes {}
set added {}
set endpoints_of {}
set masters {}
set scan_count 0
set scan_inputs {}
set ambiguous {}
set unclassified {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {![regexp $buffer_pattern $master] || ![dict get $passes $master]} {
    lappend unclassified "$name is a $master, not a buffer"
    continue
  }
  set starts [startpoints [[signal_iterm $inst 0] getNet]]
  set ends [endpoints [[signal_iterm $inst 1] getNet]]
  if {![llength $starts] || ![llength $ends]} {
    lappend unclassified "$name has [llength $starts] startpoints and [llength $ends] endpoints"
    continue
  }
  # At equal depth a port is taken before a register and a register before
  # a lane pin. A port launches at the mean clock arrival with no
  # clock-to-output delay, and a lane pin adds the lane's own.
  set start [lindex [lsort -command start_order $starts] 0]
  set end [lindex [lsort -integer -index 0 $ends] 0]
  set class [path_class $start $end]
  if {$class eq ""} {
    lappend unclassified "$name pads [lindex $start 2] to [lindex $end 2], a register without a clock"
    continue
  }
  dict incr classes $class
  if {![dict exists $earlier $name]} {
    dict incr added $class
  }
  dict lappend endpoints_of $class [lindex $end 2]
  if {$class eq "input ports" && [regexp {^scan_(in|en)} [lindex $start 2]]} {
    incr scan_count
  }
  if {[regexp {/SI$} [lindex $end 2]]} {
    dict incr scan_inputs $class
  }
  if {[llength [cone_classes $starts $ends]] > 1} {
    dict incr ambiguous $class
  }
}

# report
set order {{input ports} {top to lane} {lane to top} {top internal} APB {output ports}}
foreach class [lsort [dict keys $classes]] {
  if {$class ni $order} {
    lappend order $class
  }
}
proc count {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
proc total {counts} {
  tcl::mathop::+ 0 {*}[dict values $counts]
}

foreach master [lsort [dict keys $masters]] {
  puts "hold master $master [dict get $masters $master]"
}
foreach class $order {
  puts "hold buffers $class [count $classes $class]"
  if {$class eq "input ports"} {
    puts "hold buffers input ports from scan_in and scan_en $scan_count"
  }
  puts "hold buffers $class into scan inputs [count $scan_inputs $class]"
}
puts "hold buffers unclassified [llength $unclassified]"
puts "hold buffers total [expr {[total $classes] + [llength $unclassified]}]"

# buffers whose cones reach more than one class
foreach class $order {
  puts "hold ambiguous $class [count $ambiguous $class]"
}
puts "hold ambiguous total [total $ambiguous]"

foreach class $order {
  if {![dict exists $endpoints_of $class]} {
    puts "hold endpoints $class 0"
    continue
  }
  set pins {}
  foreach pin [dict get $endpoints_of $class] {
    dict incr pins $pin
  }
  puts "hold endpoints $class [dict size $pins]"
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $pins]]
  foreach {pin buffers} [lrange $ranked 0 [expr {2 * $endpoint_list_length - 1}]] {
    puts "hold endpoint $class $pin $buffers"
  }
}

if {[info exists ::env(HOLD_BASE_DB)] && $::env(HOLD_BASE_DB) ne ""} {
  puts "hold base $::env(HOLD_BASE_DB) [dict size $earlier]"
  foreach class $order {
    puts "hold added $class [count $added $class]"
  }
  puts "hold added total [total $added]"
}

foreach line $unclassified {
  puts "hold unclassified $line"
}
if {[llength $unclassified]} {
  error "hold buffers: [llength $unclassified] buffers not classified"
}
puts "hold buffers: done"
