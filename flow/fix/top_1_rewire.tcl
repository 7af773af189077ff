# ==============================================================================
# top_1_rewire.tcl : release 1.6's metal-only fix of the top, connections
# ==============================================================================
#
# On release 1.5's routed, filled top (FIX_START) each REVISION bit's net is
# put on its wrapper's tie cell for the value FIX_REV_VALUE: a bit at 1 on
# the tie-high (u_regs.g_rev[N].u_rev_bit.u_tie_hi/H), a bit at 0 on the
# tie-low; the other tie takes the net that the moved one leaves, so that no
# output is left without a net. Found by query: the wrappers' tie cells and
# the tie whose net has loads. Writes 1_rewire.odb and 1_rewire_changes.txt.

source flow/top/setup.tcl
source flow/top/route_setup.tcl
source flow/fix/common.tcl

set value [expr {$::env(FIX_REV_VALUE)}]   ;# the metal revision that REVISION reads

read_db $::env(FIX_START)
set base_cells [cell_records]
global_route -start_incremental

for {set bit 0} {$bit < 8} {incr bit} {
    revision_bit $bit [expr {($value >> $bit) & 1}]
}

foreach name [fix_touched_nets] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

check_cells_unchanged $base_cells
write_cell_records $::env(TOP_BUILD)/1_rewire_base_cells.txt $base_cells
write_changes $::env(TOP_BUILD)/1_rewire_changes.txt
fix_say "[llength $::fix_changes] connections changed, [llength [fix_touched_nets]] nets touched"
write_db $::env(TOP_BUILD)/1_rewire.odb
puts "stage: $::env(TOP_BUILD)/1_rewire.odb written"
