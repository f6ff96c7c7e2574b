#!/usr/bin/env tclsh
proc usage {} {
    puts stderr "usage: check_macros.tcl -masters {MASTER ...} -count N FROZEN.def ECO.def"
    exit 2
}

if {[llength $argv] != 6 || [lindex $argv 0] ne "-masters" || [lindex $argv 2] ne "-count"} usage
lassign $argv - masters - count frozen eco

# macros of one DEF
# Returns a dict of instance name and {master x y orientation}, with x and y
# in um.
proc def_macros {path masters} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
        error "$path has no UNITS line"
    }
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        error "$path has no COMPONENTS section"
    }
    set macros {}
    foreach statement [split [string range $text [string first "\n" $text [expr {$start + 1}]] $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} continue
        if {$master ni $masters} continue
        if {![regexp {\+\s+(FIXED|PLACED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> - x y orient]} {
            error "$path: $name is not placed"
        }
        dict set macros $name [list $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
    }
    return $macros
}

set reference [def_macros $frozen $masters]
set design [def_macros $eco $masters]
set faults {}
if {[dict size $reference] != $count} {
    lappend faults "$frozen holds [dict size $reference] macros, not $count"
}
dict for {name place} $reference {
    if {![dict exists $design $name]} {
        lappend faults "$name is missing"
    } elseif {[dict get $design $name] ne $place} {
        lappend faults "$name moved from {$place} to {[dict get $design $name]}"
    }
}
dict for {name place} $design {
    if {![dict exists $reference $name]} {
        lappend faults "$name is new, at {$place}"
    }
}

foreach fault $faults {
    puts "macros: FAIL, $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "macros: passed, [dict size $design] macros with the frozen name, master, place and orientation"
