# ==============================================================================
# 4_finish.tcl : fill, final ECO database, DEF, netlist and parasitics
# ==============================================================================
#
# As the top's finish (flow/top/8_finish.tcl): fillers close every row gap
# again, the router's checker runs on the filled layout, and the final
# database, DEF and netlist are written before the extraction, whose one
# SPEF serves both corners. The summary compares the result with the
# release database: cells added, removed, resized and moved, nets rerouted,
# and the worst slack of each scene before and after.

source [file dirname [info script]]/setup.tcl

read_timing_views {SS FF}

read_db $eco_build/3_repair.odb
read_route_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $route(filler_cells)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks on the finished layout
# ------------------------------------------------------------------------------
check_routed 4_finish

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Against the release database
# ------------------------------------------------------------------------------
set start_cells [read_dict $eco_build/start_cells.txt]
set start_wires [read_dict $eco_build/start_wires.txt]

set added   {}
set resized {}
set fill_added 0
foreach inst [[block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        if {[is_filler $master]} {
            incr fill_added
        } else {
            lappend added $name
        }
    } elseif {$master ne [lindex [dict get $start_cells $name] 0]} {
        if {[is_filler $master]} {
            incr fill_added
        } else {
            lappend resized $name
        }
    }
}
set removed {}
set fill_removed 0
dict for {name record} $start_cells {
    set inst [[block] findInst $name]
    if {[is_filler [lindex $record 0]]} {
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $record 0]} {
            incr fill_removed
        }
    } elseif {$inst eq "NULL"} {
        lappend removed $name
    }
}
set moved [moved_cells $start_cells]

set rerouted {}
dict for {name signature} [wire_snapshot] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
        lappend rerouted $name
    }
}

set changes [open $eco_build/reports/4_final_changes.txt w]
foreach {title names} [list added $added removed $removed resized $resized moved $moved "nets rerouted" $rerouted] {
    puts $changes "$title [llength $names]"
    foreach name $names {
        puts $changes "  $name"
    }
}
close $changes

if {[llength $removed] > 0 || [llength $moved] > 0} {
    error "4_finish: [llength $removed] cells removed and [llength $moved] moved against the release"
}

# ------------------------------------------------------------------------------
# Final database, DEF and netlist, before extraction
# ------------------------------------------------------------------------------
write_db      $eco_build/4_final.odb
write_def     $eco_build/4_final.def
write_verilog $eco_build/4_final.v

# ------------------------------------------------------------------------------
# Parasitics and reports on extracted wires
# ------------------------------------------------------------------------------
if {[catch {
    extract_exact $eco_build/4_final.spef
} fault]} {
    file delete $eco_build/4_final.odb $eco_build/4_final.spef
    error $fault
}
set slack_after [slack_line]
set slack_before [lindex [read_list $eco_build/start_slack.txt] 0]

set summary [format "cells added %d, removed %d, resized %d, moved %d; fill removed %d, placed %d; nets rerouted %d" \
                 [llength $added] [llength $removed] [llength $resized] [llength $moved] \
                 $fill_removed $fill_added [llength $rerouted]]
puts "eco: against the release: $summary"
puts "eco: release $slack_before"
puts "eco: ECO     $slack_after"

report_stage 4_final "ECO final: $summary" extracted
report_tree $eco_build/reports/4_final_tree.txt
