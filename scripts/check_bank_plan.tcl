# ==============================================================================
# check_bank_plan.tcl : placed bank against its floorplan and scan targets
# ==============================================================================
#
#   CHECK_DEF=placed.def PLATFORM_DIR=... FLOW_LEFS="..." openroad -exit scripts/check_bank_plan.tcl
#
# Reads the placed DEF and the flow's own plan (flow/bank/plan.tcl) and holds
# them to the specification's targets: utilization, macro columns, channels,
# pin sides, scan chains traced in the netlist, routing layers. Exits 1 on any
# failure, or when the DEF cannot be read.

source flow/bank/plan.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check: FAIL no design in $::env(CHECK_DEF)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "check: PASS $name: $detail"
    } else {
        incr ::failed
        puts "check: FAIL $name: $detail"
    }
}

set die  [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ------------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# ------------------------------------------------------------------------------
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
# The plan has no margin, so the core is the die; the rows alone would miss
# the core under the macro column.
set utilization [expr {$used / ($die_width * $die_height)}]
verdict utilization [expr {abs($utilization - $plan(utilization)) <= $plan(utilization_band)}] \
    [format "%.1f %% against %.0f %% +- %.0f" [expr {100 * $utilization}] [expr {100 * $plan(utilization)}] [expr {100 * $plan(utilization_band)}]]

# The outline is the plan's, within the die-area goal.
set outline_ok [expr {abs($die_width - $plan(core_width_um)) < 0.001 && abs($die_height - $plan(core_height_um)) < 0.001
                      && $die_width * $die_height <= $plan(die_area_limit_um2)}]
verdict outline $outline_ok [format "%.3f x %.3f um (%.0f um2) against the plan's %.3f x %.3f um, at most %.0f um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $plan(core_width_um) $plan(core_height_um) $plan(die_area_limit_um2)]

# ------------------------------------------------------------------------------
# Macro columns and orientation
# ------------------------------------------------------------------------------
proc macro_box {wrapper} {
    set inst [$::block findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

set column_ok 1
set column_detail {}
foreach wrapper $plan(outer_column) {
    set box [macro_box $wrapper]
    if {$box eq "" || [lindex $box 0] > 0.001} {
        set column_ok 0
        lappend column_detail "$wrapper not at the west core edge"
    }
}
set outer_ys [lmap wrapper $plan(outer_column) {lindex [macro_box $wrapper] 1}]
if {[lsort -real $outer_ys] ne $outer_ys || [lindex $plan(outer_column) 1] ne "u_ctr_ram"} {
    set column_ok 0
    lappend column_detail "outer column not south to north $plan(outer_column)"
}
verdict macro_columns $column_ok [expr {$column_ok ? "three 256x64 at the west edge, counter in the middle" : [join $column_detail {; }]}]

set orient_ok 1
foreach inst $macros {
    if {[$inst getOrient] ne $plan(macro_orient)} {
        set orient_ok 0
    }
}
verdict macro_orientation [expr {$orient_ok && [llength $macros] == 5}] \
    "[llength $macros] macros, orientations [lsort -unique [lmap inst $macros {$inst getOrient}]], pin edges east"

# ------------------------------------------------------------------------------
# Channels: the gap in front of the outer pin edge, and no cell in a narrow gap
# ------------------------------------------------------------------------------
set outer_edge [lindex [macro_box u_ctr_ram] 2]
set inner_edge [tcl::mathfunc::min {*}[lmap wrapper $plan(inner_column) {lindex [macro_box $wrapper] 0}]]
set channel [expr {$inner_edge - $outer_edge}]
verdict channel_width [expr {$channel >= $plan(least_channel_um) - 0.001}] \
    [format "%.2f um between the columns, at least %.1f" $channel $plan(least_channel_um)]

# A gap narrower than a channel beside a macro, up to the next macro or the
# core edge along the macro's own span, must hold no cell.
proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set gap_boxes {}
foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    set north [expr {$die_height - $y1}]
    set south $y0
    set east  [expr {$die_width - $x1}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um $other] u0 v0 u1 v1
        if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y1} { set north [expr {min($north, $v0 - $y1)}] }
        if {$u0 < $x1 && $u1 > $x0 && $v1 <= $y0} { set south [expr {min($south, $y0 - $v1)}] }
        if {$v0 < $y1 && $v1 > $y0 && $u0 >= $x1} { set east  [expr {min($east,  $u0 - $x1)}] }
    }
    if {$north > 0.001 && $north < $plan(least_channel_um)} { lappend gap_boxes [list $x0 $y1 $x1 [expr {$y1 + $north}]] }
    if {$south > 0.001 && $south < $plan(least_channel_um)} { lappend gap_boxes [list $x0 [expr {$y0 - $south}] $x1 $y0] }
    if {$east  > 0.001 && $east  < $plan(least_channel_um)} { lappend gap_boxes [list $x1 $y0 [expr {$x1 + $east}] $y1] }
}

set gap_boxes [lsort -unique $gap_boxes]
set narrow {}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    lassign [box_um $cell] x0 y0 x1 y1
    foreach gap $gap_boxes {
        lassign $gap u0 v0 u1 v1
        if {$x0 < $u1 - 0.001 && $x1 > $u0 + 0.001 && $y0 < $v1 - 0.001 && $y1 > $v0 + 0.001} {
            lappend narrow [$cell getName]
        }
    }
}
verdict narrow_gaps [expr {[llength $narrow] == 0}] \
    [expr {[llength $narrow] == 0 ? "[llength $gap_boxes] gaps under $plan(least_channel_um) um beside macros, no cell in them" : "[llength $narrow] cells in narrow gaps, first [lindex $narrow 0]"}]

