# ==============================================================================
# handoff_sdc.tcl : one mode's constraints written out as plain SDC
# ==============================================================================
#
#   tclsh scripts/handoff_sdc.tcl --sdc constraints/LEVEL.sdc --mode MODE
#       --reference FILE [--no-drivers] [--commit ID] [--grade GRADE] --out LEVEL_MODE.sdc
#
# The level's constraints select their mode by SIGNOFF_MODE and take the
# port budgets' clock reference from at_mean_arrival (/opt/signoff/sdc.tcl),
# which measures the routed tree. Here they run in a child interpreter in
# which every constraint command only records its resolved arguments: the
# mode's choices become numbers, and at_mean_arrival becomes the register
# clock pin named in FILE (one line "CLOCK PIN", written by
# scripts/handoff_reference.tcl). The comments above each recorded command
# are carried over.
#
# --no-drivers leaves out set_driving_cell, for the sessions that write
# timing models: a model would otherwise count the driver into every arc.
#
# --grade sets the speed grade that the constraints read from DBP_GRADE
# (1g1, 1g2 or wide) and names it in the header; without it the constraints
# take DBP_GRADE from the environment as at sign-off, unset for release 1.2.
#
# Any command that is neither plain Tcl nor a known constraint stops the
# script, as does a sourced file other than /opt/signoff/sdc.tcl.

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
set options [dict create --sdc "" --mode "" --reference "" --out "" --commit unknown --no-drivers 0 --grade ""]
for {set at 0} {$at < [llength $argv]} {incr at} {
    set word [lindex $argv $at]
    if {$word eq "--no-drivers"} {
        dict set options --no-drivers 1
    } elseif {[dict exists $options $word]} {
        dict set options $word [lindex $argv [incr at]]
    } else {
        puts stderr "handoff_sdc: unknown argument $word"
        exit 2
    }
}
foreach key {--sdc --mode --out} {
    if {[dict get $options $key] eq ""} {
        puts stderr "handoff_sdc: $key is required"
        exit 2
    }
}
set source_sdc [dict get $options --sdc]
set mode       [dict get $options --mode]
set no_drivers [dict get $options --no-drivers]
set grade      [dict get $options --grade]
if {$grade ne "" && $grade ni {1g1 1g2 wide}} {
    puts stderr "handoff_sdc: --grade must be 1g1, 1g2 or wide, not $grade"
    exit 2
}

# ------------------------------------------------------------------------------
# Constraint commands that are recorded, and object queries kept as text
# ------------------------------------------------------------------------------
set recorded {
    set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock
    set_clock_gating_check set_clock_sense set_sense set_ideal_network
    set_timing_derate set_case_analysis set_logic_zero set_logic_one
    set_driving_cell set_drive set_load set_input_delay set_output_delay
    set_input_transition set_false_path set_multicycle_path set_max_delay
    set_min_delay set_clock_groups set_disable_timing set_min_pulse_width
    set_max_time_borrow set_max_transition set_max_fanout set_max_capacitance
    group_path
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
}

