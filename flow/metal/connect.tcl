source [file join [file dirname [info script]] .. top settings.tcl]

read_db $::env(METAL_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top scenes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of the routed base
read_spef $::env(METAL_START_SPEF)
read_constraints
puts "metal: timing before the change"
report_scenes $top_scenes
# worst slack of one scene, over its path groups
proc scene_worst {scene path_delay} {
  with_output_to_variable text {report_checks -path_delay $path_delay -scenes $scene -format end -group_path_count 1}
  set worst ""
  foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "metal: no timed path in scene $scene"
  }
  return $worst
}
foreach scene $top_scenes {
  puts [format "metal: before %s setup %.1f ps hold %.1f ps" $scene [scene_worst $scene max] [scene_worst $scene min]]
}

# anchors
# Registers keep their RTL names and ports keep theirs, so the change finds
# its logic by them. Every flip-flop has only QN.
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is open"
  }
  return $net
}

# a port's net, behind the buffers that it alone drives
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [pin_net $inst Y]
  }
  return $net
}

set signals {}
for {set bit 2} {$bit < 12} {incr bit} {
  dict set signals address$bit [port_net "apb_paddr\[$bit\]"]
}
dict set signals write [port_net apb_pwrite]
dict set signals select [port_net apb_psel]
dict set signals enable [port_net apb_penable]
dict set signals data2 [port_net "apb_pwdata\[2\]"]
dict set signals reset_n [pin_net [find_one {u_apb_reset_sync.rst_out_n*}] QN]
dict set signals commit_held_n [pin_net [find_one {u_apb_regs.commit_held*}] QN]
dict set signals request_n [pin_net [find_one {u_cfg_cdc.cfg_req*}] QN]
dict set signals acknowledge_n [pin_net [find_one {u_cfg_cdc.u_cfg_ack_sync.q*}] QN]
dict set signals loaded_n [pin_net [find_one {u_cfg_cdc.u_loaded_sync.q*}] QN]

# next-state nets of the registers that change, taken off their D pins
set targets [dict create \
  error_held [find_one {u_apb_regs.error_held*}] \
  read0 [find_one {u_apb_regs.apb_prdata\[0\]*}] \
  read1 [find_one {u_apb_regs.apb_prdata\[1\]*}] \
  read2 [find_one {u_apb_regs.apb_prdata\[2\]*}]]
dict for {name inst} $targets {
  dict set signals ${name}_old [pin_net $inst D]
}

# the change
# Gates in dependence order: name, kind, inputs, output. A name ending in _d
# goes to the D pin of its register. refused_n is the new register's QN.
set gates {
  address_11_10 nor2 {address11 address10}
  address_9_8 nor2 {address9 address8}
  address_7_6 nor2 {address7 address6}
  address_5_4 nor2 {address5 address4}
  address_high_n nand2 {address_11_10 address_9_8}
  address_low_n nand2 {address_7_6 address_5_4}
  global_space nor2 {address_high_n address_low_n}
  global_3_n nand2 {global_space address3}
  status_space nor2 {global_3_n address2}
  status_write_n nand2 {status_space write}
  reset inv_small {reset_n}
  enable_in_run_n nand2 {enable reset}
  decode_load_n nand2 {select enable_in_run_n}
  error_held_new_n nand2 {error_held_old status_write_n}
  error_held_d inv_small {error_held_new_n}
  status_write_load nor2 {status_write_n decode_load_n}
  request_or_acknowledge nand2 {request_n acknowledge_n}
  pending_n nor2 {request_or_acknowledge loaded_n}
  pending inv_small {pending_n}
  read0_new_n aoi22 {read0_old read0_old status_write_load pending}
  read0_d inv_small {read0_new_n}
  core_ready inv_small {loaded_n}
  read1_new_n aoi22 {read1_old read1_old status_write_load core_ready}
  read1_d inv_small {read1_new_n}
  status_space_n inv_small {status_space}
  status_load nor2 {status_space_n decode_load_n}
  refused inv_small {refused_n}
  read2_new_n aoi22 {read2_old read2_old status_load refused}
  read2_d inv_small {read2_new_n}
  select_n inv_small {select}
  access nor2 {select_n enable_in_run_n}
  access_pending_n nand2 {access pending}
  refuse nor2 {access_pending_n commit_held_n}
  access_data2_n nand2 {access data2}
  status_clear nor2 {access_data2_n status_write_n}
  refused_hold nor2 {refused_n status_clear}
  refused_next_n aoi22 {refuse reset refused_hold reset}
  refused_d inv_small {refused_next_n}
}
set pins {
  nand2 {A B} nor2 {A B} inv_small {A} aoi22 {A1 A2 B1 B2}
}

