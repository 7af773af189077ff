# ==============================================================================
# 6_global_route.tcl : global route, repair on its wires, antenna check
# ==============================================================================
#
# The route must end without overflow: global_route stops with an error on
# any, since -allow_congestion is not given.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl

read_db $build/5_cts.odb
read_timing_views {SS FF}
read_route_constraints
bar_cells

# The grade's slack for area (flow/common/grade.tcl)
if {[grade bank_spend_slack] ne ""} {
    set_opt_config -spend_slack [grade bank_spend_slack]
}

set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

# Clock wires are estimated as M5, the layer that the tree's trunks take.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# A quarter of each layer is kept back for the detailed router's detours, as
# the kit's own flow does.
set_global_routing_layer_adjustment $plan(signal_layers) $plan(route_adjustment)

# Twice the default rounds for removing overflow, so that a crowded channel
# is given time before the stage fails.
global_route -congestion_iterations 100 \
             -congestion_report_file $build/6_global_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the global routes: setup at SS, hold at FF
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $plan(setup_margin_ps)
repair_hold $plan(hold_margin_ps)

detailed_placement
global_route -end_incremental -congestion_report_file $build/6_global_route_congestion_after_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $build/6_global_route_antenna.txt]
puts "stage: antenna violations on the global routes: $antenna_count"
if {$antenna_count > 0} {
    error "6_global_route: $antenna_count antenna violations"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 6_global_route "global route" global-route
report_tree $build/6_global_route_tree.txt

guard_design 6_global_route
save_stage 6_global_route
