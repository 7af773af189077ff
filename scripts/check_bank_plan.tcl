# ==============================================================================
# check_bank_plan.tcl : placed bank against its floorplan and scan targets
# ==============================================================================
#
#   CHECK_DEF=placed.def PLATFORM_DIR=... FLOW_LEFS="..." openroad -exit scripts/check_bank_plan.tcl
#
# Reads the placed DEF and the flow's own plan (flow/bank/plan.tcl, with the
# product's values from flow/common/grade.tcl) and holds them to the
# specification's targets: utilization, macro columns by the plan's
# arrangement, macro orientation, macro pins on the DEF's M4 tracks, channels
# in front of every macro pin edge, a tap in every row, pin sides, scan chains
# traced in the netlist, routing layers. Exits 1 on any failure, or when the
# DEF cannot be read.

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
# Macro columns by the plan's arrangement
# ------------------------------------------------------------------------------
# plan(columns) lists the columns west to east, each south to north. Each
# column's macros share one x, each column stands east of the one before,
# and the first stands flush with the west core edge (the core is the die).
proc macro_box {wrapper} {
    set inst [$::block findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

set column_errors {}
set column_spans {}
set listed {}
foreach column $plan(columns) {
    set boxes {}
    foreach wrapper $column {
        set box [macro_box $wrapper]
        if {$box eq ""} {
            lappend column_errors "no macro $wrapper.u_macro"
            continue
        }
        lappend listed $wrapper.u_macro
        lappend boxes [linsert $box 0 $wrapper]
    }
    if {[llength $boxes] == 0} continue
    set x [lindex $boxes 0 1]
    set east $x
    set previous_top -1.0
    foreach box $boxes {
        lassign $box wrapper x0 y0 x1 y1
        if {abs($x0 - $x) > 0.001} {
            lappend column_errors [format "%s at x = %.3f um, its column at %.3f um" $wrapper $x0 $x]
        }
        if {$y0 < $previous_top - 0.001} {
            lappend column_errors "column {$column} not south to north at $wrapper"
        }
        set previous_top $y1
        set east [expr {max($east, $x1)}]
    }
    if {[llength $column_spans] == 0 && abs($x) > 0.001} {
        lappend column_errors [format "first column {%s} at x = %.3f um, not at the west core edge" $column $x]
    }
    if {[llength $column_spans] > 0 && $x < [lindex $column_spans end 1] - 0.001} {
        lappend column_errors [format "column {%s} at x = %.3f um, not east of the column before" $column $x]
    }
    lappend column_spans [list $x $east]
}
foreach inst $macros {
    if {[$inst getName] ni $listed} {
        lappend column_errors "[$inst getName] in no column of the plan"
    }
}
set column_ok [expr {[llength $column_errors] == 0 && [llength $column_spans] == [llength $plan(columns)]}]
verdict macro_columns $column_ok [expr {$column_ok \
    ? "arrangement $plan(arrangement): [llength $column_spans] columns west to east at x [join [lmap span $column_spans {format %.2f [lindex $span 0]}] {, }] um, each south to north" \
    : [join $column_errors {; }]}]

# Release 1.2 and the grade: three 256x64 at the west edge, counter in the
# middle. Wide: the data flow's rule, the counter and both samplers in the
# columns nearest the spine (east) edge, the two signature macros west of them.
if {$plan(arrangement) eq "release"} {
    set west_edge {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[um [$box xMin]] < 0.001} {
            lappend west_edge [list [um [$box yMin]] [$inst getName] [[$inst getMaster] getName]]
        }
    }
    set west_edge [lsort -real -index 0 $west_edge]
    set masters [lsort -unique [lmap entry $west_edge {lindex $entry 2}]]
    set arrangement_ok [expr {[llength $west_edge] == 3 && $masters eq "fakeram_256x64"
                              && [lindex $west_edge 1 1] eq "u_ctr_ram.u_macro"}]
    verdict macro_arrangement $arrangement_ok [expr {$arrangement_ok \
        ? "three 256x64 at the west edge, counter in the middle" \
        : "at the west edge, south to north: [join [lmap entry $west_edge {format "%s (%s)" [lindex $entry 1] [lindex $entry 2]}] {, }]"}]
} else {
    set signature_east -1.0
    set spine_west 1e9
    set arrangement_errors {}
    foreach wrapper {u_sig_ram0 u_sig_ram1} {
        set box [macro_box $wrapper]
        if {$box eq ""} {
            lappend arrangement_errors "no macro $wrapper.u_macro"
            continue
        }
        set signature_east [expr {max($signature_east, [lindex $box 2])}]
    }
    foreach wrapper {u_ctr_ram u_blm_ram0 u_blm_ram1} {
        set box [macro_box $wrapper]
        if {$box eq ""} {
            lappend arrangement_errors "no macro $wrapper.u_macro"
            continue
        }
        set spine_west [expr {min($spine_west, [lindex $box 0])}]
    }
    if {$signature_east > $spine_west - 0.001} {
        lappend arrangement_errors [format "a signature macro reaches x = %.2f um, east of the counter or a sampler at x = %.2f um" \
                                        $signature_east $spine_west]
    }
    set arrangement_ok [expr {[llength $arrangement_errors] == 0}]
    verdict macro_arrangement $arrangement_ok [expr {$arrangement_ok \
        ? [format "counter and samplers in the columns nearest the spine edge (from x = %.2f um), signatures west of them (to x = %.2f um)" $spine_west $signature_east] \
        : [join $arrangement_errors {; }]}]
}

# ------------------------------------------------------------------------------
# Macro orientation and pins on the M4 tracks
# ------------------------------------------------------------------------------
# The DEF's M4 track patterns in y, {origin pitch} in DEF units
set m4_tracks {}
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
if {$m4_grid ne "NULL"} {
    for {set i 0} {$i < [$m4_grid getNumGridPatternsY]} {incr i} {
        lassign [$m4_grid getGridPatternY $i] origin count pitch
        lappend m4_tracks [list $origin $pitch]
    }
}
set m4_detail [join [lmap track $m4_tracks {format "origin %.3f um, pitch %.3f um" [um [lindex $track 0]] [um [lindex $track 1]]}] {; }]

# Twice a y in DEF units, so that a centre line stays a whole number
proc on_m4_track {twice_y} {
    foreach track $::m4_tracks {
        lassign $track origin pitch
        if {($twice_y - 2 * $origin) % (2 * $pitch) == 0} {
            return 1
        }
    }
    return 0
}

# The kit's macro heights are whole multiples of the M4 pitch (0.048 um) and
# their pin centre lines lie 0.012 um past a multiple, on the track origin. In
# R0 or MY the pins keep that offset and land on tracks at a y on the pitch;
# flipped in y (MX, R180) they land on tracks only at a y half a pitch
# (0.024 um) past a multiple.
set orient_errors {}
set pin_edges [dict create]
set pin_count 0
set pin_shapes 0
set off_track {}
foreach inst $macros {
    set name   [$inst getName]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width  [$master getWidth]
    set height [$master getHeight]
    set pitch  [lindex $m4_tracks 0 1]

    if {$orient in {MX R180}} {
        if {$pitch eq "" || $y0 % $pitch != $pitch / 2} {
            lappend orient_errors [format "%s %s at y = %.3f um, not half an M4 pitch past a multiple" $name $orient [um $y0]]
        }
    } elseif {$orient ni {R0 MY}} {
        lappend orient_errors "$name $orient, not R0, MY, MX or R180"
    }

    # Pin shapes from the macro's LEF, placed by the instance's orientation
    set pin_x_sum 0.0
    set pin_x_count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr pin_count
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                incr shapes
                incr pin_shapes
                set twice_x [expr {[$shape xMin] + [$shape xMax]}]
                set twice_y [expr {[$shape yMin] + [$shape yMax]}]
                if {$orient in {MY R180}} { set twice_x [expr {2 * $width  - $twice_x}] }
                if {$orient in {MX R180}} { set twice_y [expr {2 * $height - $twice_y}] }
                set pin_x_sum [expr {$pin_x_sum + $x0 + $twice_x / 2.0}]
                incr pin_x_count
                set placed_y [expr {2 * $y0 + $twice_y}]
                if {$orient ni {R0 MY MX R180} || ![on_m4_track $placed_y]} {
                    lappend off_track [format "%s/%s at y = %.3f um" $name [$mterm getName] [um [expr {$placed_y / 2.0}]]]
                }
            }
        }
        if {$shapes == 0} {
            lappend off_track "$name/[$mterm getName] without an M4 shape"
        }
    }
    # The pin edge is the macro side its pins stand on
    if {$pin_x_count > 0} {
        set centre [expr {$x0 + $width / 2.0}]
        dict set pin_edges $name [expr {$pin_x_sum / $pin_x_count > $centre ? "east" : "west"}]
    }
}