# free spares
# A spare gate is free while every input sits on a tie net of its island and
# its output is open. A spare flip-flop is free while D is tied, since its
# clock, scan pins and QN belong to the tree and its chain.
proc spare_free {inst} {
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && !$flop} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# the clock port behind a net, through buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# centre of a net's cell pins, where its wire already runs
proc net_place {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "metal: net [$net getName] has no cell pins"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# where a net is driven: its driving cell, or its port
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+[0-9]+)_([a-z_0-9]+)_([0-9]+)$} [$inst getName] -> island kind index] &&
      $kind ne "tie" && [spare_free $inst]} {
    dict lappend free $kind $inst
  }
}

# The register-file islands serve first, since the change lies in the
# register file, and the others only once they run out.
proc take_spare {kind place {anywhere 0}} {
  global free
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "metal: no free $kind spare left"
  }
  set candidates [lsearch -all -inline -glob [lmap inst [dict get $free $kind] {$inst getName}] spare_r*]
  if {[llength $candidates] && !$anywhere} {
    set candidates [lmap name $candidates {[ord::get_db_block] findInst $name}]
  } else {
    set candidates [dict get $free $kind]
  }
  set best ""
  foreach inst $candidates {
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}

# the kind, of those given, whose nearest free spare is nearest, the first
# kind winning within one site row of length
proc nearest_kind {kinds place} {
  global free
  set best ""
  foreach kind $kinds {
    foreach inst [dict get $free $kind] {
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best eq "" || $distance < $best_distance - 5000} {
        set best $kind
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal: no free spare of $kinds left"
  }
  return $best
}

# pin changes on held nets and cells
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
  }
}

source [file join [file dirname [info script]] .. update incremental.tcl]
set before [eco_net_signatures $block]
global_route -start_incremental

