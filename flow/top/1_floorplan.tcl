# ==============================================================================
# 1_floorplan.tcl : die, bank placement, spine, pins and power grid
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_timing_views SS   ;# slow corner alone: stages up to placement repair setup only

read_verilog $::env(TOP_NETLIST)
link_design lenham_dbp
read_constraints func
load_wire_values

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set spine_utilization 0.50   ;# synthesised cells over spine rows; scan, taps and repair come on top
set row_least_um      16.0   ;# rows under 14 um beside a macro get no taps
set pin_pitch_um      0.096  ;# two M5 tracks between die pins
set bank_halo_um      1.08   ;# cell-free strip along each bank edge, for its pin access
set tap_distance_um   25.0   ;# kit rule is 30 um to a tap

# A bank's lower edge keeps to rows (0.27 um), to its pins' M4 and M6 tracks
# (0.048, 0.064 um) and to its M6 supply straps (5.4 um), which the spine's
# straps continue: a step of 43.2 um.
set row_um          0.27
set site_um         0.054
set bank_step_um    43.2
set stack_gap_most  10.0     ;# the specification's bound on plain channels

# ------------------------------------------------------------------------------
# Sizes from the design
# ------------------------------------------------------------------------------
set banks [dict create]
foreach inst [bank_instances] {
    dict set banks [$inst getName] $inst
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    if {![dict exists $banks $name]} {
        error "1_floorplan: no hardened bank named $name"
    }
}

set bank_master [[dict get $banks u_bank0] getMaster]
set bank_w [microns [$bank_master getWidth]]
set bank_h [microns [$bank_master getHeight]]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Stacked banks: the north pair starts at the first bank step above the south pair.
set north_y [expr {ceil($bank_h / $bank_step_um) * $bank_step_um}]
set stack_gap [expr {$north_y - $bank_h}]
if {$stack_gap > $stack_gap_most} {
    error "1_floorplan: a bank of $bank_h um leaves a stack gap of $stack_gap um"
}
set die_h [expr {round(($north_y + $bank_h) / $row_um) * $row_um}]

# Spine rows: wide enough for the cells at their utilization, for taps, and
# for the longer of the two pin rows on the spine's die edges.
proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Home node and the tile's clock and reset on the south edge, under the spine
set south_ports [ports_named {req_* pred_* ntc_* mesh_clk mesh_rst_n}]
# Register port and test access on the north edge
set north_ports [ports_named {ahb_* tst_*}]

set rows_for_cells [expr {$cell_area / ($spine_utilization * $die_h)}]
set rows_for_pins  [expr {max([llength $south_ports], [llength $north_ports]) * $pin_pitch_um}]
set spine_w [expr {max($rows_for_cells, $rows_for_pins, $row_least_um) + 2 * $bank_halo_um}]
set spine_w [expr {ceil($spine_w / (8 * $site_um)) * 8 * $site_um}]

set east_x [expr {$bank_w + $spine_w}]
set die_w  [expr {$east_x + $bank_w}]

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------
# Banks stand flush with the die edges, so no row runs beside them outside
# the spine. The core stops one row short of the south and north edges, so
# the rails of the outer rows and their vias stay inside the die.
set core_y0 $row_um
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
                     -core_area [list 0 $core_y0 $die_w [expr {$die_h - $row_um}]] \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
