# ==============================================================================
# area_sources.tcl : standard-cell area of a placed level by source
# ==============================================================================
#
#   AREA_DB=LEVEL.odb AREA_SYNTH=synth.v AREA_TOP=MODULE \
#       openroad -no_init -exit scripts/area_sources.tcl
#
# Sources by instance name, as the layout tool names what it adds: hold
# (hold repair), rebuffer and split (setup repair), wire (long-wire repair),
# input and output (port buffers), clock tree cells (the clock nets' drivers
# that synthesis did not make), tie, spare, and the synthesised cells. For a
# synthesised cell the area is split into its synthesised master and the
# growth by sizing since (the master in the database against the one in the
# synthesis netlist). Fill, decap and tap cells are left out.

foreach name {AREA_DB AREA_SYNTH AREA_TOP} {
    if {![info exists ::env($name)]} { puts "area_sources: FAIL $name is not set"; exit 1 }
}

# Synthesised masters by instance name, from the synthesis netlist
set synth_master [dict create]
set channel [open $::env(AREA_SYNTH) r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+_ASAP7_75t_[RLS]+)\s+(\S+)\s*\(} $line -> master inst]} {
        dict set synth_master [string trimleft $inst "\\"] $master
    }
}
close $channel

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
        }
    }
}

foreach kind {synth scan sizing hold rebuffer split wire port clock tie spare other} {
    set area($kind) 0.0
    set count($kind) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set mname  [$master getName]
    if {[$master isBlock] || [string match FILLER* $mname] || [string match DECAP* $mname] ||
        [string match TAPCELL* $mname]} { continue }
    set name [$inst getName]
    set key  [string map {\\ ""} $name]
    set a [area_of $master]
    if {[dict exists $synth_master $key]} {
        set sname [dict get $synth_master $key]
        set smaster [$db findMaster $sname]
        set sa [expr {$smaster eq "NULL" ? $a : [area_of $smaster]}]
        set area(synth) [expr {$area(synth) + $sa}]
        incr count(synth)
        # A flop swapped for its scan twin grows by the scan multiplexer;
        # any other change of master is sizing.
        set grown [expr {[string match DFF* $sname] && [string match SDF* $mname] ? "scan" : "sizing"}]
        set area($grown) [expr {$area($grown) + $a - $sa}]
        if {$a != $sa} { incr count($grown) }
        continue
    }
    switch -glob -- $name {
        hold*     { set kind hold }
        rebuffer* { set kind rebuffer }
        split*    { set kind split }
        wire*     { set kind wire }
        input* - output* { set kind port }
        spare*    { set kind spare }
        default {
            if {[dict exists $clock_drivers $name]} { set kind clock } \
            elseif {[string match TIE* $mname]} { set kind tie } \
            else { set kind other }
        }
    }
    set area($kind) [expr {$area($kind) + $a}]
    incr count($kind)
}
set total 0.0
foreach kind {synth scan sizing hold rebuffer split wire port clock tie spare other} {
    set total [expr {$total + $area($kind)}]
    puts [format "area: %-9s %6d cells %9.1f um2" $kind $count($kind) $area($kind)]
}
puts [format "area: %-9s %6s       %9.1f um2" total "" $total]
