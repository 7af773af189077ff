# ==============================================================================
# route_setup.tcl : settings and helpers of stages 5 to 8
# ==============================================================================
#
# Sourced after flow/common/setup.tcl and flow/bank/plan.tcl. Kept apart from
# plan.tcl so that these settings rerun only the stages that read them.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set plan(clock_layers)            M4-M6                ;# clock wires off the crowded M2 and M3
set plan(clock_root_cell)         BUFx12f_ASAP7_75t_R  ;# one strong root at the east pin
set plan(clock_cells)             {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set plan(clock_max_skew_ps)       30                   ;# sign-off holds port registers within 45 ps of the mean
set plan(sram_clock_cell)         BUFx8_ASAP7_75t_R    ;# as the leaf buffers; keeps the SRAM clock edge under 60 ps
set plan(sram_clock_cells)        {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R} ;# sizes that trim the SRAM clock arrival
set plan(port_buffer_cell)        BUFx2_ASAP7_75t_R    ;# one small buffer at each input that meets logic
set plan(unbuffered_inputs)       {mesh_clk tst_scan_mode tst_scan_en}   ;# the clock and the static test nets
set plan(route_adjustment)        0.25                 ;# a quarter of each layer kept for detours, as the kit flow does
set plan(setup_margin_ps)         15                   ;# routes and extraction still cost some slack
set plan(routed_setup_margin_ps)  5                    ;# extracted wires: only fill is still to come
set plan(hold_margin_ps)          10                   ;# the top reads block hold 4 to 6 ps worse than alone

# Fillers of every Vt, since each row gap takes the implant of its
# neighbours; no decaps, whose M1 may touch the routed wires.
set plan(filler_cells)            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Hold repair, with the grade's delay cells freed for it alone
# ------------------------------------------------------------------------------
proc repair_hold {margin args} {
    set cells [grade bank_hold_cells]
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    repair_timing -hold -hold_margin $margin {*}$args
    if {$cells ne ""} {
        set_dont_use $cells
    }
}

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# All three modes: func takes SS and FF, mbist and shift take SS, and shift
# takes FF as well, since its scan paths run flop to flop with no logic
# between and need hold repair that func, under case analysis, never sees.
proc read_route_constraints {} {
    set ::clock_tree_built 1
    read_constraints {func mbist shift}

    # Estimates then foretell the extraction that sign-off makes.
    set_extraction_rules_file $::platform/rcx_patterns.rules
    define_scene shift_FF -mode shift -liberty [concat [corner_files FF] $::env(FLOW_LIBS)]
    set_mode func
    foreach mode {func mbist shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc route_scenes {} {
    return {SS FF mbist_SS shift_SS shift_FF}
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Nets below a clock net, through buffers alone, that drive a register: the
# leaves of that net's tree, gated branches left out.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc bterm_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set transform [odb::dbTransform]
                $transform setOrient [[$iterm getInst] getOrient]
                $transform setOffset [[$iterm getInst] getOrigin]
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
            }
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaf whose driving buffer stands nearest the point.
proc nearest_net {nets point} {
    lassign $point x y
    set best ""
    set best_distance inf
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc say {channel text} {
    puts $channel $text
    puts "stage: $text"
}

proc macro_cells {} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    return [get_cells $names]
}

proc path_slack {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Slack by mode and corner, the SRAM path group, utilization and cell count;
# parasitics names the estimate or extraction that the figures rest on.
proc report_stage {stage title parasitics} {
    set report [open $::build/${stage}_report.txt w]
    say $report "$title ($parasitics parasitics)"

    foreach scene [route_scenes] {
        say $report [format "  %-34s %8.1f ps" "worst setup slack, $scene" [worst_slack -max -scene $scene]]
    }
    foreach scene {FF shift_FF SS} {
        say $report [format "  %-34s %8.1f ps" "worst hold slack, $scene" [worst_slack -min -scene $scene]]
    }

    set macro_pins [get_pins -of_objects [macro_cells]]
    set setup [find_timing_paths -through $macro_pins -path_delay max -sort_by_slack -scenes SS]
    set hold  [find_timing_paths -through $macro_pins -path_delay min -sort_by_slack -scenes FF]
    say $report [format "  %-34s %8s ps" "SRAM path group setup, SS" [path_slack $setup]]
    say $report [format "  %-34s %8s ps" "SRAM path group hold, FF" [path_slack $hold]]

    set used 0.0
    set cells 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    say $report [format "  %-34s %8d" "standard cells (no taps, no fill)" $cells]
    say $report [format "  %-34s %8.1f %%" "utilization (cells, taps, macros)" [expr {100.0 * $used / $core_area}]]
    close $report

    foreach scene [route_scenes] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
                      -fields {fanout capacitance slew} -digits 1 > $::build/${stage}_setup_$scene.txt
    }
    foreach scene {FF shift_FF} {
        report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
                      -digits 1 > $::build/${stage}_hold_$scene.txt
    }
    report_electrical $::build/${stage}_electrical.txt {tst_scan_en tst_scan_mode}
}

# Insertion delay and skew at the registers, and arrival at the SRAM clock pins.
proc report_tree {file} {
    set channel [open $file w]
    dict for {scene pins} [::clock_arrival::sinks mesh_clk] {
        set times [dict values $pins]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        say $channel [format "tree %-9s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
                          $scene [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk rclk wclk} {
            if {[$inst findITerm $pin] eq "NULL"} continue
            set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
            say $channel [format "tree SRAM clock pin %-26s arrival %6.1f ps (late, all scenes)" [$inst getName]/$pin $arrival]
        }
    }
    close $channel
}
