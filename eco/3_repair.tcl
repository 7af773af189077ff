# ==============================================================================
# 3_repair.tcl : post-route timing repair of the ECO'd top
# ==============================================================================
#
# The top's post-route repair (flow/top/7_eco.tcl) with its margins and
# procs: setup at SS, hold at SS and FF, on extracted wires. Repair may add
# buffers and change a cell's size only within its footprint, so that no
# existing cell moves: new buffers alone are legalized, all else held. The
# line "eco:" tells what the round changed, also when it changed nothing.
# The netlist and the SS parasitics feed the gated-clock slack report.

source [file dirname [info script]]/setup.tcl

read_timing_views {SS FF}

read_db $eco_build/2_route.odb
read_route_constraints
set_cell_rules
set_route_layers

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]

# ------------------------------------------------------------------------------
# Timing on the extracted routes
# ------------------------------------------------------------------------------
extract_exact $eco_build/3_repair_before.spef
set slack_before [slack_line]
puts "stage: before the round, $slack_before"

# ------------------------------------------------------------------------------
# Repair: setup at SS, hold at SS and FF, every cell kept in place
# ------------------------------------------------------------------------------
# As flow/top/7_eco.tcl, and -match_cell_footprint: a resized cell keeps its
# width (ASAP7's threshold variants share it), so it needs no new place.
global_route -start_incremental
repair_timing -setup -setup_margin $route(routed_margin_ps) \
              -skip_cell_moves -skip_placing_again -match_cell_footprint
repair_timing -hold  -hold_margin  $route(hold_margin_ps) \
              -skip_cell_moves -skip_placing_again -hold_missed_only -match_cell_footprint

# ------------------------------------------------------------------------------
# Edits: added, removed and resized cells, and the nets on them
# ------------------------------------------------------------------------------
set added   {}
set removed {}
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $inst
    }
}
dict for {name record} $cells_before {
    if {[[block] findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[llength $removed] > 0} {
    error "3_repair: repair removed [llength $removed] cells, first [lindex $removed 0]"
}

# Only the new buffers are legalized; resized cells stay where they stand.
if {[llength $added] > 0} {
    place_new_cells $added
}
set moved [moved_cells $cells_before]
if {[llength $moved] > 0} {
    error "3_repair: [llength $moved] existing cells moved, first [lindex $moved 0]"
}

# Every net on an edited cell loses its wires and is routed again.
set touched {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_build/reports/3_repair_congestion.rpt

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
# With no edit the router has nothing to lay and is not called.
set freed {}
if {[llength $touched] > 0} {
    set freed [route_bare_nets $eco_build/reports/3_repair_drc.rpt]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_routed 3_repair

set antennas [check_antennas -report_file $eco_build/reports/3_repair_antenna.txt]
puts "stage: antenna violations: $antennas"
if {![string is integer -strict $antennas] || $antennas > 0} {
    error "3_repair: antenna violations: '$antennas'"
}

# ------------------------------------------------------------------------------
# What the round changed
# ------------------------------------------------------------------------------
set touched_names [lmap net $touched {$net getName}]
set rerouted {}
dict for {name signature} [wire_snapshot] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        lappend rerouted $name
    }
}
set beside [lmap name $rerouted {expr {$name in $touched_names ? [continue] : $name}}]

# The database is saved before the last extraction, which drops the router's
# patches from the session; a fault after the save takes the files away.
save_stage 3_repair
set outputs [list $eco_build/3_repair.odb $eco_build/3_repair.def $eco_build/3_repair.v $eco_build/3_repair_SS.spef]
if {[catch {
    write_verilog $eco_build/3_repair.v
    extract_exact $eco_build/3_repair_SS.spef
} fault]} {
    file delete {*}$outputs
    error $fault
}
set slack_after [slack_line]

set changes [open $eco_build/reports/3_repair_changes.txt w]
foreach {title names} [list added [lmap inst $added {$inst getName}] removed $removed \
                            resized [lmap inst $resized {$inst getName}] moved $moved \
                            "nets touched" $touched_names "nets rerouted" $rerouted] {
    puts $changes "$title [llength $names]"
    foreach name $names {
        puts $changes "  $name"
    }
}
close $changes

set summary [format "cells added %d, removed %d, resized %d, moved %d; nets touched %d, rerouted %d (%d beside them, %d freed after DRT-1231)" \
                 [llength $added] [llength $removed] [llength $resized] [llength $moved] \
                 [llength $touched] [llength $rerouted] [llength $beside] [llength $freed]]
puts "eco: $summary"
puts "eco: before $slack_before"
puts "eco: after  $slack_after"

report_stage 3_repair "ECO post-route repair: $summary" extracted
report_tree $eco_build/reports/3_repair_tree.txt
