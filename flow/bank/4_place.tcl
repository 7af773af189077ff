# ==============================================================================
# 4_place.tcl : repair, detailed placement and setup repair at SS
# ==============================================================================
#
# No clock tree yet: clocks are ideal, and port budgets count from the clock
# source. Setup is repaired at SS in func and mbist; FF is loaded for the
# electrical limits and for a first look at hold.

source flow/common/setup.tcl
source flow/bank/plan.tcl

read_db $build/3_global_place.odb
read_timing_views {SS FF}
read_constraints {func mbist}
bar_cells

# The grade's slack for area (flow/common/grade.tcl)
if {[grade bank_spend_slack] ne ""} {
    set_opt_config -spend_slack [grade bank_spend_slack]
}

set_routing_layers -signal $plan(signal_layers) -clock $plan(signal_layers)

# ------------------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# The clock tree and the routes still to come cost some of the slack, so the
# repair aims 20 ps past zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement

set report [open $build/place_report.txt w]
proc say {channel text} {
    puts $channel $text
    puts "place: $text"
}

set func_slack  [report_setup "placed, func"  SS       $build/4_place_func_paths.txt]
set mbist_slack [report_setup "placed, mbist" mbist_SS $build/4_place_mbist_paths.txt]

say $report [format "%-46s %8.1f ps" "worst setup slack, func, SS"  $func_slack]
say $report [format "%-46s %8.1f ps" "worst setup slack, mbist, SS" $mbist_slack]

# SRAM path group: every path into or out of a macro pin
proc cells_of_masters {pattern} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [get_cells $names]
}

set macro_pins [get_pins -of_objects [cells_of_masters fake*]]
set sram_path [find_timing_paths -through $macro_pins -path_delay max -sort_by_slack -scenes SS]
set sram_slack [get_property [lindex $sram_path 0] slack]
say $report [format "%-46s %8.1f ps" "SRAM path group, func, SS" $sram_slack]
report_checks -through $macro_pins -path_delay max -scenes SS -group_path_count 5 \
              -format full_clock_expanded -digits 1 > $build/4_place_sram_paths.txt

# Clock gate enables: the setup checks at every ICG enable pin
set enable_pins [get_pins -of_objects [cells_of_masters ICG*] -filter "name == ENA"]
set gate_path [find_timing_paths -to $enable_pins -path_delay max -sort_by_slack -scenes SS]
set gate_slack [get_property [lindex $gate_path 0] slack]
say $report [format "%-46s %8.1f ps" "clock gate enables, func, SS" $gate_slack]
report_checks -to $enable_pins -path_delay max -scenes SS -group_path_count 8 \
              -format full_clock_expanded -digits 1 > $build/4_place_gate_paths.txt

# Hold before the clock tree, for a first look
set hold_slack [worst_slack -min -scene FF]
say $report [format "%-46s %8.1f ps" "worst hold slack, func, FF (ideal clock)" $hold_slack]

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
say $report [format "%-46s %8.1f %%" "utilization (cells, taps, macros over core)" [expr {100.0 * $used / $core_area}]]
say $report [format "%-46s %8.2f x %.2f um" "core and die" [microns [$core dx]] [microns [$core dy]]]
close $report

report_design_area
guard_design 4_place
check_power_grid -net VDD
check_power_grid -net VSS
report_electrical $build/4_place_electrical.txt {tst_scan_en tst_scan_mode}

save_stage 4_place
write_def     $build/4_place.def
write_verilog $build/4_place.v
