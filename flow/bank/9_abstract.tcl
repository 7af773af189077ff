# ==============================================================================
# 9_abstract.tcl : LEF or one corner's timing view of the bank
# ==============================================================================
#
# ABSTRACT_VIEW is lef, SS, TT or FF. Each corner is written in a session of
# its own: with several corners loaded, every view would take the slow
# clock-to-output and hide hold at the top.

source flow/common/setup.tcl

set view $::env(ABSTRACT_VIEW)
file mkdir $build/abstract

read_db $build/8_final.odb

# ------------------------------------------------------------------------------
# LEF: pins on the east edge, every layer from M1 to M6 blocked over the die
# ------------------------------------------------------------------------------
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
    puts "abstract: $build/abstract/$level.lef written"
    exit
}

# ------------------------------------------------------------------------------
# Timing view: functional mode, propagated tree, extracted wires, no drivers
# ------------------------------------------------------------------------------
read_timing_views $view

set ::env(SDC_WITHOUT_DRIVERS) 1
set ::env(SDC_VIEW) 1               ;# at the grade the view carries the scan enable's checks
set ::clock_tree_built 1
read_constraints {func}
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name ${level}_$view -cell_name $level $build/abstract/${level}_$view.lib
puts "abstract: $build/abstract/${level}_$view.lib written"
