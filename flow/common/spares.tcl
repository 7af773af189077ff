# ==============================================================================
# spares.tcl : spare cell clusters for metal-only fixes, both levels
# ==============================================================================
#
# A cluster holds the cells that a small fix needs without new base layers
# (plan section 21): two-input NAND, NOR and XOR, an AND-OR-invert, a 2:1
# select built from an AND-OR cell and an inverter (the kit has no mux cell
# outside the barred thin cells), inverters and buffers of two drive
# strengths, a tie pair and two flip-flops. The global placement stage
# inserts the clusters once its cells stand, at places found from the placed
# design:
#   - a cover of the level's standard cells: every cell has a cluster within
#     the reach less an allowance for the cluster's own spread and for
#     legalisation;
#   - one more cluster at each named module group, by the centre of its
#     cells' box.
# Every input is tied to the cluster's tie-low cell and every output is
# left open. The combinational spares and the tie pair are dont_touch; the
# flops stay free for the clock tree builder (a dont_touch flop stops it),
# have their data tied low and their clock on the net named by the stage,
# and are marked dont_touch once the tree stands (spare_flops_hold).
# Instance names: spare_cNN_KIND, nets spare_cNN_tie and spare_cNN_hi.

# Cluster mix: kind, master stem (the stage appends the threshold flavour),
# inputs tied. Every master is one the flow may use (flow/common/setup.tcl,
# bar_cells): no thin (xp) cells.
set ::spare_mix {
    nand2    NAND2x1   {A B}
    nor2     NOR2x1    {A B}
    xor2     XOR2x2    {A B}
    aoi21    AOI21x1   {A1 A2 B}
    sel_ao22 AO22x1    {A1 A2 B1 B2}
    sel_inv  INVx1     {A}
    inv1     INVx1     {A}
    inv3     INVx3     {A}
    buf2     BUFx2     {A}
    buf4     BUFx4     {A}
    tiehi    TIEHIx1   {}
    tielo    TIELOx1   {}
    dff0     DFFHQNx1  {D}
    dff1     DFFHQNx1  {D}
}

# The spares take the flavour that synthesis gives most of the logic and the
# flops (RVT, about nine cells in ten at the grade bank): a spare then fits
# on a path as the cells beside it do, and leaks least while unused.
proc spare_master {stem} {
    return ${stem}_ASAP7_75t_R
}

# Standard cells of the level with their centres in um: every instance but
# macros, hardened blocks, taps, fill and spares.
proc spare_cover_cells {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] ||
            [string match DECAP* $name] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
    }
    return $cells
}

