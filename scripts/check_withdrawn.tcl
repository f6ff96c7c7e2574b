#!/usr/bin/env tclsh
proc usage {} {
    puts stderr "usage: check_withdrawn.tcl -withdrawn {CELL ...} NETLIST ..."
    exit 2
}

if {[llength $argv] < 3 || [lindex $argv 0] ne "-withdrawn"} usage
set withdrawn [lindex $argv 1]
set files [lrange $argv 2 end]
set pattern "^([join $withdrawn |])_ASAP7_75t_\\w+\$"

# cells of one netlist
# A Verilog netlist gives the cell of every instance statement, a DEF the
# master of every component. Either must hold at least one standard cell.
proc netlist_cells {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set cells {}
    if {[string match *.def $path]} {
        set start [string first "\nCOMPONENTS " $text]
        set end [string first "\nEND COMPONENTS" $text]
        if {$start < 0 || $end < $start} {
            error "$path has no COMPONENTS section"
        }
        foreach {- name cell} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} [string range $text $start $end]] {
            lappend cells $name $cell
        }
    } else {
        foreach {- cell name} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+(\\\S+|\w[\w\[\]$.]*)\s*\(} $text] {
            lappend cells $name $cell
        }
    }
    return $cells
}

set found 0
foreach path $files {
    if {![file readable $path]} {
        puts "withdrawn: FAIL, $path is missing"
        incr found
        continue
    }
    set count 0
    set kit 0
    set bad {}
    foreach {name cell} [netlist_cells $path] {
        incr count
        if {[string match *_ASAP7_75t_* $cell]} {
            incr kit
        }
        if {[regexp $pattern $cell]} {
            dict lappend bad $cell $name
        }
    }
    if {$kit == 0} {
        puts "withdrawn: FAIL, $path holds no standard cell among $count instances"
        incr found
        continue
    }
    dict for {cell names} $bad {
        puts "withdrawn: FAIL, $path holds [llength $names] withdrawn cell $cell ([lrange $names 0 4])"
        incr found
    }
    puts "withdrawn: $path, $count instances, [dict size $bad] withdrawn cell types"
}

if {$found} {
    exit 1
}
puts "withdrawn: passed, no cell of $withdrawn in [llength $files] netlists"
