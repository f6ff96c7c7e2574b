# withdrawn cells and their replacements
# Every output of a withdrawn cell has two gates: one that drives it, and one
# that drives its complement in place of a lone inverter behind it. Gates list
# their inputs as pin and signal, where a signal is a pin of the withdrawn
# cell or a shared gate's label. Only the sizes that the flow allows are used.
set eco_cell_suffix _ASAP7_75t_
set eco_fold_inverter {^INVx[0-9]+_ASAP7_75t_}

dict set eco_mapping FAx1 shared {half XOR2x2 {A A B B}}
dict set eco_mapping FAx1 outputs {
  CON {{carry AOI22x1 {A1 A A2 B B1 CI B2 half}} {carry AO22x1 {A1 A A2 B B1 CI B2 half}}}
  SN {{sum XNOR2x2 {A half B CI}} {sum XOR2x2 {A half B CI}}}
}
dict set eco_mapping HAxp5 shared {}
dict set eco_mapping HAxp5 outputs {
  CON {{carry NAND2x1 {A A B B}} {carry AND2x2 {A A B B}}}
  SN {{sum XNOR2x2 {A A B B}} {sum XOR2x2 {A A B B}}}
}
dict set eco_mapping MAJIxp5 shared {half XOR2x2 {A A B B}}
dict set eco_mapping MAJIxp5 outputs {
  Y {{majority AOI22x1 {A1 A A2 B B1 C B2 half}} {majority AO222x2 {A1 A A2 B B1 A B2 C C1 B C2 C}}}
}
# A majority gate becomes two levels of NAND and OAI, faster than one AO222
# on the rotator's chains of them.
foreach cell {MAJx2 MAJx3} {
  dict set eco_mapping $cell shared {pair NAND2x1 {A A B B} carry OAI21x1 {A1 A A2 B B C}}
  dict set eco_mapping $cell outputs {
    Y {{majority NAND2x1 {A pair B carry}} {majority AND2x2 {A pair B carry}}}
  }
}
# same footprint and pins, so the cell is swapped in place and keeps its wires
dict set eco_mapping INVxp33 swap INVx1

# Liberty functions
# Returns a dict of cell, pin and {direction function} for the cells whose
# names match the pattern.
proc eco_liberty_pins {paths pattern} {
  set result {}
  foreach path $paths {
    set file [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $file
    }
    fconfigure $file -translation auto -encoding iso8859-1
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell [expr {[regexp $pattern $name] ? $name : ""}]
        set pin ""
      } elseif {$cell eq ""} {
        continue
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set result $cell $pin direction $direction
      } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
        dict set result $cell $pin function $function
      }
    }
    close $file
  }
  return $result
}

# value of a Liberty function, with the inputs in the array named
proc eco_evaluate {function values} {
  upvar 1 $values value
  # Liberty binds ^ tighter than * and +, which the Tcl operators don't
  if {![regexp {^[A-Za-z0-9_ ()!*+^]+$} $function] || ([string match {*^*} $function] && [regexp {[*+]} $function])} {
    error "mapping: cannot read the function \"$function\""
  }
  set text [string map {* & + |} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$value(&)} text
  return [expr "($text) & 1"]
}

# output function of a new gate on the signals given
proc eco_gate_value {new cell inputs signals} {
  upvar 1 $signals signal
  set outputs {}
  set pins {}
  dict for {pin attributes} [dict get $new $cell] {
    if {[dict get $attributes direction] eq "output"} {
      lappend outputs [dict get $attributes function]
    } else {
      lappend pins $pin
    }
  }
  if {[llength $outputs] != 1 || [lsort $pins] ne [lsort [dict keys $inputs]]} {
    error "mapping: $cell has pins [lsort $pins], the mapping uses [lsort [dict keys $inputs]]"
  }
  foreach {pin name} $inputs {
    set value($pin) $signal($name)
  }
  return [eco_evaluate [lindex $outputs 0] value]
}

