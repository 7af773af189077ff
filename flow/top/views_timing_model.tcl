# ==============================================================================
# views_timing_model.tcl : one corner's Liberty model of the whole block
# ==============================================================================
#
# Environment:
#   VIEW_LEVEL     top module (lenham_dbp)
#   VIEW_CORNER    SS, TT or FF
#   VIEW_LIBS      Liberty files of that corner: kit cells and the bank's view
#   VIEW_NETLIST   final netlist of the level
#   VIEW_SPEF      the corner's extracted parasitics of that netlist
#   VIEW_SDC       func constraints, resolved and without drivers
#   VIEW_OUT       Liberty file to write
#
# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold at the tile. The constraints have no
# set_driving_cell, since the model would count the driver into every arc
# that the tile then adds again.

set level  $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Design of one corner, with its parasitics
# ------------------------------------------------------------------------------
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

read_verilog $::env(VIEW_NETLIST)
link_design $level

read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Functional mode, propagated tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_OUT)
puts "views: $::env(VIEW_OUT) written ($corner, func)"