# West pair as drawn, east pair mirrored (MY): every bank's pin edge faces the spine.
set bank_places {
    u_bank0 {west south R0}
    u_bank1 {east south MY}
    u_bank2 {west north R0}
    u_bank3 {east north MY}
}
foreach {name place} $bank_places {
    lassign $place side level orient
    set x [expr {$side eq "west" ? 0.0 : $east_x}]
    set y [expr {$level eq "south" ? 0.0 : $north_y}]
    set inst [dict get $banks $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Both stack gaps take no cells.
foreach x0 [list 0.0 $east_x] {
    odb::dbBlockage_create $block [dbu $x0] [dbu $bank_h] [dbu [expr {$x0 + $bank_w}]] [dbu $north_y]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# The vertical halo covers the stack gap, so its rows are cut away entirely.
set gap_halo [expr {$stack_gap / 2.0 + $row_um}]
tapcell -distance $tap_distance_um \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $bank_halo_um \
        -halo_width_y $gap_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set spine_x0 [expr {$bank_w + $bank_halo_um}]
set spine_x1 [expr {$east_x - $bank_halo_um}]

# Release 1.2 placed its pins by the tool along the spine's two die edges.
# A grade that must drop into release 1.2's slot places each pin as that
# layout has it, from a table taken from its final DEF (flow/common/grade.tcl).
# A table taken on another die (flow/common/grade.tcl, top_pin_table_frame:
# that die's bank width and height) keeps each pin's distance from the west
# bank's spine edge, moved by the whole number of M5 track pitches nearest
# the change of bank width, and from its own die edge, south or north.
proc pin_table_shift {bank_w die_h} {
    set frame [grade top_pin_table_frame]
    if {$frame eq ""} {
        return {0.0 0.0}
    }
    lassign $frame table_bank_w table_die_h
    set pitch 0.048                                 ;# M5 track pitch, the pins' layer
    set dx [expr {round(($bank_w - $table_bank_w) / $pitch) * $pitch}]
    set dy [expr {$die_h - $table_die_h}]
    return [list $dx $dy]
}

proc place_pins_from_table {path dx north_dy} {
    set table [open $path r]
    set count 0
    while {[gets $table line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} {
            error "1_floorplan: $path: cannot read the line '$line'"
        }
        lassign $line name layer x0 y0 x1 y1
        set dy [expr {$y0 > 1.0 ? $north_dy : 0.0}]   ;# north-edge pins follow the die's north edge
        set x0 [expr {$x0 + $dx}]
        set x1 [expr {$x1 + $dx}]
        set y0 [expr {$y0 + $dy}]
        set y1 [expr {$y1 + $dy}]
        if {[[block] findBTerm $name] eq "NULL"} {
            error "1_floorplan: $path names $name, which is no port of the design"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
                  -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr count
    }
    close $table
    puts "floorplan: $count pins placed from $path, moved by $dx um in x and $north_dy um in y at the north edge"
    return $count
}

if {[grade top_pin_table] eq ""} {
    set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_x0-$spine_x1
    set_io_pin_constraint -pin_names $north_ports -region top:$spine_x0-$spine_x1
    place_pins -hor_layers M4 -ver_layers M5
} else {
    lassign [pin_table_shift $bank_w $die_h] pin_dx pin_dy
    set placed [place_pins_from_table [grade top_pin_table] $pin_dx $pin_dy]
    set signal_ports [llength [lmap bterm [[block] getBTerms] {expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : 1}}]]
    if {$placed != $signal_ports} {
        error "1_floorplan: [grade top_pin_table] places $placed pins, the design has $signal_ports signal ports"
    }
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The bank's full-width M6 supply straps: lowest edge, pitch and width in um
proc bank_m6_straps {master net} {
    set edges {}
    set width 0
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$master getWidth] / 2} {
                lappend edges [$box yMin]
                set width [$box getDY]
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    if {[llength $edges] < 2} {
        error "1_floorplan: the bank abstract has no M6 straps of $net"
    }
    list [microns [lindex $edges 0]] [microns [expr {[lindex $edges 1] - [lindex $edges 0]}]] [microns $width]
}

lassign [bank_m6_straps $bank_master VSS] m6_ground m6_pitch m6_width
lassign [bank_m6_straps $bank_master VDD] m6_power
# The grid's offset places a strap's centre line.
set m6_first   [expr {fmod(min($m6_ground, $m6_power) + $m6_width / 2 - $core_y0 + $m6_pitch, $m6_pitch)}]
set m6_order   [expr {$m6_ground < $m6_power ? "GROUND" : "POWER"}]
set m6_spacing [expr {abs($m6_power - $m6_ground) - $m6_width}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps sit at 50 um in both axes, VDD's at (25 + 50i, 25 + 50j) um and VSS's
# 25 um on in both axes. A stripe's offset places its centre line, from the
# core's lower left corner. M9 runs up through every bump column, and an M8
# strap of the bump's own net crosses under every bump row, so that each
# bump's current goes down at the bump and not along the thin M9 first.
set bump_pitch  50.0
set bump_first  25.0                                        ;# first VDD bump, both axes
set m9_width    [grade top_m9_width_um]                     ;# wide straps, as M9 is thin (1.6 um)
set m9_offset   $bump_first
set m9_spacing  [expr {$bump_pitch / 2 - $m9_width}]

set m8_width    1.6                                         ;# spreads each bump's current sideways
set m8_spacing  [expr {$bump_pitch / 2 - $m8_width}]        ;# the pair's second strap 25 um above its first
# Three M8 pairs every 50 um: VDD under its bump rows (25) with VSS under its
# own (50), VDD at 12.5 with VSS at 37.5, and VSS at 6.25 with VDD at 31.25,
# which feeds the cells along the south edge, 50 um from the first VSS row.
set m8_rows     [list [list POWER  [expr {$bump_first - $core_y0}]] \
                      [list POWER  [expr {$bump_first / 2 - $core_y0}]] \
                      [list GROUND [expr {$bump_first / 4 - $core_y0}]]]
# The grade's fourth pair (flow/common/grade.tcl): first net and its offset
# from the die's south edge, um.
if {[grade top_m8_extra_pair] ne ""} {
    lassign [grade top_m8_extra_pair] extra_net extra_y
    lappend m8_rows [list $extra_net [expr {$extra_y - $core_y0}]]
}
set m7_width    0.544                                       ;# widest M7 strap that passed the deck
set m7_pitch    10.8                                        ;# a V6 landing every 10.8 um on each bank M6 strap
set m7_offset   2.0                                         ;# first pair clear of the die's west edge

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# Spine rails and straps as the kit's grid, with the M6 pairs on the banks'
# own tracks: spine and bank straps abut net to net and take no M6 pin track.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
                         -offset $m6_first -starts_with $m6_order

# Die-wide straps from the bumps down to the banks and the spine
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
                         -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset $m7_offset
foreach row $m8_rows {
    lassign $row m8_first m8_offset
    add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $bump_pitch \
                             -spacing $m8_spacing -offset $m8_offset -starts_with $m8_first
}
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $bump_pitch \
                         -spacing $m9_spacing -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}   ;# V6 cut spacing of the deck
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114         ;# V8 arrays that stream clean

# The banks end their grid on M6; the top's M7 straps land on it. No halo, as
# the spine's M6 straps run on into the banks' own.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells dbp_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# M1 holds cell pins and rails, so routing starts on M2; M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Geometry report
# ------------------------------------------------------------------------------
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set report [open $::env(TOP_BUILD)/reports/floorplan.txt w]
puts $report [format "%-28s %8.2f x %.2f um" "die" $die_w $die_h]
puts $report [format "%-28s %8.2f x %.2f um" "bank (abstract)" $bank_w $bank_h]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [dict get $banks $name]
    set box  [$inst getBBox]
    puts $report [format "%-28s %8.3f %8.3f  %s" "$name lower left (um)" \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
puts $report [format "%-28s %8.2f um" "stack gap (blocked)" $stack_gap]
puts $report [format "%-28s %8.2f um" "spine width (bank to bank)" $spine_w]
puts $report [format "%-28s %8.2f / %.2f / %.2f um" "rows for cells / pins / taps" $rows_for_cells $rows_for_pins $row_least_um]
puts $report [format "%-28s %8.2f um" "bank edge to spine rows" $bank_halo_um]
puts $report [format "%-28s %8.1f um2" "synthesised cell area" $cell_area]
puts $report [format "%-28s %8.1f um2" "spine row area" $row_area]
puts $report [format "%-28s %8.1f %%" "spine utilization" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "%-28s %8d / %d" "pins south / north" [llength $south_ports] [llength $north_ports]]
close $report
puts [read [open $::env(TOP_BUILD)/reports/floorplan.txt]]

save_stage 1_floorplan
