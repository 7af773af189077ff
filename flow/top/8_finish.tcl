# ==============================================================================
# 8_finish.tcl : fillers, final database, DEF and netlist
# ==============================================================================
#
# Fillers close every row gap, so that the wells run unbroken from tap to
# tap. They carry no pins but the rails and leave the routed wires alone.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_setup.tcl

read_timing_views {SS FF}

read_db $::env(TOP_BUILD)/7_eco.odb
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
# The router's checker runs afresh on the filled layout and mends what it
# finds; the count that it returns is what remains.
set markers [finish_route]
puts "stage: router markers on the finished layout: $markers"
if {![string is integer -strict $markers] || $markers > 0} {
    error "8_finish: router markers after fill: '$markers'"
}

set wiring_faults [check_wiring]
puts "stage: wiring faults (opens, dead ends, rings): $wiring_faults"
if {![string is integer -strict $wiring_faults] || $wiring_faults > 0} {
    error "8_finish: wiring faults after fill: '$wiring_faults'"
}

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Final database, DEF and netlist, before extraction
# ------------------------------------------------------------------------------
write_db      $::env(TOP_BUILD)/8_final.odb
write_def     $::env(TOP_BUILD)/8_final.def
write_verilog $::env(TOP_BUILD)/8_final.v

# ------------------------------------------------------------------------------
# Parasitics and reports on extracted wires
# ------------------------------------------------------------------------------
# Extracted with couplings and read back, as sign-off reads them; the file
# serves the flat clock measurement (make top-skew).
if {[catch {
    extract_parasitics
    write_spef $::env(TOP_BUILD)/8_final.spef
    read_spef  $::env(TOP_BUILD)/8_final.spef
} fault]} {
    file delete $::env(TOP_BUILD)/8_final.odb $::env(TOP_BUILD)/8_final.spef
    error $fault
}
report_stage 8_final "final" extracted
report_tree $::env(TOP_BUILD)/reports/8_final_tree.txt
