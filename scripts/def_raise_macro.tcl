# ==============================================================================
# def_raise_macro.tcl : DEF copy with one macro raised off the M4 track grid
# ==============================================================================
#
#   tclsh scripts/def_raise_macro.tcl IN.def OUT.def INSTANCE DY_UM
#
# Copies IN.def to OUT.def with the placement of INSTANCE in its COMPONENTS
# line raised by DY_UM (0.024 um puts every pin of a macro in R0 or MY half
# an M4 pitch off its track). A bad input for scripts/check_bank_plan.tcl,
# which must refuse it by its pin-on-track verdict.

lassign $argv source target instance dy_um

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

# DEF units per micron, from the UNITS line
set dbu ""
foreach line $lines {
    if {[regexp {^\s*UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> dbu]} break
}
if {$dbu eq ""} {
    puts stderr "def_raise_macro: no UNITS line in $source"
    exit 1
}
set dy [expr {round($dy_um * $dbu)}]

set name [string map {[ \\[ ] \\] . \\.} $instance]
set inside 0
set moved 0
set result {}
foreach line $lines {
    if {[regexp {^COMPONENTS } $line]} { set inside 1 }
    if {[regexp {^END COMPONENTS} $line]} { set inside 0 }
    if {$inside && [regexp "^(\\s*- $name \\S+ .*\\+ (FIXED|PLACED) \\( -?\[0-9\]+ )(-?\[0-9\]+)( \\).*)\$" $line -> head kind y tail]} {
        set line "$head[expr {$y + $dy}]$tail"
        incr moved
    }
    lappend result $line
}
if {$moved != 1} {
    puts stderr "def_raise_macro: $moved placed components $instance in $source, not one"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
puts "def_raise_macro: $instance raised by $dy_um um ($dy DEF units) in $target"
