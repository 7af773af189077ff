# ==============================================================================
# 7_eco.tcl : post-route timing repair on the routed bank
# ==============================================================================
#
# The line "eco:" tells what the round changed, also when it changed
# nothing. The netlist and the SS parasitics feed the gate-slack report of
# tools/flow.mk.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl

read_db $build/7_detailed_route.odb
read_timing_views {SS FF}
read_route_constraints
bar_cells

set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

# ------------------------------------------------------------------------------
# Snapshots of cells and wires
# ------------------------------------------------------------------------------
# Cell: master, location and status by name. Wire: length, entry count and
# box, which move whenever the router lays a net anew.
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
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc wire_snapshot {} {
    set wires {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set wires [$net getName] [wire_signature $net]
    }
    return $wires
}

proc slack_line {} {
    return [format "setup SS %.1f, mbist_SS %.1f ps; hold FF %.1f, shift_FF %.1f ps" \
                [worst_slack -max -scene SS] [worst_slack -max -scene mbist_SS] \
                [worst_slack -min -scene FF] [worst_slack -min -scene shift_FF]]
}

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]

# ------------------------------------------------------------------------------
# Timing on the extracted routes
# ------------------------------------------------------------------------------
extract_parasitics -for_timing
set slack_before [slack_line]
puts "stage: before the round, $slack_before"

# ------------------------------------------------------------------------------
# Repair: setup at SS, hold at FF, cells kept where they stand
# ------------------------------------------------------------------------------
# -skip_cell_moves and -skip_placing_again keep every routed cell in place;
# new buffers and resized cells are the only edits. -hold_missed_only pads
# only the ends under the hold margin: the margin already holds the top's
# flat-timing loss, and padding the ends above it cost 155 buffers a round.
global_route -start_incremental
repair_timing -setup -setup_margin $plan(routed_setup_margin_ps) -skip_cell_moves -skip_placing_again
repair_hold $plan(hold_margin_ps) -skip_cell_moves -skip_placing_again -hold_missed_only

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
# Edits: added, removed, resized cells, and the nets that they touch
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

set moved {}
foreach name $edited {
    set inst [[block] findInst $name]
    if {[dict exists $cells_before $name] && [$inst getLocation] ne [lindex [dict get $cells_before $name] 1]} {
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

global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
# The router keeps every sound wire and lays the nets that have none; with no
# edit it has nothing to lay and is not called.
if {[llength $touched] > 0 || [llength $removed] > 0 || [llength $unwired] > 0} {
    detailed_route -output_drc $build/7_eco_drc.rpt \
                   -bottom_routing_layer M2 \
                   -top_routing_layer $plan(top_layer) \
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

set antenna_count [check_antennas -report_file $build/7_eco_antenna.txt]
puts "stage: antenna violations on the routes: $antenna_count"
if {$antenna_count > 0} {
    error "7_eco: $antenna_count antenna violations"
}

set wiring_faults [check_wiring]
puts "stage: wiring faults (opens, dead ends, rings): $wiring_faults"
if {$wiring_faults > 0} {
    error "7_eco: $wiring_faults wiring faults"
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

# The database is saved before the last extraction, which drops the router's
# patches from the session. The guards need parasitics, so they come after
# the files; a fault then takes the files away again.
save_stage 7_eco
set outputs [list $build/7_eco.odb $build/7_eco.v $build/7_eco_SS.spef]
if {[catch {
    write_verilog $build/7_eco.v
    extract_parasitics -for_timing
    write_spef $build/7_eco_SS.spef
    guard_design 7_eco
} fault]} {
    file delete {*}$outputs
    error $fault
}
set slack_after [slack_line]

set changes [open $build/7_eco_changes.txt w]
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
                 [llength $touched] [llength $rerouted] [llength [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]]]
puts "eco: $summary"
puts "eco: before $slack_before"
puts "eco: after  $slack_after"

report_stage 7_eco "post-route repair ($summary)" extracted
report_tree $build/7_eco_tree.txt
