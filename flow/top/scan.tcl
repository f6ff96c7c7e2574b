source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views.tcl]
set_thread_count $::env(TOP_THREADS)

read_db $::env(TOP_BUILD)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet $top_scan_enable]
if {$enable eq "NULL"} {
  error "scan: no net $top_scan_enable"
}

# scan flops
# SDFHx<n> keeps the pins, drive and QN of DFFHQNx<n> and adds SI and SE.
# With SE low it captures D as the plain flop does. The kit has no scan flop
# with an asynchronous reset, so the reset synchronizers' flops stay as they
# are and never join a chain.
set swapped 0
set kept {}
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  if {[string match ICGx* $master_name]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable} {
      $test_enable disconnect
      $test_enable connect $enable
    }
    incr gates
    continue
  }
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    set cell [get_lib_cells -quiet */$master_name]
    if {$cell ne "" && [get_property $cell is_sequential] && ![string match SDFH* $master_name]} {
      error "scan: $name ($master_name) has no scan twin"
    }
    continue
  }

  set twin [$db findMaster SDFHx${drive}_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, $gates clock gates on $top_scan_enable, [llength $kept] asynchronous flops kept"
foreach name $kept {
  puts "scan: kept $name"
}

write_db $::env(TOP_BUILD)/scan.odb
