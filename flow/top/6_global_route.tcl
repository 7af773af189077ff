# ==============================================================================
# 6_global_route.tcl : global route, repair on its wires
# ==============================================================================
#
# The route must end without overflow: global_route stops with an error on
# any, since -allow_congestion is not given.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_setup.tcl

read_timing_views {SS FF}

read_db $::env(TOP_BUILD)/5_cts.odb
read_route_constraints
set_cell_rules
set_route_layers

# Clock wires are estimated as M5, the layer that the tree's trunks take.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

global_route -congestion_iterations 100 \
             -congestion_report_file $::env(TOP_BUILD)/reports/6_global_route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the global routes: limits, setup at SS, hold at FF
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin_ps)
repair_timing -hold  -hold_margin  $route(hold_margin_ps)
# The scan enable's port net, with its nine loads, reads above its slew
# limit on global-route wires, though not once extracted. It gets its own
# buffer last, so as to leave the rest as it was. At the grade it has it
# from 5_cts on (flow/common/grade.tcl).
if {[grade top_scan_en_port_buffer] eq ""} {
    buffer_test_port tst_scan_en BUFx12f_ASAP7_75t_R
}
detailed_placement
global_route -end_incremental \
             -congestion_report_file $::env(TOP_BUILD)/reports/6_global_route_congestion_after_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 6_global_route "global route" global-route
report_tree $::env(TOP_BUILD)/reports/6_global_route_tree.txt

save_stage 6_global_route