verdict macro_orientation [expr {[llength $orient_errors] == 0 && [llength $macros] == 5}] \
    [expr {[llength $orient_errors] == 0 \
        ? "[llength $macros] macros, orientations [lsort -unique [lmap inst $macros {$inst getOrient}]], pin edges [lsort -unique [dict values $pin_edges]]" \
        : "[llength $macros] macros; [join $orient_errors {; }]"}]

set tracks_ok [expr {[llength $m4_tracks] > 0 && $pin_count > 0 && [llength $off_track] == 0}]
verdict macro_pin_tracks $tracks_ok [expr {$tracks_ok \
    ? "$pin_count macro signal pins ($pin_shapes M4 shapes) on the M4 tracks ($m4_detail)" \
    : [expr {[llength $m4_tracks] == 0 ? "no M4 tracks in the DEF" \
        : "[llength $off_track] of $pin_shapes macro pin shapes off the M4 tracks ($m4_detail), first [join [lrange $off_track 0 3] {; }]"}]}]

# ------------------------------------------------------------------------------
# Channels: a channel in front of each pin edge, and no cell in a narrow gap
# ------------------------------------------------------------------------------
proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Straight out from the pin edge along the macro's own span, up to the next
# macro or the core edge
set narrowest {}
set narrow_channels {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_um $inst] x0 y0 x1 y1
    if {![dict exists $pin_edges $name]} {
        lappend narrow_channels "$name has no pin edge"
        continue
    }
    set edge [dict get $pin_edges $name]
    set gap [expr {$edge eq "east" ? $die_width - $x1 : $x0}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um $other] u0 v0 u1 v1
        if {$v0 >= $y1 || $v1 <= $y0} continue
        if {$edge eq "east" && $u1 > $x1} { set gap [expr {min($gap, max(0.0, $u0 - $x1))}] }
        if {$edge eq "west" && $u0 < $x0} { set gap [expr {min($gap, max(0.0, $x0 - $u1))}] }
    }
    if {$gap < $plan(channel_um) - 0.001} {
        lappend narrow_channels [format "%.2f um in front of %s (%s)" $gap $name $edge]
    }
    if {$narrowest eq "" || $gap < [lindex $narrowest 0]} {
        set narrowest [list $gap $name $edge]
    }
}
set between {}
foreach west [lrange $column_spans 0 end-1] east [lrange $column_spans 1 end] {
    lappend between [format %.2f [expr {[lindex $east 0] - [lindex $west 1]}]]
}
set logic_width [expr {[llength $column_spans] ? $die_width - [lindex $column_spans end 1] : 0.0}]
set channel_ok [expr {[llength $narrow_channels] == 0 && $narrowest ne ""}]
verdict channel_width $channel_ok [expr {$channel_ok \
    ? [format "%d pin edges, narrowest %.2f um in front of %s (%s), at least %.1f; %s um between the columns, %.2f um of logic east of the last" \
        [dict size $pin_edges] {*}$narrowest $plan(channel_um) [join $between {, }] $logic_width] \
    : "[join $narrow_channels {; }], at least $plan(channel_um)"}]

