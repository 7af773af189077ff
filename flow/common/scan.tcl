# ==============================================================================
# scan.tcl : scan flop swap, chain stitching and scan enable tree
# ==============================================================================
#
# OpenROAD's scan_replace fails on ASAP7, so scan goes in by database
# edits. ASAP7's SDFH has QN only, as the DFFHQN that synthesis maps to, so
# the swap keeps every connection and the chains invert from flop to flop.

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc master_named {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan: no cell $name"
    }
    return $master
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Swap: every DFFHQNxN becomes SDFHxN of the same Vt, SE on the scan enable
# ------------------------------------------------------------------------------
proc swap_scan_flops {scan_enable_port} {
    set enable_net [port_net $scan_enable_port]
    set swapped 0

    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
            continue
        }
        set scan_master [master_named SDFH${drive}_ASAP7_75t_$vt]

        set inst_name   [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create [block] $scan_master $inst_name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    global_connect
    puts "scan: $swapped flops swapped for SDFH, SE on $scan_enable_port"
    return $swapped
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------
# Flops are cut into equal bands from south to north, one band a chain; each
# band is walked in strips that turn at the west and east ends, an even number
# of strips, so that every chain starts and ends on the east side near the pins.
proc order_band {flops strip_um} {
    set points {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend points [list $inst $x $y]
    }
    set ys [lmap point $points {lindex $point 2}]
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set strips [expr {max(2, 2 * round(($high - $low) / [dbu [expr {2.0 * $strip_um}]]))}]
    set height [expr {($high - $low + 1.0) / $strips}]

    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set row {}
        foreach point $points {
            if {int(([lindex $point 2] - $low) / $height) == $strip} {
                lappend row $point
            }
        }
        set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
        foreach point [lsort -integer -index 1 $direction $row] {
            lappend ordered [lindex $point 0]
        }
    }
    return $ordered
}

# A chain must not end on the first stage of a synchroniser.
proc keep_off_chain_end {chain} {
    if {[llength $chain] > 1 && [string match *sync_stage1* [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

# Moves the scan output from the RTL's tied-low driver to the chain's last flop.
proc drive_scan_output {port net} {
    set bterm [[block] findBTerm $port]
    set old_net [$bterm getNet]
    set driver [$old_net getFirstOutput]
    set tie_net $old_net

    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        $bterm connect $net
    }

    if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

proc stitch_chains {count in_prefix out_prefix strip_um} {
    set flops {}
    foreach inst [scan_flops] {
        lassign [centre $inst] x y
        lappend flops [list $inst $y]
    }
    set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
    set total [llength $flops]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set members [keep_off_chain_end [order_band [lrange $flops $first $last] $strip_um]]

        set previous [port_net "${in_prefix}\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "[$inst getName]_scan_out"]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_scan_output "${out_prefix}\[$chain\]" $previous

        lappend chains $members
        puts "scan: chain $chain holds [llength $members] flops"
    }
    return $chains
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# The port is under case analysis in every mode, so repair leaves its net
# unbuffered: each chain gets a trunk buffer and a leaf buffer for every
# group of neighbouring flops along the chain. The timer computes no slew on
# a constant net, so area recovery in later repairs would shrink or remove
# these buffers unseen, while sign-off judges the slew on every net: the
# tree's buffers and nets are marked do-not-touch.
proc place_at {inst points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $x $y]
}

# Until the tree is built, the port's net holds every scan enable pin. A
# timing-driven placement ahead of the tree would buffer that net for its
# fanout, and the buffers would be left driving nothing once the flops move
# to the leaves: the net is held from the start.
proc hold_enable_net {scan_enable_port} {
    [port_net $scan_enable_port] setDoNotTouch 1
}

proc build_enable_tree {scan_enable_port chains group_size trunk_cell leaf_cell} {
    set port_net [port_net $scan_enable_port]
    set port_held [$port_net isDoNotTouch]
    $port_net setDoNotTouch 0
    set trunk_master [master_named $trunk_cell]
    set leaf_master  [master_named $leaf_cell]
    set buffers 0
    set tree {}

    set chain_index 0
    foreach chain $chains {
        set trunk_net [odb::dbNet_create [block] "scan_enable_trunk_$chain_index"]
        set trunk [odb::dbInst_create [block] $trunk_master "scan_enable_trunk_buffer_$chain_index"]
        [$trunk findITerm A] connect $port_net
        [$trunk findITerm Y] connect $trunk_net
        lappend tree $trunk $trunk_net
        incr buffers

        set leaf_points {}
        for {set start 0} {$start < [llength $chain]} {incr start $group_size} {
            set group [lrange $chain $start [expr {$start + $group_size - 1}]]
            set leaf_index [expr {$start / $group_size}]
            set leaf_net [odb::dbNet_create [block] "scan_enable_leaf_${chain_index}_$leaf_index"]
            set leaf [odb::dbInst_create [block] $leaf_master "scan_enable_leaf_buffer_${chain_index}_$leaf_index"]
            [$leaf findITerm A] connect $trunk_net
            [$leaf findITerm Y] connect $leaf_net
            lappend tree $leaf $leaf_net
            foreach inst $group {
                [$inst findITerm SE] connect $leaf_net
            }
            lappend leaf_points [place_at $leaf [lmap inst $group {centre $inst}]]
            incr buffers
        }
        place_at $trunk $leaf_points
        incr chain_index
    }

    # Marked once every pin is connected: a marked net takes no new pin. The
    # port's net keeps the hold it had: held in the bank, free at the top,
    # where it also drives the four banks' pins and needs repair's buffers.
    foreach object $tree {
        $object setDoNotTouch 1
    }
    $port_net setDoNotTouch $port_held
    global_connect
    puts "scan: scan enable tree of $buffers buffers, [$port_net getITermCount] loads left on $scan_enable_port"
}