# ------------------------------------------------------------------------------
# Pins: east edge, allowed layers, groups in order, clock in the middle
# ------------------------------------------------------------------------------
set off_edge {}
set wrong_layer {}
set group_spans {}
set clock_y {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[um [$box xMax]] < $die_width - 0.001} {
                lappend off_edge $name
            }
            if {$layer ni $plan(pin_layers)} {
                lappend wrong_layer "$name on $layer"
            }
            if {$name eq "mesh_clk"} {
                set clock_y $y
            }
            foreach prefix $plan(pin_groups) {
                if {[string match $prefix* $name]} {
                    dict lappend group_spans $prefix $y
                }
            }
        }
    }
}
verdict pin_edge [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] == 0 ? "every signal pin on the east edge" : "off the east edge: [lsort -unique $off_edge]"}]
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
    [expr {[llength $wrong_layer] == 0 ? "every signal pin on $plan(pin_layers)" : [lrange $wrong_layer 0 4]}]

set order_ok 1
set previous_top -1.0
foreach prefix $plan(pin_groups) {
    if {![dict exists $group_spans $prefix]} {
        set order_ok 0
        continue
    }
    set ys [dict get $group_spans $prefix]
    if {[tcl::mathfunc::min {*}$ys] < $previous_top} {
        set order_ok 0
    }
    set previous_top [tcl::mathfunc::max {*}$ys]
}
verdict pin_order $order_ok "groups south to north: $plan(pin_groups)"
verdict clock_pin [expr {$clock_y ne "" && abs($clock_y - $die_height / 2.0) < 1.0}] \
    "mesh_clk at y = $clock_y um, edge middle [expr {$die_height / 2.0}] um"

# Reset and wake pins, where the RTL has them, next to the clock pin
set beside_ok [expr {$clock_y ne ""}]
set beside_detail {}
foreach name $plan(pins_beside_clock) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend beside_detail "$name not a port"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - ($clock_y eq "" ? 0 : $clock_y))}]
    if {$distance > 2 * $plan(pin_pitch_um) + 0.1} {
        set beside_ok 0
    }
    lappend beside_detail [format "%s %.2f um from mesh_clk" $name $distance]
}
verdict clock_neighbours $beside_ok [join $beside_detail {; }]

# ------------------------------------------------------------------------------
# Scan chains, traced from each scan input through the netlist
# ------------------------------------------------------------------------------
# Loads of a net that a chain may go on to: scan inputs of flops, buffers and
# inverters that repair put on the way, and the scan output ports.
proc chain_hops {net} {
    set hops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend hops [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend hops {*}[chain_hops $out]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match tst_scan_out* [$bterm getName]]} {
            lappend hops [list port [$bterm getName]]
        }
    }
    return $hops
}

set chain_lengths {}
set chain_errors {}
set chained 0
for {set chain 0} {$chain < $plan(scan_chains)} {incr chain} {
    set bterm [$block findBTerm "tst_scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_errors "tst_scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$length <= 2 * $plan(chain_hard_limit)} {
        set hops [chain_hops $net]
        if {[llength $hops] != 1} {
            lappend chain_errors "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $hops 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_errors "chain $chain stops at [$object getName]"
            break
        }
    }
    if {$end ne "tst_scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends at '$end'"
    }
    lappend chain_lengths $length
    incr chained $length
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]

verdict scan_chains [expr {[llength $chain_errors] == 0 && [llength $chain_lengths] == $plan(scan_chains)}] \
    [expr {[llength $chain_errors] == 0 ? "$plan(scan_chains) chains from tst_scan_in to tst_scan_out" : [join $chain_errors {; }]}]
verdict chain_length [expr {$longest > 0 && $longest <= $plan(chain_limit) && $longest <= $plan(chain_hard_limit)}] \
    "lengths $chain_lengths, at most $plan(chain_limit) planned and $plan(chain_hard_limit) specified"
verdict chain_cover [expr {$chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops in a chain"

# Spare flops (the grade's base) stay out of the chains by plan: a flop named
# spare_cNN_dffK with its D on its own cluster's tie net
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    set data_net [expr {$data eq "NULL" || [$data getNet] eq "NULL" ? "" : [[$data getNet] getName]}]
    if {[regexp {^(spare_c[0-9]+)_dff[0-9]+$} [$inst getName] -> cluster] && $data_net eq "${cluster}_tie"} {
        incr spare_flops
    } else {
        incr plain_flops
    }
}
verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops flops without scan, besides $spare_flops spare flops on their ties"

# ------------------------------------------------------------------------------
# Routing layers: nothing above the top layer, settings as planned
# ------------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $plan(top_layer)] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set signal_top [lindex [split $plan(signal_layers) -] 1]
verdict routing_layers [expr {[llength $above] == 0 && $signal_top eq "M6" && $plan(top_layer) eq "M6"}] \
    [expr {[llength $above] == 0 ? "signals $plan(signal_layers), grid and pins up to $plan(top_layer)" : [lrange [lsort -unique $above] 0 4]}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "check_bank_plan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
