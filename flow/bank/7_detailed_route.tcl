# ==============================================================================
# 7_detailed_route.tcl : detailed route, repair on extracted wires
# ==============================================================================
#
# The stage fails on any router marker or antenna violation left at its end.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl

read_db $build/6_global_route.odb
read_timing_views {SS FF}
read_route_constraints
bar_cells

set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# M2 up to the top layer, M1 left to the cells' own pins; 64 iterations, the
# router's most, so that it stops early only on a clean route.
detailed_route -output_drc $build/7_detailed_route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer $plan(top_layer) \
               -droute_end_iter 64

# ------------------------------------------------------------------------------
# Repair on extracted wires: setup at SS, hold at FF, each round routed again
# ------------------------------------------------------------------------------
# The routes of its rounds keep to the same layers as the first route. Hold
# repair pads only the ends under the margin (-hold_missed_only): padding
# every end near it took 344 buffers (0.5 % of the area) for one end at
# 8.9 ps, and the margin already holds the top's flat-timing loss.
repair_routed_timing -setup_margin $plan(routed_setup_margin_ps) \
                     -hold_margin  $plan(hold_margin_ps) \
                     -hold_args    {-hold_missed_only} \
                     -route_args [list -bottom_routing_layer M2 -top_routing_layer $plan(top_layer)]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set markers [finish_route]
puts "stage: router markers left: $markers"
if {$markers > 0} {
    error "7_detailed_route: $markers router markers left"
}

set antenna_count [check_antennas -report_file $build/7_detailed_route_antenna.txt]
puts "stage: antenna violations on the routes: $antenna_count"
if {$antenna_count > 0} {
    error "7_detailed_route: $antenna_count antenna violations"
}

set wiring_faults [check_wiring]
puts "stage: wiring faults (opens, dead ends, rings): $wiring_faults"
if {$wiring_faults > 0} {
    error "7_detailed_route: $wiring_faults wiring faults"
}

# The database is saved before the last extraction, which drops the router's
# patches from the session.
save_stage 7_detailed_route

extract_parasitics -for_timing
report_stage 7_detailed_route "detailed route" extracted
report_tree $build/7_detailed_route_tree.txt