# Reference pin of each clock
set reference [dict create]
if {[dict get $options --reference] ne ""} {
    set channel [open [dict get $options --reference] r]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2} {
            error "handoff_sdc: unreadable reference line '$line'"
        }
        dict set reference [lindex $line 0] [lindex $line 1]
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------------------
# A plain word needs no quoting in Tcl; anything else is braced.
proc format_word {word} {
    if {[regexp {^\x01([^\x01\x02]*)\x02$} $word -> inner]} {
        return "\[$inner\]"
    }
    if {[regexp {[\x01\x02]} $word]} {
        error "handoff_sdc: an object query used as a list or string ('[string map {\x01 \[ \x02 \]} $word]')"
    }
    if {[regexp {^[-A-Za-z0-9_.:/*+=]+$} $word]} {
        return $word
    }
    if {[string is list $word] && [llength $word] > 1} {
        set word [join $word " "]
    }
    if {[info complete "{$word}"] && ![string match *\\ $word]} {
        return "{$word}"
    }
    error "handoff_sdc: no plain form for the word '$word'"
}

# Long lines break between words, with a backslash-newline, which Tcl reads
# as a space inside braces and brackets too; a word longer than a line breaks
# at its own spaces.
proc wrap_line {words} {
    set width 100
    set pieces {}
    foreach word $words {
        if {[string length $word] > $width - 8} {
            lappend pieces {*}[split $word " "]
        } else {
            lappend pieces $word
        }
    }
    set lines {}
    set current ""
    foreach piece $pieces {
        if {$current eq ""} {
            set current $piece
        } elseif {[string length "$current $piece"] > $width} {
            lappend lines "$current \\"
            set current "    $piece"
        } else {
            append current " $piece"
        }
    }
    lappend lines $current
    return [join $lines \n]
}

# The comment block above a command: the first run of comment lines found
# going up from it, past code and blank lines, once each.
set source_lines [split [read [set channel [open $source_sdc r]]] \n]
close $channel
set shown [dict create]

proc comment_above {line} {
    global source_lines shown
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        if {[string match "#*" [string trim [lindex $source_lines $at]]]} break
    }
    if {$at < 0} {
        return {}
    }
    set last $at
    while {$at > 0 && [string match "#*" [string trim [lindex $source_lines [expr {$at - 1}]]]]} {
        incr at -1
    }
    if {[dict exists $shown $at]} {
        return {}
    }
    dict set shown $at 1
    return [lmap text [lrange $source_lines $at $last] {string trim $text}]
}

# ------------------------------------------------------------------------------
# Child interpreter
# ------------------------------------------------------------------------------
set commands {}
set dropped  0

# Object queries come back wrapped in two control characters, so that
# formatting can tell them from plain words.
proc query {name args} {
    return "\x01[join [concat [list $name] [lmap word $args {format_word $word}]] " "]\x02"
}

proc record {line name args} {
    global commands dropped no_drivers
    if {$no_drivers && $name eq "set_driving_cell"} {
        incr dropped
        return
    }
    lappend commands [list $line $name $args]
}

proc at_mean_arrival {clock} {
    global reference
    if {![dict exists $reference $clock]} {
        error "handoff_sdc: no reference pin for clock $clock (--reference)"
    }
    return [list -clock $clock -reference_pin [query get_pins [dict get $reference $clock]]]
}

proc refused {args} {
    error "handoff_sdc: '[lindex $args 0]' is neither plain Tcl nor a known constraint"
}

proc sourced {path} {
    if {[file normalize $path] ne "/opt/signoff/sdc.tcl"} {
        error "handoff_sdc: the constraints source $path, which is not resolved here"
    }
}

set child [interp create]
foreach name $recorded {
    # The line of the calling command, from the frame above the recorder
    $child eval [list proc $name args [string map [list NAME $name] {
        set frame [info frame -1]
        set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
        record $line NAME {*}$args
    }]]
}
foreach name $queries {
    $child alias $name query $name
}
$child alias record record
$child alias at_mean_arrival at_mean_arrival
$child alias mean_clock_arrival refused mean_clock_arrival
$child alias refused refused
$child eval {rename source ::handoff_source}
$child alias source sourced
$child eval {proc unknown {args} {refused {*}$args}}

$child eval [list set ::env(SIGNOFF_MODE) $mode]
if {$grade ne ""} {
    $child eval [list set ::env(DBP_GRADE) $grade]
}
$child eval {unset -nocomplain ::env(SDC_WITHOUT_DRIVERS)}

if {[catch {$child eval [list ::handoff_source $source_sdc]} message]} {
    puts stderr "handoff_sdc: $source_sdc, mode $mode: $message"
    exit 1
}
if {![llength $commands]} {
    puts stderr "handoff_sdc: $source_sdc recorded no constraint"
    exit 1
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
set level  [file rootname [file tail $source_sdc]]
set name   [file tail [dict get $options --out]]
set digest [lindex [exec sha256sum $source_sdc] 0]
set rule   "# [string repeat = 78]"

set text {}
lappend text $rule "# $name : $level constraints, mode $mode, resolved" $rule "#"
lappend text "# Generated by scripts/handoff_sdc.tcl (make handoff) from $source_sdc"
lappend text "# (sha256 [string range $digest 0 15]), commit [dict get $options --commit]. Regenerate; do not edit."
lappend text "#"
if {$grade eq "wide"} {
    lappend text "# Release 1.7 (DBP_GRADE wide): the grade's constraint set at 909 ps is resolved," \
        "# the file needs no DBP_GRADE." "#"
} elseif {$grade ne ""} {
    lappend text "# Speed grade $grade: the grade's period is resolved, the file needs no DBP_GRADE." "#"
}
lappend text "# Mode $mode is fixed: the file needs no SIGNOFF_MODE. Port delays count from"
dict for {clock pin} $reference {
    lappend text "# $clock at $pin, the register clock pin nearest"
}
lappend text "# the mean clock arrival at SS, TT and FF on the final netlist with its"
lappend text "# extracted parasitics."
if {$no_drivers} {
    lappend text "#" "# Timing-model variant: $dropped set_driving_cell command(s) left out."
}

foreach command $commands {
    lassign $command line name arguments
    if {$line > 0} {
        set block [comment_above $line]
        if {[llength $block]} {
            lappend text "" {*}$block
        }
    }
    lappend text [wrap_line [concat [list $name] [lmap word $arguments {format_word $word}]]]
}

lappend text "" "# The final netlist carries the built clock tree."
lappend text "set_propagated_clock \[all_clocks\]"

set channel [open [dict get $options --out] w]
puts $channel [join $text \n]
close $channel
puts "handoff_sdc: [dict get $options --out]: [llength $commands] constraints, mode $mode"
