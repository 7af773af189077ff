# ==============================================================================
# route_setup.tcl : settings and helpers of top stages 5 to 8
# ==============================================================================
#
# Sourced after setup.tcl. Kept apart from it, so that these settings rerun
# only the stages that read them.

source flow/common/electrical.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set route(signal_layers)     M2-M7                 ;# M1 holds cell pins and rails; M8 and M9 carry power
set route(clock_layers)      M4-M7                 ;# clock wires off the crowded M2 and M3, over the banks on M7
set route(top_layer)         M7                    ;# the limits' top signal layer
set route(clock_root_cell)   BUFx12f_ASAP7_75t_R   ;# one strong root at the south clock pin
set route(clock_cells)       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set route(clock_max_skew_ps) 30                    ;# sign-off holds port registers within 45 ps of the mean
set route(setup_margin_ps)   [grade top_setup_margin_ps]    ;# routes and extraction still cost some slack (15 ps at 1g1)
set route(routed_margin_ps)  [grade top_routed_margin_ps]   ;# extracted wires: only fill is still to come (5 ps at 1g1)
set route(hold_margin_ps)    10                    ;# flat timing reads hold across the bank edge worse than its view
set route(slew_margin)       20                    ;# percent of each slew limit kept for routed wires
set route(cap_margin)        20                    ;# percent of each load limit kept for routed wires
set route(adjustment)        0.25                  ;# a quarter of each layer kept for detours, as the kit flow does
set route(filler_cells)      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each Vt's rows take their own; no decaps, which may touch routed M1

# ------------------------------------------------------------------------------
# Modes and scenes after the tree
# ------------------------------------------------------------------------------
# func is timed at SS and FF (the session's corners); mbist and shift get a
# scene at each corner too, since shift runs flop to flop through the scan
# multiplexers and needs hold repair that func, under case analysis, never sees.
proc route_scenes {} {
    return {SS FF mbist_SS mbist_FF shift_SS shift_FF}
}

# The first mode takes the session's corners as its scenes SS and FF; each
# further mode gets scenes MODE_SS and MODE_FF.
proc read_mode_constraints {modes} {
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $::env(TOP_SDC)
        if {$mode eq [lindex $modes 0]} continue
        foreach corner {SS FF} {
            define_scene ${mode}_$corner -mode $mode \
                         -liberty [concat $::env(TOP_LIBS_$corner) $::env(BANK_LIB_$corner)]
        }
    }
    set_mode [lindex $modes 0]
    load_wire_values
}

# After the tree: port budgets from the tree's mean arrival, clocks propagated
proc read_route_constraints {} {
    set ::clock_tree_built 1
    read_mode_constraints {func mbist shift}
    foreach mode {func mbist shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func

    # Estimates then foretell the extraction that sign-off makes.
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

proc set_route_layers {} {
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc say {channel text} {
    puts $channel $text
    puts "stage: $text"
}

# Insertion delay and skew at the top's own registers, then latency and skew
# with the banks' own insertion (their views' clock tree paths) included.
proc report_tree {file} {
    set channel [open $file w]
    dict for {scene pins} [::clock_arrival::sinks mesh_clk] {
        set times [dict values $pins]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        say $channel [format "tree %-9s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
                          $scene [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        set arrival [get_property [get_pins $bank/mesh_clk] arrival_max_rise]
        say $channel [format "tree bank clock pin %-16s arrival %6.1f ps (late, all scenes)" $bank/mesh_clk $arrival]
    }
    close $channel

    report_clock_latency -include_internal_latency -digits 1 >> $file
    foreach scene [route_scenes] {
        report_clock_skew -scenes $scene -include_internal_latency -digits 1 >> $file
    }
}

# Worst slack of each scene, cell count and utilization
proc report_stage {stage title parasitics} {
    set report [open $::env(TOP_BUILD)/reports/${stage}.txt w]
    say $report "$title ($parasitics parasitics)"
    foreach scene [route_scenes] {
        say $report [format "  %-34s %9.1f ps" "worst setup slack, $scene" [worst_slack -max -scene $scene]]
    }
    foreach scene [route_scenes] {
        say $report [format "  %-34s %9.1f ps" "worst hold slack, $scene" [worst_slack -min -scene $scene]]
    }

    set used  0.0
    set cells 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    say $report [format "  %-34s %9d" "standard cells (no taps, no fill)" $cells]
    say $report [format "  %-34s %9.1f %%" "utilization (cells, taps, banks)" [expr {100.0 * $used / $core_area}]]
    close $report

    foreach scene [route_scenes] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
                      -fields {fanout capacitance slew} -digits 1 > $::env(TOP_BUILD)/reports/${stage}_setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
                      -digits 1 > $::env(TOP_BUILD)/reports/${stage}_hold_$scene.txt
    }
    report_electrical $::env(TOP_BUILD)/reports/${stage}_electrical.txt {tst_scan_en tst_scan_mode tst_mbist_mode}
}