# the new register
# The free spare flip-flop on the APB clock nearest the held commit flag.
set commit_held [find_one {u_apb_regs.commit_held*}]
set flops {}
foreach inst [dict get $free flop] {
  if {[clock_root [pin_net $inst CLK]] eq "apb_clk"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "metal: no free spare flip-flop on apb_clk"
}
set other_flops [lsearch -all -inline -not -regexp [dict get $free flop] [join [lmap inst $flops {$inst getName}] |]]
dict set free flop $flops
set refused_flop [take_spare flop [inst_center $commit_held]]
dict set free flop [concat [dict get $free flop] $other_flops]
# QN already drives the next flop of its chain, and now the logic as well.
dict set signals refused_n [pin_net $refused_flop QN]
puts "metal: commit_refused is [$refused_flop getName]"

set used [dict create flop 1]
set cells [list $refused_flop]

# gates
# The APB inputs and the APB reset enter at the west end, and the registers
# that change sit by the register file. A gate fed only from the west end is
# placed by its inputs' drivers, so the decode and access terms are formed
# there. Any other gate is placed by its inputs from the register file and
# by its register, and takes the west terms over a tapped wire.
set west {}
foreach signal [dict keys $signals] {
  dict set west $signal [expr {[regexp {^(address[0-9]+|write|select|enable|data2|reset_n)$} $signal]}]
}
foreach {name kind inputs} $gates {
  set target ""
  if {[string match *_d $name]} {
    set target [expr {$name eq "refused_d" ? $refused_flop : [dict get $targets [string range $name 0 end-2]]}]
  }
  set from_west [expr {$target eq ""}]
  foreach input $inputs {
    if {![dict get $west $input]} {
      set from_west 0
    }
  }
  dict set west $name $from_west
  set places {}
  foreach input $inputs {
    if {$from_west || ![dict get $west $input]} {
      lappend places [driver_place [dict get $signals $input]]
    }
  }
  if {$target ne ""} {
    lappend places [inst_center $target]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set inst [take_spare $kind [list $x $y] 1]
  lappend cells $inst
  puts [format "metal: %-24s %-26s at x %6.1f um, y %5.1f um" $name [$inst getName] \
    [expr {[lindex [inst_center $inst] 0] / double($dbu)}] [expr {[lindex [inst_center $inst] 1] / double($dbu)}]]
  dict incr used $kind

  foreach pin [dict get $pins $kind] input $inputs {
    reconnect [$inst findITerm $pin] [dict get $signals $input]
  }
  set net [odb::dbNet_create $block metal_$name]
  reconnect [$inst findITerm Y] $net
  dict set signals $name $net
  if {$target ne ""} {
    reconnect [$target findITerm D] $net
  }
  $inst setDoNotTouch 1
}

# taps
# A net whose new loads lie beyond the reach from its driver takes them
# through a spare buffer next to the driver, large ones first, so that no
# weak driver, a hold buffer or a x1 spare, meets a long added wire. At
# twice the reach, a x1 gate 74 um from a new load still gave 479 ps of
# slew at SS.
set tap_limit [expr {$spare_reach * $dbu}]
foreach signal [lsort [dict keys $signals]] {
  set net [dict get $signals $signal]
  set driver [driver_place $net]
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $cells $inst] < 0 || [$iterm isOutputSignal]} continue
    lassign [inst_center $inst] x y
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > $tap_limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set kind [nearest_kind {buf_large buf_small} $driver]
  set buffer [take_spare $kind $driver 1]
  lappend cells $buffer
  dict incr used $kind
  set tap [odb::dbNet_create $block metal_${signal}_tap]
  foreach iterm $far {
    reconnect $iterm $tap
  }
  reconnect [$buffer findITerm A] $net
  reconnect [$buffer findITerm Y] $tap
  $buffer setDoNotTouch 1
  puts [format "metal: tap %-21s %-26s at x %6.1f um for %d loads" $signal [$buffer getName] \
    [expr {[lindex [inst_center $buffer] 0] / double($dbu)}] [llength $far]]
}

# metal revision 1
# Bit 0 moves from its tie-low cell to the tie-high cell beside it.
set bit_low [find_one {u_apb_regs.g_metal\[0\].u_bit.u_tie_low}]
set bit_high [find_one {u_apb_regs.g_metal\[0\].u_bit.u_tie_high}]
set bit_net [pin_net $bit_low L]
reconnect [$bit_low findITerm L] NULL
reconnect [$bit_high findITerm H] $bit_net
$bit_low setDoNotTouch 1
$bit_high setDoNotTouch 1

dict for {kind count} $used {
  puts "metal: used $count $kind"
}
puts "metal: [llength $cells] spare cells used"

# incremental route
set rerouted [eco_reroute $block $before $::env(METAL_BUILD)/route_drc.rpt $::env(METAL_BUILD)/route_antenna.rpt]
set record [open $::env(METAL_BUILD)/changes.txt w]
foreach inst $cells {
  puts $record "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $rerouted] {
  puts $record "net $name"
}
close $record

# supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(METAL_BUILD)/final_$net.rpt
}

write_db $::env(METAL_BUILD)/final.odb
write_def $::env(METAL_BUILD)/final.def

# extracted timing, both modes
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(METAL_BUILD)/final.spef
read_spef $::env(METAL_BUILD)/final.spef
read_constraints
puts "metal: timing after the change"
report_scenes $top_scenes
foreach scene $top_scenes {
  puts [format "metal: after %s setup %.1f ps hold %.1f ps" $scene [scene_worst $scene max] [scene_worst $scene min]]
}
report_checks -path_delay max -through [get_pins -of_objects [get_nets metal_*]] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_nets metal_*]] -format end -group_path_count 5
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $electrical
set misses [regexp -all {VIOLATED} $electrical]
if {$misses} {
  error "metal: $misses slew, load or fanout misses after the change"
}
