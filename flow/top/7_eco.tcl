# ==============================================================================
# 7_eco.tcl : post-route timing repair on the routed top
# ==============================================================================
#
# The line "eco:" tells what the round changed, also when it changed
# nothing. The netlist and the SS parasitics feed the gated-clock slack
# report of tools/top.mk.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_setup.tcl

read_timing_views {SS FF}

read_db $::env(TOP_BUILD)/7_detailed_route.odb
read_route_constraints
set_cell_rules
set_route_layers

set build $::env(TOP_BUILD)

# ------------------------------------------------------------------------------
# Snapshots of cells and wires
# ------------------------------------------------------------------------------
# A cell by name: master, location, status. A wire by net: length, entries
# and box, which change whenever the router lays the net anew.
proc cell_snapshot {} {
    set cells {}
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    if {$box eq "NULL"} {
        return empty
    }
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc wire_snapshot {} {
    set wires {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set wires [$net getName] [wire_signature $net]
    }
    return $wires
}

# Worst setup and hold of the sign-off scenes, ps
proc slack_line {} {
    set line {}
    foreach scene {SS mbist_SS shift_SS} {
        lappend line [format "setup %s %.1f" $scene [worst_slack -max -scene $scene]]
    }
    foreach scene {SS FF mbist_FF shift_FF} {
        lappend line [format "hold %s %.1f" $scene [worst_slack -min -scene $scene]]
    }
    return "[join $line {, }] ps"
}

# Extraction with couplings, read back as sign-off reads its parasitics
proc extract_exact {spef} {
    extract_parasitics
    write_spef $spef
    read_spef  $spef
}

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]

# ------------------------------------------------------------------------------
# Timing on the extracted routes
# ------------------------------------------------------------------------------
extract_exact $build/7_eco_before.spef
set slack_before [slack_line]
puts "stage: before the round, $slack_before"

# ------------------------------------------------------------------------------
# Repair: setup at SS, hold at SS and FF, routed cells kept in place
# ------------------------------------------------------------------------------
# -skip_cell_moves and -skip_placing_again leave every routed cell where it
# stands: new buffers and resized cells are the only edits. -hold_missed_only
# pads only the ends under the hold margin.
global_route -start_incremental
repair_timing -setup -setup_margin $route(routed_margin_ps) -skip_cell_moves -skip_placing_again
repair_timing -hold  -hold_margin  $route(hold_margin_ps) -skip_cell_moves -skip_placing_again -hold_missed_only

# Nets whose wires the repair took away while their cells stayed as they
# were: a step that it tried and took back leaves its nets unwired. The
# router lays them again with the edited ones.
set unwired {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set name [$net getName]
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne "none"} {
        lappend unwired $name
    }
}
puts "stage: nets unwired by the repair: [llength $unwired]"

# ------------------------------------------------------------------------------
# Edits: added, removed and resized cells, and the nets on them
# ------------------------------------------------------------------------------
set added   {}
set removed {}
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $name
    }
}
dict for {name record} $cells_before {
    if {[[block] findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# Only new and resized cells may move while they are legalized.
set edited [concat $added $resized]
set held {}
foreach inst [[block] getInsts] {
    if {[$inst getName] ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {[llength $edited] > 0} {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach name $resized {
    set inst [[block] findInst $name]
    if {[$inst getLocation] ne [lindex [dict get $cells_before $name] 1]} {
        lappend moved $name
    }
}

# Every net on an edited cell loses its wires and is routed again.
set touched {}
foreach name $edited {
    foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
# The router keeps every sound wire and lays the nets that have none; with
# no edit and no unwired net it has nothing to lay and is not called.
if {[llength $touched] > 0 || [llength $removed] > 0 || [llength $unwired] > 0} {
    detailed_route -output_drc $build/reports/7_eco_drc.rpt \
                   -bottom_routing_layer M2 \
                   -top_routing_layer $route(top_layer) \
                   -droute_end_iter 64
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set markers [finish_route]
puts "stage: router markers left: $markers"
if {![string is integer -strict $markers] || $markers > 0} {
    error "7_eco: router markers left: '$markers'"
}

set antennas [check_antennas -report_file $build/reports/7_eco_antenna.txt]
puts "stage: antenna violations: $antennas"
if {![string is integer -strict $antennas] || $antennas > 0} {
    error "7_eco: antenna violations: '$antennas'"
}

set wiring_faults [check_wiring]
puts "stage: wiring faults (opens, dead ends, rings): $wiring_faults"
if {![string is integer -strict $wiring_faults] || $wiring_faults > 0} {
    error "7_eco: wiring faults: '$wiring_faults'"
}

# Every signal net with pins on two or more cells or ports carries a wire.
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
    error "7_eco: [llength $unrouted] unrouted nets, first [lindex $unrouted 0]"
}

# ------------------------------------------------------------------------------
# What the round changed
# ------------------------------------------------------------------------------
set wires_after [wire_snapshot]
set rerouted {}
dict for {name signature} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        lappend rerouted $name
    }
}
set beside [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]

# The database is saved before the last extraction, which drops the router's
# patches from the session; a fault after the save takes the files away.
save_stage 7_eco
set outputs [list $build/7_eco.odb $build/7_eco.def $build/7_eco.v $build/7_eco_SS.spef]
if {[catch {
    write_verilog $build/7_eco.v
    extract_exact $build/7_eco_SS.spef
} fault]} {
    file delete {*}$outputs
    error $fault
}
set slack_after [slack_line]

set changes [open $build/reports/7_eco_changes.txt w]
foreach {title names} [list added $added removed $removed resized $resized moved $moved \
                            "nets touched" $touched "nets rerouted" $rerouted] {
    puts $changes "$title [llength $names]"
    foreach name $names {
        puts $changes "  $name"
    }
}
close $changes

set summary [format "cells added %d, removed %d, resized %d, moved %d; nets touched %d, rerouted %d (%d beside them)" \
                 [llength $added] [llength $removed] [llength $resized] [llength $moved] \
                 [llength $touched] [llength $rerouted] [llength $beside]]
puts "eco: $summary"
puts "eco: before $slack_before"
puts "eco: after  $slack_after"

report_stage 7_eco "post-route repair: $summary" extracted
report_tree $build/reports/7_eco_tree.txt
