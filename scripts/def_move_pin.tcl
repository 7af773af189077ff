# ==============================================================================
# def_move_pin.tcl : DEF copy with one pin on the west edge
# ==============================================================================
#
#   tclsh scripts/def_move_pin.tcl IN.def OUT.def PORT
#
# A bad input for scripts/check_bank_plan.tcl, which must refuse it.

lassign $argv source target port

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set inside 0
set moved 0
set result {}
foreach line $lines {
    if {[regexp "^\\s*- [string map {[ \\\\[ ] \\\\]} $port] \\+ NET " $line]} {
        set inside 1
    }
    if {$inside && [regexp {^(.*\+ (FIXED|PLACED) \( )(-?[0-9]+)( -?[0-9]+ \).*)$} $line -> head kind x tail]} {
        set line "${head}42$tail"
        set inside 0
        set moved 1
    }
    lappend result $line
}
if {!$moved} {
    puts stderr "def_move_pin: no placed pin $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
puts "def_move_pin: $port moved to x = 42 dbu in $target"
