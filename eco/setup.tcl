# ==============================================================================
# setup.tcl : views and helpers of the BANK_OFF layout ECO stages
# ==============================================================================
#
# Environment from tools/eco_flow.mk: the top's (TOP_SDC, TOP_LIBS_*, BANK_*),
# with TOP_BUILD set to the ECO's folder, so that the top's report and save
# procs write there, and
#   ECO_START       the routed, filled release database the ECO starts from
#   ECO_START_SPEF  the release's extracted parasitics of that database

source flow/top/setup.tcl
source flow/top/route_setup.tcl

set eco_build $::env(TOP_BUILD)
file mkdir $eco_build/reports

# ------------------------------------------------------------------------------
# The post-route repair stage's procs
# ------------------------------------------------------------------------------
# cell_snapshot, wire_signature, wire_snapshot, slack_line and extract_exact
# are defined from flow/top/7_eco.tcl itself: each complete command of the
# script that is a proc is evaluated, and nothing else of the stage runs.
proc source_procs {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set command ""
    set defined {}
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s+(\S+)} $command -> name]} {
            uplevel #0 $command
            lappend defined $name
        }
        set command ""
    }
    return $defined
}

set eco_procs [source_procs flow/top/7_eco.tcl]
foreach name {cell_snapshot wire_snapshot slack_line extract_exact} {
    if {$name ni $eco_procs} {
        error "eco: flow/top/7_eco.tcl defines no proc $name"
    }
}

# ------------------------------------------------------------------------------
# Files between the stages
# ------------------------------------------------------------------------------
# A list or dict is written one element or key a line, as Tcl words.
proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel [list $item]
    }
    close $channel
}

proc read_list {file} {
    set channel [open $file r]
    set items {}
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            lappend items [lindex $line 0]
        }
    }
    close $channel
    return $items
}

proc write_dict {file values} {
    set channel [open $file w]
    dict for {key value} $values {
        puts $channel [list $key $value]
    }
    close $channel
}

proc read_dict {file} {
    set channel [open $file r]
    set values {}
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set values [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    return $values
}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------
proc is_filler {master_name} {
    string match FILLER* $master_name
}

# Existing cells whose place differs from the start's (fill aside)
proc moved_cells {start_cells} {
    set moved {}
    dict for {name record} $start_cells {
        if {[is_filler [lindex $record 0]]} continue
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne [lindex $record 1]} {
            lappend moved $name
        }
    }
    return $moved
}

# Every unplaced or new cell is legalized while every other placed cell is
# held: LOCKED around detailed_placement, and its own status again after.
proc place_new_cells {new_cells} {
    set held {}
    foreach inst [[block] getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Detailed route of the nets without wires
# ------------------------------------------------------------------------------
# The router keeps every sound wire and lays the nets that have none. On a
# routed top an ECO's route can stop with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch: the nets named in the fault
# lose their wires too and the route runs again, three rounds at most.
proc nets_named_in {text} {
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $text] {
        set word [string trimright $word .]
        set iterm [[block] findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
            continue
        }
        set net [[block] findNet $word]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

proc route_bare_nets {drc_report} {
    set freed {}
    for {set round 1} {$round <= 3} {incr round} {
        set failed [catch {
            detailed_route -output_drc $drc_report \
                           -bottom_routing_layer M2 \
                           -top_routing_layer $::route(top_layer) \
                           -droute_end_iter 64
        } fault]
        if {!$failed} {
            return $freed
        }
        if {![string match *DRT-1231* $fault]} {
            error $fault
        }
        set nets [nets_named_in $fault]
        if {[llength $nets] == 0} {
            error "eco: DRT-1231 names no net or pin: $fault"
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend freed [$net getName]
        }
        puts "eco: route round $round stopped on DRT-1231; [llength $nets] nets freed: [lmap net $nets {$net getName}]"
    }
    error "eco: detailed route still stops on DRT-1231 after three rounds"
}

# The checks of the top's post-route stage on the routed database
proc check_routed {stage} {
    set markers [finish_route]
    puts "stage: router markers left: $markers"
    if {![string is integer -strict $markers] || $markers > 0} {
        error "$stage: router markers left: '$markers'"
    }

    set wiring_faults [check_wiring]
    puts "stage: wiring faults (opens, dead ends, rings): $wiring_faults"
    if {![string is integer -strict $wiring_faults] || $wiring_faults > 0} {
        error "$stage: wiring faults: '$wiring_faults'"
    }

    set unrouted {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts "stage: unrouted nets: [llength $unrouted]"
    if {[llength $unrouted] > 0} {
        error "$stage: [llength $unrouted] unrouted nets, first [lindex $unrouted 0]"
    }
}