# Cluster places that cover every cell within $radius um: one a square of
# side radius x sqrt 2, at the cell nearest the square's centre (so that a
# cluster stands among cells, never on a macro), then one more at each cell
# still uncovered, at the cell nearest the mean of the uncovered cells
# within the radius of it, until none is left.
proc spare_cover_places {cells radius} {
    set side [expr {$radius * sqrt(2.0)}]
    set core [[block] getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    foreach cell $cells {
        lassign $cell x y
        set key [expr {int(($x - $x0) / $side)}],[expr {int(($y - $y0) / $side)}]
        lassign [split $key ,] i j
        set cx [expr {$x0 + ($i + 0.5) * $side}]
        set cy [expr {$y0 + ($j + 0.5) * $side}]
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {![info exists best($key)] || $d < [lindex $best($key) 0]} {
            set best($key) [list $d $x $y]
        }
    }
    set places {}
    foreach key [lsort [array names best]] {
        lappend places [lrange $best($key) 1 2]
    }

    while {1} {
        set open [spare_uncovered $cells $places $radius]
        if {[llength $open] == 0} break
        lassign [lindex $open 0] ux uy
        set sx 0.0; set sy 0.0; set n 0
        foreach cell $open {
            lassign $cell x y
            if {hypot($x - $ux, $y - $uy) <= $radius} {
                set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
            }
        }
        set mx [expr {$sx / $n}]; set my [expr {$sy / $n}]
        set near ""
        foreach cell $open {
            lassign $cell x y
            set d [expr {hypot($x - $mx, $y - $my)}]
            if {hypot($x - $ux, $y - $uy) <= $radius && ($near eq "" || $d < [lindex $near 0])} {
                set near [list $d $x $y]
            }
        }
        lappend places [lrange $near 1 2]
    }
    return $places
}

proc spare_uncovered {cells places radius} {
    set open {}
    foreach cell $cells {
        lassign $cell x y
        set covered 0
        foreach place $places {
            lassign $place px py
            if {hypot($x - $px, $y - $py) <= $radius} { set covered 1; break }
        }
        if {!$covered} { lappend open $cell }
    }
    return $open
}

# One place a module group: the group's cell nearest the centre of the box
# of its cells (instance names that start with the group's name and a dot,
# as synthesis names a flattened module's cells).
proc spare_group_places {cells groups} {
    set places {}
    foreach group $groups {
        set members {}
        foreach cell $cells {
            set name [string map {\\ ""} [[lindex $cell 2] getName]]
            if {[string match "${group}.*" $name] || [string match "${group}/*" $name]} {
                lappend members $cell
            }
        }
        if {[llength $members] == 0} {
            error "spares: no cell of the group $group"
        }
        set xs [lmap c $members {lindex $c 0}]
        set ys [lmap c $members {lindex $c 1}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set near ""
        foreach cell $members {
            lassign $cell x y
            set d [expr {hypot($x - $cx, $y - $cy)}]
            if {$near eq "" || $d < [lindex $near 0]} { set near [list $d $x $y] }
        }
        puts [format "spares: group %-20s %5d cells, box centre %.1f %.1f um, cluster at %.1f %.1f um" \
                  $group [llength $members] $cx $cy [lindex $near 1] [lindex $near 2]]
        lappend places [lrange $near 1 2]
    }
    return $places
}

# One cluster centred at (x, y) um, in three rows: the flops; the wide gates
# and the ties; the narrow gates, inverters and buffers. Detailed placement
# legalises them later.
set ::spare_rows {
    dff0 0 dff1 0
    xor2 1 sel_ao22 1 aoi21 1 sel_inv 1 tiehi 1 tielo 1
    nand2 2 nor2 2 inv1 2 inv3 2 buf2 2 buf4 2
}

proc spare_cluster {index x y clock_net} {
    set block [block]
    set tag [format "spare_c%02d" $index]
    set tie [odb::dbNet_create $block ${tag}_tie]
    set hi  [odb::dbNet_create $block ${tag}_hi]
    foreach {kind stem inputs} $::spare_mix {
        set master($kind) [[ord::get_db] findMaster [spare_master $stem]]
        if {$master($kind) eq "NULL"} { error "spares: no master [spare_master $stem]" }
        set tied($kind) $inputs
    }
    foreach r {0 1 2} { set width($r) 0.0 }
    foreach {kind r} $::spare_rows {
        set width($r) [expr {$width($r) + [microns [$master($kind) getWidth]]}]
    }
    foreach r {0 1 2} { set at($r) [expr {$x - $width($r) / 2.0}] }

    set cells {}
    foreach {kind r} $::spare_rows {
        set inst [odb::dbInst_create $block $master($kind) ${tag}_$kind]
        $inst setLocation [dbu $at($r)] [dbu [expr {$y + ($r - 1) * 0.27}]]
        $inst setPlacementStatus PLACED
        set at($r) [expr {$at($r) + [microns [$master($kind) getWidth]]}]
        foreach pin $tied($kind) {
            [$inst findITerm $pin] connect $tie
        }
        switch $kind {
            tielo { [$inst findITerm L] connect $tie }
            tiehi { [$inst findITerm H] connect $hi }
            dff0 - dff1 { [$inst findITerm CLK] connect $clock_net }
        }
        lappend cells $inst
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    return $cells
}

# Points where the clock tree stage adds cells that global placement does
# not hold yet: a macro's clock buffer stands beside its clock pins (bank,
# 5_cts), so each macro's clock pin centres join the cover.
proc spare_macro_clock_points {pins} {
    set points {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set box [$iterm getBBox]
            lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]] ""]
        }
    }
    return $points
}

# Inserts the clusters; returns the number of clusters. Extra points (x y
# in um, as spare_macro_clock_points gives) are covered as cells are.
proc insert_spares {reach allowance groups clock_net_name report {extra_points {}}} {
    set clock_net [[block] findNet $clock_net_name]
    if {$clock_net eq "NULL"} { error "spares: no clock net $clock_net_name" }
    set cells [spare_cover_cells]
    set radius [expr {$reach - $allowance}]
    set cover [spare_cover_places [concat $cells $extra_points] $radius]
    set extra [spare_group_places $cells $groups]
    set index 0
    set channel [open $report w]
    puts $channel "# spare clusters: reach $reach um, cover radius $radius um, [llength $cells] cells and [llength $extra_points] more points, clock $clock_net_name"
    foreach place [concat $cover $extra] {
        lassign $place x y
        spare_cluster $index $x $y $clock_net
        puts $channel [format "spare_c%02d %8.2f %8.2f %s" $index $x $y \
                           [expr {$index < [llength $cover] ? "cover" : "group"}]]
        incr index
    }
    close $channel
    global_connect
    set area 0.0
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set m [$inst getMaster]
            set area [expr {$area + [microns [$m getWidth]] * [microns [$m getHeight]]}]
        }
    }
    puts [format "spares: %d clusters (%d cover, %d group), %.1f um2, flops clocked by %s" \
              $index [llength $cover] [llength $extra] $area $clock_net_name]
    return $index
}

# Spare flops: free for the tree builder, and held once it has run.
proc spare_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[string match spare_c*_dff* [$inst getName]]} { lappend flops $inst }
    }
    return $flops
}

proc spare_flops_free {} {
    foreach inst [spare_flops] { $inst setDoNotTouch 0 }
}

proc spare_flops_hold {} {
    foreach inst [spare_flops] { $inst setDoNotTouch 1 }
}
