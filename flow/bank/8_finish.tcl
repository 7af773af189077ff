# ==============================================================================
# 8_finish.tcl : fillers, final database, DEF and netlist
# ==============================================================================
#
# Fillers close every row gap, so that the wells run unbroken from tap to
# tap. They carry no pins but the rails and leave the routed wires alone.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl

read_db $build/7_eco.odb
read_timing_views {SS FF}
read_route_constraints

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $plan(filler_cells)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks on the finished layout
# ------------------------------------------------------------------------------
# finish_route runs the router's checker afresh and returns the marker count;
# detailed_route -check_only writes no report here, so an empty file would
# pass a faulty layout.
set markers [finish_route]
puts "stage: router markers on the finished layout: $markers"
if {![string is integer -strict $markers] || $markers > 0} {
    error "8_finish: router markers after fill: '$markers'"
}

set antenna_count [check_antennas -report_file $build/8_final_antenna.txt]
puts "stage: antenna violations: $antenna_count"
if {$antenna_count > 0} {
    error "8_finish: $antenna_count antenna violations"
}

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Final database, DEF and netlist, before extraction
# ------------------------------------------------------------------------------
set outputs [list $build/8_final.odb $build/8_final.def $build/8_final.v]
save_stage 8_final
write_def     $build/8_final.def
write_verilog $build/8_final.v

# ------------------------------------------------------------------------------
# Guards and reports on extracted wires
# ------------------------------------------------------------------------------
# The guards need parasitics, so they come after the files; a fault then
# takes the files away again.
extract_parasitics -for_timing
if {[catch {guard_design 8_final} fault]} {
    file delete {*}$outputs
    error $fault
}
report_stage 8_final "final" extracted
report_tree $build/8_final_tree.txt
