# ==============================================================================
# common.tcl : helpers of the metal-only fix stages (release 1.6), both levels
# ==============================================================================
#
# A metal-only fix rewires cells that stand in the base layout: spares and
# the cells whose pins it moves. No cell is added, moved, resized or removed.
# Each connection that a stage changes is printed as a "fix: connect" line and
# kept in FIX_CHANGES, which the stage writes beside its database.

set ::fix_changes {}

proc fix_say {text} {
    puts "fix: $text"
}

proc inst_of {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "fix: no instance $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fix: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return "(open)"
    }
    return [$net getName]
}

# A new net of the fix; its name must be free.
proc fix_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "fix: net $name exists already"
    }
    set net [odb::dbNet_create [block] $name]
    fix_say "new net $name"
    return $net
}

# One pin onto a net (NULL leaves it open), printed and kept. A dont_touch
# cell (every spare) is freed for the edit and held again after it, and so
# is a dont_touch net.
proc fix_connect {inst pin net} {
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach n [list $old $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} {
            $n setDoNotTouch 0
            lappend held_nets $n
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held_inst
    if {[info exists held_nets]} {
        foreach n $held_nets {
            $n setDoNotTouch 1
        }
    }
    set line [format "%-28s %-6s %-28s -> %s" [$inst getName] $pin [net_name $old] [net_name $net]]
    lappend ::fix_changes [list [$inst getName] $pin [net_name $old] [net_name $net]]
    fix_say "connect $line"
}

# Nets whose pins the fix changed: their wires no longer fit.
proc fix_touched_nets {} {
    set names {}
    foreach change $::fix_changes {
        foreach name [lrange $change 2 3] {
            if {$name ne "(open)"} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

# The nets named by a list of changes (read_changes), old and new
proc fix_touched_nets_of {changes} {
    set names {}
    foreach change $changes {
        foreach name [lrange $change 2 3] {
            if {$name ne "(open)"} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

proc write_changes {file} {
    set channel [open $file w]
    puts $channel "# instance pin old_net new_net, one connection a line (written by the fix stage)"
    foreach change $::fix_changes {
        puts $channel $change
    }
    close $channel
}

proc read_changes {file} {
    set channel [open $file r]
    set changes {}
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend changes $line
    }
    close $channel
    return $changes
}

# ------------------------------------------------------------------------------
# Cells: the base's every instance with its master, place and orientation
# ------------------------------------------------------------------------------
proc cell_records {} {
    set records {}
    foreach inst [[block] getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $records
}

proc write_cell_records {file records} {
    set channel [open $file w]
    dict for {name record} $records {
        puts $channel [list $name $record]
    }
    close $channel
}

proc read_cell_records {file} {
    set channel [open $file r]
    set records {}
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set records [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    return $records
}

# The fix may change no cell: none added, removed, resized, moved or turned.
proc check_cells_unchanged {start} {
    set now [cell_records]
    set faults {}
    dict for {name record} $start {
        if {![dict exists $now $name]} {
            lappend faults "removed $name"
        } elseif {[dict get $now $name] ne $record} {
            lappend faults "changed $name: $record -> [dict get $now $name]"
        }
    }
    dict for {name record} $now {
        if {![dict exists $start $name]} {
            lappend faults "added $name"
        }
    }
    fix_say "cells: [dict size $start] in the base, [dict size $now] now, [llength $faults] added, removed, moved or resized"
    if {[llength $faults] > 0} {
        error "fix: cells changed: [lrange $faults 0 4]"
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set n [llength $insts]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc where {inst} {
    lassign [inst_centre $inst] x y
    return [format "(%.1f, %.1f) um" $x $y]
}

# ------------------------------------------------------------------------------
# Spares: clusters spare_cNN with cells spare_cNN_KIND (flow/common/spares.tcl)
# ------------------------------------------------------------------------------
# A spare is free while every input but a flop's clock is on its cluster's
# tie net (spare_cNN_tie or spare_cNN_hi) and no output reaches a load.
proc spare_free {inst} {
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} continue   ;# a spare flop's clock is wired
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {[net_name $net] ni [list ${cluster}_tie ${cluster}_hi]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[$net getITermCount] + [$net getBTermCount] > 1 && ![string match *_tie [$net getName]] &&
                ![string match *_hi [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# dict cluster -> dict kind -> instance
proc spare_clusters {} {
    set clusters {}
    foreach inst [[block] getInsts] {
        if {[regexp {^(spare_c[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> cluster kind]} {
            dict set clusters $cluster $kind $inst
        }
    }
    return $clusters
}

# The nearest cluster to POINT whose cells of KINDS are all free, other than
# those in EXCLUDE; KINDS may name alternatives as {dff0 dff1}.
proc nearest_cluster {point kinds exclude} {
    set best ""
    set best_distance 1e9
    dict for {cluster cells} [spare_clusters] {
        if {$cluster in $exclude} continue
        set ok 1
        foreach choice $kinds {
            set found 0
            foreach kind $choice {
                if {[dict exists $cells $kind] && [spare_free [dict get $cells $kind]]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                set ok 0
                break
            }
        }
        if {!$ok} continue
        set d [distance $point [centre_of [dict values $cells]]]
        if {$d < $best_distance} {
            set best $cluster
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "fix: no cluster has free [join $kinds {, }]"
    }
    return [list $best $best_distance]
}

# The cluster's free cell of the first free kind of CHOICE
proc spare_take {cluster choice} {
    set cells [dict get [spare_clusters] $cluster]
    foreach kind $choice {
        if {[dict exists $cells $kind] && [spare_free [dict get $cells $kind]]} {
            set inst [dict get $cells $kind]
            fix_say "spare taken: [$inst getName] [[$inst getMaster] getName] at [where $inst]"
            return $inst
        }
    }
    error "fix: $cluster has no free $choice"
}

# ------------------------------------------------------------------------------
# Logic by query: drivers, loads, cones and the Liberty functions of cells
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# dict net name -> logic levels from the start net back through combinational
# cells, stopping at registers, macros and ports
proc backward_cone {net} {
    set depth [dict create [$net getName] 0]
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach n $front {
            set driver [net_driver $n]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
            foreach iterm [input_iterms $inst] {
                set in [$iterm getNet]
                if {![dict exists $depth [$in getName]]} {
                    dict set depth [$in getName] [expr {[dict get $depth [$n getName]] + 1}]
                    lappend next $in
                }
            }
        }
        set front $next
    }
    return $depth
}

# The registers whose outputs reach NET through combinational cells
proc fanin_registers {net} {
    set registers {}
    foreach name [dict keys [backward_cone [[block] findNet $net]]] {
        set driver [net_driver [[block] findNet $name]]
        if {$driver ne "" && [is_register [$driver getInst]]} {
            lappend registers [[$driver getInst] getName]
        }
    }
    return [lsort -unique $registers]
}

# A cell output's Liberty function as a Tcl expression over the array v
proc function_expr {inst pin} {
    set master [[$inst getMaster] getName]
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set function [get_property $lib_pin function]
    if {$function eq ""} {
        error "fix: $master/$pin has no function"
    }
    set expr [string map {* " && " + " || "} $function]
    regsub -all {([A-Za-z][A-Za-z0-9]*)} $expr {$v(\1)} expr
    return $expr
}

# Value of NET given VALUES (dict net name -> 0/1) at the cone's boundary
proc evaluate_net {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_register [$driver getInst]]} {
        error "fix: net $name reaches the boundary with no value"
    }
    set inst [$driver getInst]
    array set v {}
    foreach iterm [input_iterms $inst] {
        set v([[$iterm getMTerm] getName]) [evaluate_net [$iterm getNet] $values]
    }
    return [expr [function_expr $inst [[$driver getMTerm] getName]] ? 1 : 0]
}

# ------------------------------------------------------------------------------
# Scan enable: a net of the tree that the port tst_scan_en drives
# ------------------------------------------------------------------------------
proc scan_enable_leaf {net} {
    set hops 0
    while {$hops < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "tst_scan_en"} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return 0
        }
        set net [[pin_of $inst A] getNet]
        incr hops
    }
    return 0
}

# ------------------------------------------------------------------------------
# Routing of the touched nets in the level's metal layers alone
# ------------------------------------------------------------------------------
# The router lays the nets without wires and keeps every sound wire, which it
# may move aside; antenna faults are cured by metal bridges alone, which add
# no cell. The stage fails on any marker, wiring fault or unrouted net.
proc fix_route {drc_report bottom top} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
                   -droute_end_iter 64 -bridge_antennas
}

proc fix_check_routed {stage} {
    set markers [finish_route]
    fix_say "router markers left: $markers"
    if {![string is integer -strict $markers] || $markers > 0} {
        error "$stage: router markers left: '$markers'"
    }
    set faults [check_wiring]
    fix_say "wiring faults (opens, dead ends, rings): $faults"
    if {![string is integer -strict $faults] || $faults > 0} {
        error "$stage: wiring faults: '$faults'"
    }
    set unrouted {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    fix_say "unrouted nets: [llength $unrouted]"
    if {[llength $unrouted] > 0} {
        error "$stage: [llength $unrouted] unrouted nets, first [lindex $unrouted 0]"
    }
}

# A signature of every net's wire (its length, entries and box), so that a
# stage can list the nets whose metal it laid or moved.
proc wire_signatures {} {
    set signatures {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] {}
            continue
        }
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# ------------------------------------------------------------------------------
# REVISION: bit N's net on its wrapper's tie-high (1) or tie-low (0)
# ------------------------------------------------------------------------------
# The wrapper u_regs.g_rev[N].u_rev_bit holds u_tie_hi and u_tie_lo; the tie
# whose net has loads gives the bit. A move puts that net on the other tie and
# gives the moved tie's former net, which has no load, to the tie it leaves.
proc revision_bit {bit want} {
    set stem "u_regs.g_rev\\\[$bit\\\].u_rev_bit"
    set tie_hi [inst_of "$stem.u_tie_hi"]
    set tie_lo [inst_of "$stem.u_tie_lo"]
    set hi_net [[pin_of $tie_hi H] getNet]
    set lo_net [[pin_of $tie_lo L] getNet]
    set hi_loads [expr {$hi_net eq "NULL" ? 0 : [llength [net_loads $hi_net]]}]
    set lo_loads [expr {$lo_net eq "NULL" ? 0 : [llength [net_loads $lo_net]]}]
    if {($hi_loads > 0) == ($lo_loads > 0)} {
        error "fix: REVISION bit $bit has loads on both ties or on neither ($hi_loads, $lo_loads)"
    }
    set now [expr {$hi_loads > 0}]
    set net [expr {$now ? $hi_net : $lo_net}]
    fix_say "REVISION bit $bit: on its tie-[expr {$now ? "high" : "low"}] ([$net getName]), wanted $want"
    if {$now == $want} {
        return
    }
    if {$want} {
        fix_connect $tie_lo L $hi_net
        fix_connect $tie_hi H $lo_net
    } else {
        fix_connect $tie_hi H $lo_net
        fix_connect $tie_lo L $hi_net
    }
}
