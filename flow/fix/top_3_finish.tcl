# ==============================================================================
# top_3_finish.tcl : release 1.6's top fix, final database, DEF and netlist
# ==============================================================================
#
# The base's fill stays: the fix adds, moves and removes no cell, which this
# stage checks against the cells of release 1.5's database that 1_rewire
# recorded, before it writes 8_final.odb, .def, .v and the extracted
# 8_final.spef. Then the reports of the top's own finish, with the fixed
# bank's views.

source flow/top/setup.tcl
source flow/top/route_setup.tcl
source flow/fix/common.tcl

read_timing_views {SS FF}
read_db $::env(TOP_BUILD)/2_route.odb
read_route_constraints

check_cells_unchanged [read_cell_records $::env(TOP_BUILD)/1_rewire_base_cells.txt]

set markers [finish_route]
fix_say "router markers on the finished layout: $markers"
if {![string is integer -strict $markers] || $markers > 0} {
    error "3_finish: router markers: '$markers'"
}
set faults [check_wiring]
fix_say "wiring faults (opens, dead ends, rings): $faults"
if {![string is integer -strict $faults] || $faults > 0} {
    error "3_finish: wiring faults: '$faults'"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $::env(TOP_BUILD)/8_final.odb
write_def     $::env(TOP_BUILD)/8_final.def
write_verilog $::env(TOP_BUILD)/8_final.v
if {[catch {
    extract_parasitics
    write_spef $::env(TOP_BUILD)/8_final.spef
    read_spef  $::env(TOP_BUILD)/8_final.spef
} fault]} {
    file delete $::env(TOP_BUILD)/8_final.odb $::env(TOP_BUILD)/8_final.spef
    error $fault
}
report_stage 8_final "release 1.6 fix, final" extracted
