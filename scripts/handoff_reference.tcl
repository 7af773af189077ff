# ==============================================================================
# handoff_reference.tcl : register clock pin nearest the mean arrival
# ==============================================================================
#
# Environment:
#   HANDOFF_LEVEL      top module of the level
#   HANDOFF_NETLIST    final netlist of the level
#   HANDOFF_LIBS_SS    Liberty files of the slow corner (TT and FF alike)
#   HANDOFF_SPEF_SS    extracted parasitics of the slow corner (TT and FF alike)
#   HANDOFF_SDC        the level's constraints, all modes in one file
#   HANDOFF_MODE       func, shift or mbist
#   HANDOFF_OUT        file of "CLOCK PIN" lines
#
# The level's constraints take every port delay from the register clock pin
# nearest the mean clock arrival. Here they are read with all three corners
# loaded on the final netlist and its parasitics, as at sign-off, and the
# choice of at_mean_arrival is written down for each clock, so that the hand-off
# constraints can name the pin in plain SDC.

set corners {SS TT FF}
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)

# ------------------------------------------------------------------------------
# Design, libraries and parasitics of every corner
# ------------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Parasitics before the constraints, so that the loads are timed with them.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# ------------------------------------------------------------------------------
# Constraints of the mode, with the tree built
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Reference pin of each clock
# ------------------------------------------------------------------------------
set lines {}
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    set at    [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff_reference: no register pin for clock $name: '$words'"
    }
    set pin [get_full_name [lindex $words $at+1]]
    lappend lines "$name [list $pin]"
    puts "reference: $level $mode $name [format %.1f [mean_clock_arrival $name SS]] ps mean at SS, pin $pin"
}
if {![llength $lines]} {
    error "handoff_reference: $level has no clock in mode $mode"
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel [join $lines \n]
close $channel
