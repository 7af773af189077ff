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

# The grade's hold buffers that setup pays for (flow/common/grade.tcl): a
# hold buffer on a setup path under the routed margin goes when the hold
# slack through it at FF, less its own delay there, keeps the hold margin
# and a guard. One buffer at a time, each judged after the ones before it
# have gone, on the worst paths first; the net that a buffer leaves behind
# is routed again with the other edits.
proc path_pin_arrival {path name} {
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] full_name] eq $name} {
            return [get_property $point arrival]
        }
    }
    error "7_eco: $name is not on the path"
}

proc recover_hold_buffers {setup_margin hold_margin guard} {
    set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 300 \
                                 -endpoint_path_count 1 -sort_by_slack]
    set buffers {}
    foreach path $paths {
        if {[get_property $path slack] >= $setup_margin} break
        foreach point [get_property $path points] {
            set name [get_property [get_property $point pin] full_name]
            if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && $buffer ni $buffers} {
                lappend buffers $buffer
            }
        }
    }
    set merged {}
    foreach buffer $buffers {
        set inst [[block] findInst $buffer]
        if {$inst eq "NULL"} continue
        set hold_path [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -scenes FF]
        set hold [get_property $hold_path slack]
        set delay [expr {[path_pin_arrival $hold_path $buffer/Y] - [path_pin_arrival $hold_path $buffer/A]}]
        set setup [get_property [find_timing_paths -through [get_pins $buffer/Y] -path_delay max -scenes SS] slack]
        if {$hold - $delay < $hold_margin + $guard} {
            puts [format "stage:   %s kept: hold %.1f ps at FF, its delay %.1f ps" $buffer $hold $delay]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend merged [[$iterm getNet] getName]
            }
        }
        remove_buffers $buffer
        puts [format "stage:   %s removed: setup %.1f ps at SS, hold %.1f ps at FF, its delay %.1f ps" \
                  $buffer $setup $hold $delay]
    }
    return [lsort -unique $merged]
}
set hold_merged {}
if {[grade top_hold_recovery] ne ""} {
    set hold_merged [recover_hold_buffers $route(routed_margin_ps) $route(hold_margin_ps) [grade top_hold_recovery]]
}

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
# The nets that a removed hold buffer joined, as far as they stand
foreach name $hold_merged {
    if {[[block] findNet $name] ne "NULL"} {
        lappend touched $name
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
