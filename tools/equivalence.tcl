#!/usr/bin/env tclsh
set options [dict merge {
    gatesyn gatesyn eqcheck eqcheck blackbox {} constants {} remove {} budget 3600 threads 4
} $argv]
foreach key [dict keys $options] {
    set $key [dict get $options $key]
}

proc quote_list {words} {
    join [lmap word $words { format '%s' $word }] ", "
}

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the resolved folder with every input one level below.
set out [file normalize $out]
set inputs $out/in
file delete -force $inputs $out/report.json $out/eqcheck.log
file mkdir $inputs

# reference
set ref_options {}
foreach lib [concat $libs $macros] {
    lappend ref_options --lib $lib
}
foreach box $blackbox {
    lappend ref_options --blackbox $box
}
foreach port $remove {
    lappend ref_options --remove-port $port
}
exec $gatesyn ref --top $top {*}$ref_options --threads $threads \
    -o $inputs/ref.v --findings $inputs/ref.findings {*}$rtl >@stdout 2>@stderr

# netlist without the removed outputs
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices "module $top\\s*\\((\[^)\]*)\\);" $text -> span]} {
    error "no module $top in $netlist"
}
set kept {}
foreach port [split [string range $text {*}$span] ,] {
    set port [string trim $port]
    if {$port ni $remove} {
        lappend kept $port
    }
}
set text [string replace $text {*}$span [join $kept {, }]]
foreach port $remove {
    set declaration [format {^(\s*)output(\s+(\[[^]]*\]\s+)?%s;)$} $port]
    if {![regsub -line $declaration $text {\1wire\2} text]} {
        error "no output $port in $netlist"
    }
}
set handle [open $inputs/net.v w]
puts -nonewline $handle $text
close $handle

file copy $stages $inputs/stages

# job
set handle [open [file join [file dirname [info script]] eqcheck_job.yaml]]
set job [read $handle]
close $handle
set held [join [lmap {name value} $constants { format "%s: %s" $name $value }] ", "]
set job [string map [list \
    @TOP@ $top \
    @LIBS@ [quote_list [concat $libs $macros]] \
    @CLOCKS@ [quote_list $clocks] \
    @CONSTANTS@ $held \
    @BUDGET@ $budget \
    @THREADS@ $threads] $job]
# Several clocks need the control rule off, which leaves glitches and
# crossings to the crossing check.
if {[llength $clocks] > 1} {
    append job "control_rule: off\n"
}
set handle [open $out/job.yaml w]
puts -nonewline $handle $job
close $handle

# check
cd $out
if {[catch {exec $eqcheck --config job.yaml >@stdout 2>@stderr} message outcome]} {
    set code [lindex [dict get $outcome -errorcode] end]
    puts stderr "equivalence of $top not shown (eqcheck exit $code)"
    exit [expr {[string is integer -strict $code] ? $code : 1}]
}
