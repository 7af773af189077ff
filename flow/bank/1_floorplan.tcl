# ==============================================================================
# 1_floorplan.tcl : bank core, macro columns, pins, taps, grid
# ==============================================================================
#
# Drawn in the unmirrored view: the outer edge is west, the spine is east. The
# top mirrors the east pair (MY), so one abstract serves all four banks.

source flow/common/setup.tcl
source flow/bank/plan.tcl

read_physical_views
read_timing_views SS
read_verilog $build/synth.v
link_design $level

read_constraints {func}
bar_cells

set site        [[lindex [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] getSites] 0] getName]
set site_width  0.054
set row_height  0.270

# M4 track pitch. The macro pins sit on M4 at offsets that fall on the M4
# tracks only when the macro's own y is a whole multiple of this pitch; off
# it, the router finds no access point on any pin.
set pin_track_pitch 0.048

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ------------------------------------------------------------------------------
# Macros by instance name
# ------------------------------------------------------------------------------
proc macro_of {wrapper} {
    set inst [[block] findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
        error "floorplan: no macro $wrapper.u_macro in the netlist"
    }
    return $inst
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ------------------------------------------------------------------------------
# Cell area, with every flop counted as its scan twin
# ------------------------------------------------------------------------------
# The outline is fixed by the plan; the synthesized area only foretells the
# utilization, which the report prints.
set cell_area  0.0
set macro_area 0.0

foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    lassign [master_size $inst] width height
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
        set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
        set width [microns [$master getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# ------------------------------------------------------------------------------
# Outline: the plan's width and height, held to the site and row grid
# ------------------------------------------------------------------------------
proc on_grid {value step} {
    return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

# The outer column must fit the plan's height: three 256x64 stacked on whole
# rows set it at release 1.2; at wide two of them stand under it.
set outer_height 0.0
foreach wrapper $plan(outer_column) {
    lassign [master_size [macro_of $wrapper]] width height
    set outer_height [expr {$outer_height + [snap_up $height $row_height]}]
}
set core_height $plan(core_height_um)
set core_width  $plan(core_width_um)

if {$outer_height > $core_height + 1e-6} {
    error "floorplan: plan height $core_height um, outer macro column $outer_height um"
}
if {![on_grid $core_width $site_width] || ![on_grid $core_height $row_height]} {
    error "floorplan: outline $core_width x $core_height um off the $site_width um site and $row_height um row grid"
}
if {$core_width * $core_height > $plan(die_area_limit_um2)} {
    error "floorplan: outline [expr {$core_width * $core_height}] um2 over the goal of $plan(die_area_limit_um2) um2"
}

# Where the north pair of banks abuts the south pair (plan section 23.6),
# the rows stop short of the north edge (plan(north_cut_rows)), so that two
# banks' edge rails and their V1 arrays never lie on one line.
set rows_top [expr {$core_height - $plan(north_cut_rows) * $row_height}]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
                     -core_area [list 0 0 $core_width $rows_top] \
                     -site $site
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------
# West to east (flow/bank/plan.tcl). The outer column stands flush with the
# west core edge, each macro on whole rows, then raised onto the M4 track
# grid. Each next column stands one channel in front of the pin edge of the
# one before. Every macro keeps the plan's orientation, R0 or MY, whose pins
# fall on M4 tracks at a y on the track grid.
if {$plan(macro_orient) ni {R0 MY}} {
    error "floorplan: macro orientation $plan(macro_orient); a macro flipped in y has its pins off the M4 tracks"
}
# A gap between a column and the core edge either holds no row once the tap
# halo is cut away, or is a channel of the least width: between the two its
# rows would hold cells in a narrow gap. A column stands centred on the
# core's height where both gaps pass, else flush with the south edge.
proc gap_ok {gap} {
    global plan row_height
    return [expr {$gap < $plan(macro_halo_um) + $row_height - 1e-6 || $gap >= $plan(least_channel_um) - 1e-6}]
}

proc column_y {column_height core_height} {
    global row_height
    set centred [snap_up [expr {($core_height - $column_height) / 2.0}] $row_height]
    if {[gap_ok $centred] && [gap_ok [expr {$core_height - $column_height - $centred}]]} {
        return $centred
    }
    if {[gap_ok [expr {$core_height - $column_height}]]} {
        return 0.0
    }
    error "floorplan: a column of $column_height um leaves a narrow gap at either place"
}

set column_x     0.0
set column_edges {}
foreach column $plan(columns) {
    set column_height 0.0
    set column_width  0.0
    foreach wrapper $column {
        lassign [master_size [macro_of $wrapper]] width height
        set column_height [expr {$column_height + [snap_up $height $row_height]}]
        set column_width  [expr {max($column_width, $width)}]
    }
    set y [column_y $column_height $core_height]
    foreach wrapper $column {
        set inst [macro_of $wrapper]
        lassign [master_size $inst] width height
        place_macro -macro_name [$inst getName] -location [list $column_x [snap_up $y $pin_track_pitch]] \
                    -orientation $plan(macro_orient) -exact
        set y [expr {$y + [snap_up $height $row_height]}]
    }
    lappend column_edges [list $column_x [expr {$column_x + $column_width}]]
    set column_x [snap_up [expr {$column_x + $column_width + $plan(channel_um)}] $site_width]
}

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

set logic_width [expr {$core_width - [lindex $column_edges end 1]}]
if {$logic_width < $plan(least_channel_um)} {
    error "floorplan: only $logic_width um east of the inner column"
}

# ------------------------------------------------------------------------------
# Gaps beside macros: a gap narrower than a channel gets no cells
# ------------------------------------------------------------------------------
proc macro_boxes {} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
                                                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

# Free space from each macro edge to the next macro or the core edge,
# measured straight out along the macro's own span.
proc edge_gaps {core_width core_height} {
    set boxes [macro_boxes]
    set gaps {}
    foreach box $boxes {
        lassign $box name x0 y0 x1 y1
        set north [expr {$core_height - $y1}]
        set south $y0
        set east  [expr {$core_width - $x1}]
        set west  $x0
        foreach other $boxes {
            lassign $other other_name u0 v0 u1 v1
            if {$other_name eq $name} continue
            set across_x [expr {$u0 < $x1 && $u1 > $x0}]
            set across_y [expr {$v0 < $y1 && $v1 > $y0}]
            if {$across_x && $v0 >= $y1} { set north [expr {min($north, $v0 - $y1)}] }
            if {$across_x && $v1 <= $y0} { set south [expr {min($south, $y0 - $v1)}] }
            if {$across_y && $u0 >= $x1} { set east  [expr {min($east,  $u0 - $x1)}] }
            if {$across_y && $u1 <= $x0} { set west  [expr {min($west,  $x0 - $u1)}] }
        }
        lappend gaps [list $name $x0 $y0 $x1 $y1 $north $south $east $west]
    }
    return $gaps
}

set blocked {}
foreach gap [edge_gaps $core_width $core_height] {
    lassign $gap name x0 y0 x1 y1 north south east west
    if {$north > 0.001 && $north < $plan(least_channel_um)} {
        lappend blocked [list $x0 $y1 $x1 [expr {$y1 + $north}]]
    }
    if {$south > 0.001 && $south < $plan(least_channel_um)} {
        lappend blocked [list $x0 [expr {$y0 - $south}] $x1 $y0]
    }
    if {$east > 0.001 && $east < $plan(least_channel_um)} {
        lappend blocked [list $x1 $y0 [expr {$x1 + $east}] $y1]
    }
    if {$west > 0.001 && $west < $plan(least_channel_um)} {
        lappend blocked [list [expr {$x0 - $west}] $y0 $x0 $y1]
    }
}
# Two stacked macros see the same gap between them: block it once.
set blocked [lsort -unique $blocked]
foreach region $blocked {
    create_blockage -region $region
}

# ------------------------------------------------------------------------------
# Rows, taps, routing layers
# ------------------------------------------------------------------------------
tapcell -distance $plan(tap_distance_um) \
        -tapcell_master $plan(tap_cell) \
        -endcap_master $plan(tap_cell) \
        -halo_width_x $plan(macro_halo_um) \
        -halo_width_y $plan(macro_halo_um)

set_routing_layers -signal $plan(signal_layers) -clock $plan(signal_layers)

# ------------------------------------------------------------------------------
# Power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
# ------------------------------------------------------------------------------
# Laid before the signal pins, which keep clear of the M6 straps.
# M5 straps run over the macros and drop onto their M4 rails; the top reaches
# the M6 straps from M7.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name bank -voltage_domains CORE -pins $plan(grid_pin_layer)
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
# The M5 offset keeps every strap pair clear of the macro edges (16.72 and
# 34.72 um at release 1.2; 16.72, 34.72, 43.08, 61.13 and 77.85 um at wide),
# where a strap half over a macro gets no via to its rails.
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.900
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Pins: east edge, grouped by prefix south to north, clock in the middle
# ------------------------------------------------------------------------------
proc ports_with_prefix {prefix} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix* $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

proc track_y {layer y} {
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch  [microns [lindex [$grid getGridPatternY 0] 2]]
    return [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
}

set south_groups {}
set north_groups {}
set placed_count 0
set total_count  0
foreach prefix $plan(pin_groups) {
    incr total_count [llength [ports_with_prefix $prefix]]
}

# Groups go below the clock until half the pins are placed.
foreach prefix $plan(pin_groups) {
    set names [ports_with_prefix $prefix]
    if {$placed_count + [llength $names] / 2.0 <= $total_count / 2.0} {
        lappend south_groups $names
    } else {
        lappend north_groups $names
    }
    incr placed_count [llength $names]
}

# The reset pin and the root gate's wake pin (where the RTL has it) stand
# either side of the clock pin, beside the registers they feed.
lassign $plan(pins_beside_clock) south_neighbour north_neighbour
set south_pins [concat {*}$south_groups [ports_with_prefix $south_neighbour]]
set north_pins [concat [ports_with_prefix $north_neighbour] {*}$north_groups]
set middle     [expr {$core_height / 2.0}]

# Supply straps on a layer, as {y_low y_high} in microns, widened by the
# keep-out that a pin needs from a wide wire.
proc strap_bands {layer_name keep_out} {
    set bands {}
    foreach net_name {VDD VSS} {
        foreach swire [[[block] findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                lappend bands [list [expr {[microns [$wire yMin]] - $keep_out}] [expr {[microns [$wire yMax]] + $keep_out}]]
            }
        }
    }
    return $bands
}

proc in_bands {y bands} {
    foreach band $bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            return 1
        }
    }
    return 0
}

# A pin whose turn is on the strap layer but whose place lies on a strap
# goes to the other pin layer.
set strap_layer [lindex $plan(pin_layers) end]
set straps [strap_bands $strap_layer $plan(pin_strap_keep_out_um)]

set pin_count 0
proc place_edge_pin {name y} {
    global plan core_width pin_count strap_layer straps
    set layer [lindex $plan(pin_layers) [expr {$pin_count % [llength $plan(pin_layers)]}]]
    if {$layer eq $strap_layer && [in_bands [track_y $layer $y] $straps]} {
        set layer [lindex $plan(pin_layers) 0]
    }
    place_pin -pin_name $name -layer $layer -location [list $core_width [track_y $layer $y]] \
              -force_to_die_boundary
    incr pin_count
}

place_edge_pin mesh_clk $middle
set y $middle
foreach name [lreverse $south_pins] {
    set y [expr {$y - $plan(pin_pitch_um)}]
    place_edge_pin $name $y
}
set y $middle
foreach name $north_pins {
    set y [expr {$y + $plan(pin_pitch_um)}]
    place_edge_pin $name $y
}

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# ------------------------------------------------------------------------------
# Geometry report
# ------------------------------------------------------------------------------
set report [open $build/floorplan_report.txt w]
proc say {channel text} {
    puts $channel $text
    puts $text
}

set placed_area 0.0
foreach inst [[block] getInsts] {
    lassign [master_size $inst] width height
    set placed_area [expr {$placed_area + $width * $height}]
}

say $report "floorplan of $level"
say $report [format "  core and die         %8.2f x %8.2f um  (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
say $report [format "  cell area, scan twins %9.1f um2" $cell_area]
say $report [format "  macro area           %9.1f um2" $macro_area]
say $report [format "  synthesized share    %9.1f %%  (scan-twin cells and macros; routed target %.0f %%)" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $plan(utilization)}]]
say $report [format "  utilization now      %9.1f %%  (netlist cells, taps, macros)" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
say $report "  macros (x0 y0 x1 y1 um, orientation; gaps north south east west um)"
foreach gap [edge_gaps $core_width $core_height] {
    lassign $gap name x0 y0 x1 y1 north south east west
    set orient [[[block] findInst $name] getOrient]
    say $report [format "    %-22s %7.2f %7.2f %7.2f %7.2f  %-3s  %6.2f %6.2f %6.2f %6.2f" \
                    $name $x0 $y0 $x1 $y1 $orient $north $south $east $west]
}
set channels {}
foreach west [lrange $column_edges 0 end-1] east [lrange $column_edges 1 end] {
    lappend channels [format %.2f [expr {[lindex $east 0] - [lindex $west 1]}]]
}
say $report "  arrangement $plan(arrangement): columns west to east $plan(columns)"
say $report [format "  channels between columns %s um, logic east of inner column %6.2f um" \
                [join $channels {, }] $logic_width]
say $report "  blocked gaps: [llength $blocked] [join $blocked {; }]"
say $report "  pins: [llength $south_pins] south of mesh_clk, [llength $north_pins] north, on $plan(pin_layers) at the east edge"
close $report

save_stage 1_floorplan
