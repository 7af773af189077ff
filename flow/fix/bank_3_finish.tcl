# ==============================================================================
# bank_3_finish.tcl : release 1.6's bank fix, final database, DEF and netlist
# ==============================================================================
#
# The base's fill stays as it stands: the fix adds, moves and removes no cell,
# which this stage checks against the cells of release 1.5's database that
# 1_rewire recorded, before it writes 8_final.odb, .def and .v. Then the
# checks and reports of the bank's own finish on extracted wires.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl
source flow/fix/common.tcl

read_db $build/2_route.odb
read_timing_views {SS FF}
read_route_constraints

check_cells_unchanged [read_cell_records $build/1_rewire_base_cells.txt]

set markers [finish_route]
fix_say "router markers on the finished layout: $markers"
if {![string is integer -strict $markers] || $markers > 0} {
    error "3_finish: router markers: '$markers'"
}
set antenna_count [check_antennas -report_file $build/8_final_antenna.txt]
fix_say "antenna violations: $antenna_count"
if {$antenna_count > 0} {
    error "3_finish: $antenna_count antenna violations"
}
check_power_grid -net VDD
check_power_grid -net VSS

set outputs [list $build/8_final.odb $build/8_final.def $build/8_final.v]
save_stage 8_final
write_def     $build/8_final.def
write_verilog $build/8_final.v

extract_parasitics -for_timing
if {[catch {guard_design 8_final} fault]} {
    file delete {*}$outputs
    error $fault
}
report_stage 8_final "release 1.6 fix, final" extracted
report_tree $build/8_final_tree.txt
