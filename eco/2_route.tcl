# ==============================================================================
# 2_route.tcl : detailed route of the nets that the ECO touched
# ==============================================================================
#
# The nets of the new cells carry no wires after 1_cells, which routed them
# on the gcell grid; every other wire of the release stays. The router lays
# the bare nets; a net that it stops on with DRT-1231 loses its wires and is
# laid again. The stage fails on any marker, open or unrouted net.

source [file dirname [info script]]/setup.tcl

read_timing_views {SS FF}

read_db $eco_build/1_cells.odb
read_route_constraints
set_cell_rules
set_route_layers

set touched [read_list $eco_build/1_cells_nets.txt]
set bare 0
foreach name $touched {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "2_route: touched net $name is missing"
    }
    if {[$net getWire] eq "NULL"} {
        incr bare
    }
}
puts "eco: [llength $touched] touched nets, $bare without wires"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set wires_before [wire_snapshot]
set freed [route_bare_nets $eco_build/reports/2_route_drc.rpt]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_routed 2_route

set rerouted {}
dict for {name signature} [wire_snapshot] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        lappend rerouted $name
    }
}
set beside [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
write_list $eco_build/2_route_nets.txt $rerouted

# The database is saved before the extraction, which drops the router's
# patches from the session.
save_stage 2_route

extract_parasitics -for_timing
report_stage 2_route "ECO detailed route" extracted
puts "eco: nets routed [llength $rerouted] ([llength $beside] beside the touched ones, [llength $freed] freed after DRT-1231)"