# truth-table proof of every replacement
# Each output of every withdrawn cell, in each Vt, is compared over all input
# values with its replacement and with the complement gate, both read from the
# updated Liberty. The inverters that a complement gate replaces are proved to
# be inverters as well.
proc eco_prove_mapping {old_libs new_libs vts} {
  global eco_mapping eco_cell_suffix eco_fold_inverter
  set old_cells {}
  set new_cells {}
  dict for {base entry} $eco_mapping {
    foreach vt $vts {
      lappend old_cells $base$eco_cell_suffix$vt
      if {[dict exists $entry swap]} {
        lappend new_cells [dict get $entry swap]$eco_cell_suffix$vt
        continue
      }
      foreach {label cell inputs} [dict get $entry shared] {
        lappend new_cells $cell$eco_cell_suffix$vt
      }
      dict for {output gates} [dict get $entry outputs] {
        foreach gate $gates {
          if {[llength $gate]} {
            lappend new_cells [lindex $gate 1]$eco_cell_suffix$vt
          }
        }
      }
    }
  }
  set new_cells [lsort -unique $new_cells]
  set old [eco_liberty_pins $old_libs "^([join $old_cells |])\$"]
  set new [eco_liberty_pins $new_libs "^([join $new_cells |])\$|$eco_fold_inverter"]
  foreach cell $old_cells {
    if {![dict exists $old $cell]} {
      error "mapping: $cell is not in the installed Liberty"
    }
    if {[dict exists $new $cell]} {
      error "mapping: the withdrawn cell $cell is still in the updated Liberty"
    }
  }
  foreach cell $new_cells {
    if {![dict exists $new $cell]} {
      error "mapping: $cell is not in the updated Liberty"
    }
  }

  set proved 0
  dict for {base entry} $eco_mapping {
    foreach vt $vts {
      set cell $base$eco_cell_suffix$vt
      set inputs {}
      set outputs {}
      dict for {pin attributes} [dict get $old $cell] {
        if {[dict get $attributes direction] eq "input"} {
          lappend inputs $pin
        } elseif {[dict get $attributes direction] eq "output"} {
          dict set outputs $pin [dict get $attributes function]
        }
      }
      for {set word 0} {$word < (1 << [llength $inputs])} {incr word} {
        array unset signal
        foreach pin $inputs {
          set signal($pin) [expr {($word >> [lsearch $inputs $pin]) & 1}]
        }
        if {[dict exists $entry swap]} {
          set new_cell [dict get $entry swap]$eco_cell_suffix$vt
          dict for {output function} $outputs {
            set want [eco_evaluate $function signal]
            if {[eco_gate_value $new $new_cell [list A A] signal] != $want} {
              error "mapping: $new_cell differs from $cell at $inputs = $word"
            }
          }
          continue
        }
        foreach {label shared_cell shared_inputs} [dict get $entry shared] {
          set signal($label) [eco_gate_value $new $shared_cell$eco_cell_suffix$vt $shared_inputs signal]
        }
        dict for {output function} $outputs {
          set want [eco_evaluate $function signal]
          lassign [dict get $entry outputs $output] direct complement
          if {[eco_gate_value $new [lindex $direct 1]$eco_cell_suffix$vt [lindex $direct 2] signal] != $want} {
            error "mapping: $cell $output differs from [lindex $direct 1] at $inputs = $word"
          }
          if {[llength $complement] &&
              [eco_gate_value $new [lindex $complement 1]$eco_cell_suffix$vt [lindex $complement 2] signal] == $want} {
            error "mapping: $cell $output is not the complement of [lindex $complement 1] at $inputs = $word"
          }
        }
      }
      incr proved
    }
  }

  # inverters that may be folded
  set inverters 0
  dict for {cell pins} $new {
    if {![regexp $eco_fold_inverter $cell]} continue
    foreach bit {0 1} {
      set signal(A) $bit
      if {[eco_evaluate [dict get $pins Y function] signal] == $bit} {
        error "mapping: $cell is no inverter"
      }
    }
    incr inverters
  }
  puts "mapping: $proved replacements and $inverters inverters proved by truth table"
}

# pins of a swapped cell
# The new master must have the old one's size, and every pin shape of the old
# one inside a shape of the same pin and layer, so that the wires still land.
proc eco_check_swap {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "mapping: [$new getName] differs from [$old getName] in size"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      error "mapping: [$new getName] has no pin [$mterm getName]"
    }
    set boxes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set inside 0
        foreach shape $boxes {
          lassign $shape shape_layer x0 y0 x1 y1
          if {$shape_layer eq $layer && [$box xMin] >= $x0 && [$box yMin] >= $y0
              && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          error "mapping: pin [$mterm getName] of [$old getName] is not inside that of [$new getName]"
        }
      }
    }
  }
}

