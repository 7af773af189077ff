# ==============================================================================
# measure_channels.tcl : channels between the stacked partitions at the top
# ==============================================================================
#
#   MEASURE_LEFS="TECH.lef CELLS.lef BANK.lef" MEASURE_DEF=TOP.def \
#       openroad -no_init -exit scripts/measure_channels.tcl
#
# The gap between each pair of partitions stacked in one column, at most
# 10 um. The spine between the two columns holds the top's logic and is
# reported, not judged.

set limit_um  10.0
set bank_cell dbp_bank
set banks     4

proc fail {reason} {
    puts "MEASURE partition_channel_width - um $::limit_um FAIL ($reason)"
    exit 1
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
foreach name {MEASURE_LEFS MEASURE_DEF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach lef $::env(MEASURE_LEFS) {
    if {![file readable $lef]} { fail "no file $lef" }
    if {[catch {read_lef $lef} error]} { fail "read_lef $lef: $error" }
}
if {![file readable $::env(MEASURE_DEF)]} { fail "no file $::env(MEASURE_DEF)" }
if {[catch {read_def $::env(MEASURE_DEF)} error]} { fail "read_def: $error" }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in the DEF" }
set dbu [expr {double([$block getDefUnits])}]

# ------------------------------------------------------------------------------
# Partition outlines
# ------------------------------------------------------------------------------
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
if {[llength $outlines] != $banks} { fail "[llength $outlines] partitions placed, expected $banks" }

# ------------------------------------------------------------------------------
# Gaps: stacked pairs (overlap in x) are judged, side-by-side pairs reported
# ------------------------------------------------------------------------------
proc cells_in {block dbu x0 y0 x1 y1} {
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} continue
        lassign [$inst getLocation] x y
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr cells }
    }
    return $cells
}

set widest -1.0
foreach first $outlines {
    foreach second $outlines {
        lassign $first  name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > 0} {
            set gap   [expr {max($by0 - $ay1, $ay0 - $by1)}]
            set low   [expr {min($ay1, $by1)}]
            set cells [cells_in $block $dbu [expr {max($ax0, $bx0)}] $low [expr {min($ax1, $bx1)}] [expr {$low + $gap}]]
            puts [format "INFO %s / %s stacked: channel %.3f um over %.2f um, %d cells in it" $name_a $name_b $gap $overlap_x $cells]
            set widest [expr {max($widest, $gap)}]
        } elseif {$overlap_y > 0} {
            set gap   [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set left  [expr {min($ax1, $bx1)}]
            set cells [cells_in $block $dbu $left [expr {max($ay0, $by0)}] [expr {$left + $gap}] [expr {min($ay1, $by1)}]]
            puts [format "INFO %s / %s side by side: spine %.3f um, %d cells in it (the top's logic, not a plain channel)" \
                      $name_a $name_b $gap $cells]
        }
    }
}
if {$widest < 0} { fail "no stacked pair of partitions" }

set verdict [expr {$widest <= $limit_um ? "PASS" : "FAIL"}]
puts [format "MEASURE partition_channel_width %.3f um %g %s" $widest $limit_um $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