# A gap narrower than a channel beside a macro, up to the next macro or the
# core edge along the macro's own span, must hold no cell.
set gap_boxes {}
foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    set north [expr {$die_height - $y1}]
    set south $y0
    set east  [expr {$die_width - $x1}]
    set west  $x0
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um $other] u0 v0 u1 v1
        if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y1} { set north [expr {min($north, $v0 - $y1)}] }
        if {$u0 < $x1 && $u1 > $x0 && $v1 <= $y0} { set south [expr {min($south, $y0 - $v1)}] }
        if {$v0 < $y1 && $v1 > $y0 && $u0 >= $x1} { set east  [expr {min($east,  $u0 - $x1)}] }
        if {$v0 < $y1 && $v1 > $y0 && $u1 <= $x0} { set west  [expr {min($west,  $x0 - $u1)}] }
    }
    if {$north > 0.001 && $north < $plan(least_channel_um)} { lappend gap_boxes [list $x0 $y1 $x1 [expr {$y1 + $north}]] }
    if {$south > 0.001 && $south < $plan(least_channel_um)} { lappend gap_boxes [list $x0 [expr {$y0 - $south}] $x1 $y0] }
    if {$east  > 0.001 && $east  < $plan(least_channel_um)} { lappend gap_boxes [list $x1 $y0 [expr {$x1 + $east}] $y1] }
    if {$west  > 0.001 && $west  < $plan(least_channel_um)} { lappend gap_boxes [list [expr {$x0 - $west}] $y0 $x0 $y1] }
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
# Taps: one in every row, and no short row beside a macro
# ------------------------------------------------------------------------------
# The tap halos split the rows around the macros. The tap cell serves as tap
# and end cap, so every row holds one; the kit's tap rule gives a row under
# 14 um none, so no such row may stand beside a macro.
set tap_row_least_um 14.0

