# ==============================================================================
# 7_detailed_route.tcl : detailed route, repair on extracted wires
# ==============================================================================
#
# The stage fails on any router marker left at its end.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_setup.tcl

read_timing_views {SS FF}

read_db $::env(TOP_BUILD)/6_global_route.odb
read_route_constraints
set_cell_rules
set_route_layers

set route_args [list -bottom_routing_layer M2 -top_routing_layer $route(top_layer)]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(TOP_BUILD)/reports/7_detailed_route_drc.rpt \
               -droute_end_iter 64 \
               {*}$route_args

# ------------------------------------------------------------------------------
# Repair on extracted wires: setup at SS, hold at FF, each round routed again
# ------------------------------------------------------------------------------
# -all_gains routes a round for any gain and, at the end of a narrow miss,
# moves the clocks of the late registers.
repair_routed_timing -setup_margin $route(routed_margin_ps) \
                     -hold_margin  $route(hold_margin_ps) \
                     -route_args   $route_args \
                     -all_gains

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set markers [finish_route]
puts "stage: router markers left: $markers"
if {![string is integer -strict $markers] || $markers > 0} {
    error "7_detailed_route: router markers left: '$markers'"
}

set wiring_faults [check_wiring]
puts "stage: wiring faults (opens, dead ends, rings): $wiring_faults"
if {![string is integer -strict $wiring_faults] || $wiring_faults > 0} {
    error "7_detailed_route: wiring faults: '$wiring_faults'"
}

# The database is saved before the last extraction, which drops the router's
# patches from the session.
save_stage 7_detailed_route

extract_parasitics -for_timing
report_stage 7_detailed_route "detailed route" extracted
report_tree $::env(TOP_BUILD)/reports/7_detailed_route_tree.txt
