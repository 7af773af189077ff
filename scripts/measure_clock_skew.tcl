# ==============================================================================
# measure_clock_skew.tcl : clock insertion and skew across the levels
# ==============================================================================
#
#   MEASURE_CORNER   SS or FF
#   MEASURE_LIBS     the corner's kit Liberty and the SRAM views
#   MEASURE_BANK     whole sign-off run of dbp_bank (layout/final.v, parasitics/CORNER.spef)
#   MEASURE_TOP      the same of lenham_dbp; unset: the bank alone
#   sta -no_init -exit scripts/measure_clock_skew.tcl
#
# Clock arrival (insertion delay, from the mesh_clk port, propagated, with
# the level's SDC in func and its OCV derates taken off, so that the figure
# is the tree's own) at every register clock pin and SRAM clock pin,
# by group: top registers, bank registers, SRAM clock pins. The skew is the
# spread over all sinks of all groups. Limit 45 ps: 5 % of the 909 ps
# period, sign-off's bound for ASAP7 registers.

set limit_ps   45.0
set corner     $::env(MEASURE_CORNER)
set banks      {u_bank0 u_bank1 u_bank2 u_bank3}
set sram_cells {fakeram_256x64 fakeregfile_128x64}
set sram_pins  {clk rclk wclk}

proc fail {reason} {
    puts "MEASURE clock_skew_$::corner - ps $::limit_ps FAIL ($reason)"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs, every one required
# ------------------------------------------------------------------------------
foreach name {MEASURE_LIBS MEASURE_BANK} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set levels [list bank $::env(MEASURE_BANK)]
if {[info exists ::env(MEASURE_TOP)]} {
    lappend levels top $::env(MEASURE_TOP)
}
foreach {level run} $levels {
    foreach file [list $run/layout/final.v $run/parasitics/$corner.spef] {
        if {![file readable $file]} { fail "no file $file" }
    }
}
foreach lib $::env(MEASURE_LIBS) {
    if {![file readable $lib]} { fail "no file $lib" }
}

# ------------------------------------------------------------------------------
# Design, parasitics, constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[catch {
    foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
    read_verilog $::env(MEASURE_BANK)/layout/final.v
    if {[info exists ::env(MEASURE_TOP)]} {
        read_verilog $::env(MEASURE_TOP)/layout/final.v
        link_design lenham_dbp
        read_spef $::env(MEASURE_TOP)/parasitics/$corner.spef
        foreach bank $banks {
            read_spef -path $bank $::env(MEASURE_BANK)/parasitics/$corner.spef
        }
        read_sdc constraints/lenham_dbp.sdc
    } else {
        link_design dbp_bank
        read_spef $::env(MEASURE_BANK)/parasitics/$corner.spef
        read_sdc constraints/dbp_bank.sdc
    }
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set_cmd_units -time ps
} error]} {
    fail $error
}

# ------------------------------------------------------------------------------
# Sinks by group
# ------------------------------------------------------------------------------
proc group_of {pin} {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $::sram_cells} { return sram }
    if {[info exists ::env(MEASURE_TOP)] && ![regexp {^u_bank[0-3]/} $name]} { return top }
    return bank
}

# Clock gates are left out: their own skew moves no data
set sinks [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -quiet -hierarchical *] {
    if {[get_property $cell ref_name] ni $sram_cells} continue
    foreach pin_name $sram_pins {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {[llength $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
}

foreach group {top bank sram} {
    set low($group)   1e9
    set high($group) -1e9
    set sum($group)   0.0
    set count($group) 0
}
dict for {name pin} $sinks {
    set ps [get_property $pin arrival_max_rise]
    if {$ps eq "" || ![string is double $ps]} {
        fail "no clock arrival at $name"
    }
    set group [group_of $pin]
    set low($group)  [expr {min($low($group), $ps)}]
    set high($group) [expr {max($high($group), $ps)}]
    set sum($group)  [expr {$sum($group) + $ps}]
    incr count($group)
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
if {$count(bank) == 0 || $count(sram) == 0} { fail "no bank register or SRAM clock pin found" }
if {[info exists ::env(MEASURE_TOP)] && $count(top) == 0} { fail "no top register found" }

set all_low   1e9
set all_high -1e9
foreach group {top bank sram} {
    if {$count($group) == 0} continue
    puts [format "INFO %s %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
              $corner $group $count($group) $low($group) $high($group) \
              [expr {$sum($group) / $count($group)}] [expr {$high($group) - $low($group)}]]
    set all_low  [expr {min($all_low, $low($group))}]
    set all_high [expr {max($all_high, $high($group))}]
}
set skew    [expr {$all_high - $all_low}]
set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "MEASURE clock_skew_%s %.1f ps %g %s" $corner $skew $limit_ps $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
