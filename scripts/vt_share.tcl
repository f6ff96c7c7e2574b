#!/usr/bin/env tclsh
proc usage {} {
    puts stderr "usage: vt_share.tcl NETLIST \[-slvt_limit PERCENT\] \[-async_scope PATTERN\]"
    exit 2
}

if {[llength $argv] < 1 || [llength $argv] % 2 != 1} usage
set netlist [lindex $argv 0]
set options [dict merge {-slvt_limit 28 -async_scope {}} [lrange $argv 1 end]]
set slvt_limit [dict get $options -slvt_limit]
set async_scope [dict get $options -async_scope]

set handle [open $netlist]
set text [read $handle]
close $handle

# cell instances
set vt_names {L LVT R RVT SL SLVT}
set by_vt [dict create LVT 0 RVT 0 SLVT 0]
set flops [dict create]
set macros [dict create]
set faults {}
foreach {- cell instance} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+(\\\S+|\w[\w\[\]$]*)\s*\(} $text] {
    if {[regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $cell -> base suffix]} {
        dict incr by_vt [dict get $vt_names $suffix]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
            dict incr flops $base
        }
        if {[regexp {^(DFFHQx|DFFLQ|SDFL)} $base]} {
            lappend faults "$instance is a $cell, which has no positive-edge scan twin"
        }
        if {[regexp {^(DHL|DLL)} $base]} {
            lappend faults "$instance is a latch ($cell)"
        }
        if {[string match DFFASR* $base]} {
            set name [string trimleft $instance \\]
            if {$async_scope eq "" || ![string match $async_scope $name]} {
                lappend faults "$instance is an asynchronous-reset flop outside the reset synchronizers"
            }
        }
    } elseif {![string match *_ASAP7_* $cell]} {
        dict incr macros $cell
    }
}

# report
set total [tcl::mathop::+ {*}[dict values $by_vt]]
if {$total == 0} {
    puts stderr "$netlist: no standard cells found"
    exit 1
}
puts [format "%-8s %8s %7s" vt cells share]
dict for {vt count} $by_vt {
    puts [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts ""
puts [format "%-16s %8s" "sequential" cells]
foreach base [lsort [dict keys $flops]] {
    puts [format "%-16s %8d" $base [dict get $flops $base]]
}
puts ""
puts [format "%-16s %8s" macro instances]
foreach cell [lsort [dict keys $macros]] {
    puts [format "%-16s %8d" $cell [dict get $macros $cell]]
}

# limits
set slvt_share [expr {100.0 * [dict get $by_vt SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
    lappend faults [format "SLVT holds %.1f%% of the cells, over the limit of %s%%" $slvt_share $slvt_limit]
}
foreach fault [lrange $faults 0 19] {
    puts stderr "FAIL: $fault"
}
if {[llength $faults] > 20} {
    puts stderr "FAIL: and [expr {[llength $faults] - 20}] more"
}
exit [expr {[llength $faults] > 0}]