set taps_at [dict create]
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plan(tap_cell)} continue
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [list [$box xMin] [$box xMax]]
    incr tap_count
}

# A row beside a macro lies within the halo and one site or row of it.
set macro_boxes [lmap inst $macros {$inst getBBox}]
proc beside_macro {row_box site_width row_height} {
    set reach_x [expr {round($::plan(macro_halo_um) * $::dbu) + $site_width}]
    set reach_y [expr {round($::plan(macro_halo_um) * $::dbu) + $row_height}]
    foreach box $::macro_boxes {
        if {[$row_box xMin] - $reach_x < [$box xMax] && [$row_box xMax] + $reach_x > [$box xMin]
            && [$row_box yMin] - $reach_y < [$box yMax] && [$row_box yMax] + $reach_y > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set rows [$block getRows]
set untapped {}
set short_beside {}
set shortest {}
foreach row $rows {
    set box [$row getBBox]
    set length [um [expr {[$box xMax] - [$box xMin]}]]
    set tapped 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach span [dict get $taps_at [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        lappend untapped [format "%s (%.3f um at y = %.3f um)" [$row getName] $length [um [$box yMin]]]
    }
    set site [$row getSite]
    if {$length < $tap_row_least_um && [beside_macro $box [$site getWidth] [$site getHeight]]} {
        lappend short_beside [format "%s (%.3f um at y = %.3f um)" [$row getName] $length [um [$box yMin]]]
    }
    if {$shortest eq "" || $length < [lindex $shortest 0]} {
        set shortest [list $length [$row getName] [um [$box xMin]] [um [$box yMin]]]
    }
}
set shortest_detail [expr {$shortest eq "" ? "no row" : [format "shortest %.3f um (%s at x = %.3f, y = %.3f um)" {*}$shortest]}]

set taps_ok [expr {[llength $rows] > 0 && $tap_count > 0 && [llength $untapped] == 0}]
verdict row_taps $taps_ok [expr {$taps_ok \
    ? "[llength $rows] rows, each with a tap cell ($tap_count $plan(tap_cell)); $shortest_detail" \
    : "[llength $untapped] of [llength $rows] rows without a tap cell ($tap_count $plan(tap_cell)), first [join [lrange $untapped 0 3] {; }]"}]
verdict short_rows [expr {[llength $rows] > 0 && [llength $short_beside] == 0}] \
    [expr {[llength $short_beside] == 0 \
        ? "no row under $tap_row_least_um um beside a macro; [llength $rows] rows, $shortest_detail" \
        : "[llength $short_beside] rows under $tap_row_least_um um beside a macro, first [join [lrange $short_beside 0 3] {; }]"}]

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