# replacement in the database
# Swaps keep the cell and its wires. Other gates of a placed cell start at its
# origin and are legalized later. kinds is swap, replace or both. Returns
# counts by old master, new masters and folded inverters, and the names of the
# cells added, removed and swapped.
proc eco_replace_withdrawn {block prefix {kinds {swap replace}}} {
  global eco_mapping eco_cell_suffix eco_fold_inverter
  set db [ord::get_db]
  set pattern "^([join [dict keys $eco_mapping] |])$eco_cell_suffix\(\\w+)\$"
  set withdrawn {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend withdrawn [list [[$inst getMaster] getName] $inst]
    }
  }
  set result [dict create replaced {} added_masters {} added {} removed {} swapped {} folded 0]
  set index 0

  foreach pair $withdrawn {
    lassign $pair master_name inst
    regexp $pattern $master_name -> base vt
    set entry [dict get $eco_mapping $base]
    set kind [expr {[dict exists $entry swap] ? "swap" : "replace"}]
    if {$kind ni $kinds} continue
    dict update result replaced replaced {
      dict incr replaced $master_name
    }
    if {$kind eq "swap"} {
      set master [$db findMaster [dict get $entry swap]$eco_cell_suffix$vt]
      if {$master eq "NULL"} {
        error "mapping: no master [dict get $entry swap]$eco_cell_suffix$vt"
      }
      eco_check_swap [$inst getMaster] $master
      if {![$inst swapMaster $master]} {
        error "mapping: cannot swap [$inst getName] to [$master getName]"
      }
      dict lappend result swapped [$inst getName]
      continue
    }

    # nets of the old cell
    set signal {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      dict set signal [[$iterm getMTerm] getName] [$iterm getNet]
    }

    # outputs in use, and lone inverters behind them
    set drives {}
    set doomed [list $inst]
    set dead_nets {}
    dict for {output gates} [dict get $entry outputs] {
      set net [dict get $signal $output]
      if {$net eq "NULL"} continue
      set sinks [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $output]]
      if {![llength $sinks] && ![llength [$net getBTerms]]} {
        lappend dead_nets $net
        continue
      }
      lassign $gates direct complement
      set inverter [[lindex $sinks 0] getInst]
      if {[llength $complement] && [llength $sinks] == 1 && ![llength [$net getBTerms]]
          && [regexp $eco_fold_inverter [[$inverter getMaster] getName]] && ![$inverter isDoNotTouch]} {
        set folded [[$inverter findITerm Y] getNet]
        if {$folded ne "NULL" && ![llength [$folded getBTerms]]} {
          dict set drives $output [list $complement $folded]
          lappend doomed $inverter
          lappend dead_nets $net
          dict incr result folded
          dict lappend result removed [$inverter getName]
          continue
        }
      }
      dict set drives $output [list $direct $net]
    }

    # shared gates that the used outputs read
    set gates {}
    set shared [dict get $entry shared]
    dict for {output drive} $drives {
      foreach {pin name} [lindex $drive 0 2] {
        set position [lsearch -exact $shared $name]
        if {$position >= 0 && $position % 3 == 0 && ![dict exists $gates $name]} {
          dict set gates $name [list [lrange $shared $position [expr {$position + 2}]] ""]
        }
      }
    }
    dict for {output drive} $drives {
      dict set gates $output $drive
    }

    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    dict lappend result removed [$inst getName]
    foreach cell $doomed {
      odb::dbInst_destroy $cell
    }
    foreach net $dead_nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }

    # new gates, shared ones first
    set x [lindex $location 0]
    dict for {label gate} $gates {
      lassign $gate definition net
      lassign $definition gate_label cell inputs
      set master [$db findMaster $cell$eco_cell_suffix$vt]
      if {$master eq "NULL"} {
        error "mapping: no master $cell$eco_cell_suffix$vt"
      }
      set name $prefix[incr index]
      set new [odb::dbInst_create $block $master $name]
      if {$placed} {
        $new setOrient $orient
        $new setLocation $x [lindex $location 1]
        $new setPlacementStatus PLACED
      }
      set x [expr {$x + [$master getWidth]}]
      if {$net eq ""} {
        set net [odb::dbNet_create $block ${name}_$label]
        dict set signal $label $net
      }
      [$new findITerm Y] connect $net
      foreach {pin source} $inputs {
        set source_net [dict get $signal $source]
        if {$source_net eq "NULL"} {
          error "mapping: [dict get $result removed] left input $source open"
        }
        [$new findITerm $pin] connect $source_net
      }
      dict lappend result added $name
      dict update result added_masters added_masters {
        dict incr added_masters [$master getName]
      }
    }
  }
  return $result
}
