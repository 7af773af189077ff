# ==============================================================================
# measure_power.tcl : standard-cell power of one activity window
# ==============================================================================
#
#   MEASURE_LIBS MEASURE_LEFS MEASURE_DEF MEASURE_SPEF MEASURE_SDC
#   MEASURE_SAIF MEASURE_SCOPE MEASURE_NETS
#   openroad -no_init -exit scripts/measure_power.tcl
#
# MEASURE_NETS sets ::measure_nets, net name to {activity duty} per clock
# period. The timer gives every clock pin the clock's own activity over a
# file's figures, which would run gated clocks in idle; those pins take their
# net's simulated activity instead.
#
# Prints 'POWER stdcell_mw X macro_mw Y annotated_pct Z pins N', or an
# 'Error:' line and exit 1. Standard cells are every leaf instance that is
# not a block (macros), at the SDC's loads with the SPEF's parasitics.

proc fail {reason} {
    puts "Error: $reason"
    exit 1
}

foreach name {MEASURE_LIBS MEASURE_LEFS MEASURE_DEF MEASURE_SPEF MEASURE_SDC MEASURE_SAIF MEASURE_SCOPE MEASURE_NETS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(MEASURE_LIBS) $::env(MEASURE_LEFS) $::env(MEASURE_DEF) $::env(MEASURE_SPEF) \
                     $::env(MEASURE_SDC) $::env(MEASURE_SAIF) $::env(MEASURE_NETS)] {
    if {![file readable $file]} { fail "no file $file" }
}

# ------------------------------------------------------------------------------
# Design, parasitics, constraints, activity
# ------------------------------------------------------------------------------
if {[catch {
    foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
    foreach lef $::env(MEASURE_LEFS) { read_lef $lef }
    read_def $::env(MEASURE_DEF)
    read_spef $::env(MEASURE_SPEF)
    read_sdc $::env(MEASURE_SDC)
    read_saif -scope $::env(MEASURE_SCOPE) $::env(MEASURE_SAIF)
    source $::env(MEASURE_NETS)
} error]} {
    fail $error
}

# ------------------------------------------------------------------------------
# Clock pins from their nets
# ------------------------------------------------------------------------------
# All are found before any is set: each setting starts the activities anew.
set clock_set {}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "clock"} continue
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        if {![dict exists $::measure_nets $net]} { fail "no activity for clock net $net" }
        lappend clock_set $pin [dict get $::measure_nets $net]
    }
}
foreach {pin figures} $clock_set {
    lassign $figures activity duty
    set_power_activity -pins $pin -activity $activity -duty $duty
}
set clock_pins [expr {[llength $clock_set] / 2}]

# ------------------------------------------------------------------------------
# Sum by kind; count pins whose activity came from the file
# ------------------------------------------------------------------------------
set stdcell_w 0.0
set macro_w   0.0
set pins      0
set annotated 0
set scene     [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        set master [get_property $inst ref_name]
        if {[string match "FILLER*" $master] || [string match "TAPCELL*" $master] || [string match "DECAP*" $master]} continue
        fail "no Liberty for [get_full_name $inst] ($master)"
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {[string match "fake*" [get_property $inst ref_name]]} {
        set macro_w [expr {$macro_w + $total}]
        continue
    }
    set stdcell_w [expr {$stdcell_w + $total}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] in {saif user}} { incr annotated }
    }
}
if {$pins == 0} { fail "no standard-cell pin" }

puts [format "POWER stdcell_mw %.4f macro_mw %.4f annotated_pct %.2f pins %d clock_pins %d" \
          [expr {$stdcell_w * 1e3}] [expr {$macro_w * 1e3}] [expr {100.0 * $annotated / $pins}] $pins $clock_pins]
