# ==============================================================================
# measure_clock_skew.tcl : clock insertion and skew across the levels
# ==============================================================================
#
#   MEASURE_CORNER   SS or FF
#   MEASURE_LIBS     the corner's kit Liberty and the SRAM views
#   MEASURE_BANK     whole sign-off run of dbp_bank (layout/final.v, parasitics/CORNER.spef)
#   MEASURE_TOP      the same of lenham_dbp; unset: the bank alone
#   DBP_GRADE        speed grade, 1g1 (release 1.2, the default), 1g2 or wide
#                    (release 1.7)
#   MEASURE_CONSTRAINTS optional: folder of the levels' SDC files (constraints)
#   MEASURE_JUDGE_PS optional: judge this skew alone, read nothing (self-test)
#   run by the timer (tools/measure.mk)
#
# Clock arrival (insertion delay, from the mesh_clk port, propagated, with
# the level's SDC in func and its OCV derates taken off, so that the figure
# is the tree's own) at every register clock pin and SRAM clock pin,
# by group: top registers, bank registers, SRAM clock pins. The skew is the
# spread over all sinks of all groups. Limit 5 % of the grade's period,
# sign-off's bound for ASAP7 registers, in whole picoseconds: 45 ps at 1g1
# (909 ps, plan), 41 ps at 1g2 (833 ps), 45 ps at wide (909 ps). The period
# of the level's SDC in func must be the grade's.
#
# With the top, insertion is also given by level: the top's tree from the
# port to each bank's clock pin (the first cell input behind it), and the
# bank's own tree from there to its registers and SRAM clock pins.

# Grade: period of func in ps, skew limit in ps. The names differ from the
# SDC's own globals (grade, period_ps), which read_sdc sets in this scope.
set skew_grades {1g1 {909 45.0} 1g2 {833 41.0} wide {909 45.0}}
set skew_grade  1g1
if {[info exists ::env(DBP_GRADE)]} { set skew_grade $::env(DBP_GRADE) }
set corner     $::env(MEASURE_CORNER)
set limit_ps   -
set sdc_dir    constraints
if {[info exists ::env(MEASURE_CONSTRAINTS)]} { set sdc_dir $::env(MEASURE_CONSTRAINTS) }
set banks      {u_bank0 u_bank1 u_bank2 u_bank3}
set sram_cells {fakeram_256x64 fakeregfile_128x64}
set sram_pins  {clk rclk wclk}

proc fail {reason} {
    puts "MEASURE clock_skew_$::corner - ps $::limit_ps FAIL ($reason)"
    exit 1
}

if {![dict exists $skew_grades $skew_grade]} {
    fail "DBP_GRADE is $skew_grade, not one of [dict keys $skew_grades]"
}
lassign [dict get $skew_grades $skew_grade] skew_period_ps limit_ps
puts [format "INFO grade %s: func period %d ps, skew limit %g ps" $skew_grade $skew_period_ps $limit_ps]

proc verdict {skew} {
    set verdict [expr {$skew <= $::limit_ps ? "PASS" : "FAIL"}]
    puts [format "MEASURE clock_skew_%s %.1f ps %g %s" $::corner $skew $::limit_ps $verdict]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Self-test: the verdict on a given figure, nothing read
if {[info exists ::env(MEASURE_JUDGE_PS)]} {
    if {![string is double -strict $::env(MEASURE_JUDGE_PS)]} { fail "MEASURE_JUDGE_PS is not a number" }
    puts "INFO judged alone: $::env(MEASURE_JUDGE_PS) ps given, no timing read"
    verdict $::env(MEASURE_JUDGE_PS)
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
        read_sdc $sdc_dir/lenham_dbp.sdc
    } else {
        link_design dbp_bank
        read_spef $::env(MEASURE_BANK)/parasitics/$corner.spef
        read_sdc $sdc_dir/dbp_bank.sdc
    }
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set_cmd_units -time ps
} error]} {
    fail $error
}
set sdc_period_ps [get_property [get_clocks mesh_clk] period]
if {![string is double -strict $sdc_period_ps] || abs($sdc_period_ps - $skew_period_ps) > 0.01} {
    fail "the SDC's func period is $sdc_period_ps ps, not grade $skew_grade's $skew_period_ps ps"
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
# ------------------------------------------------------------------------------
# Insertion by level
# ------------------------------------------------------------------------------
# A bank's clock pin is hierarchical in the flat netlist: its arrival is that
# at the cell inputs on the bank's own clock net.
if {[info exists ::env(MEASURE_TOP)]} {
    foreach bank $banks {
        set pin_ps {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/mesh_clk]] {
            if {[get_property $pin direction] ne "input"} continue
            set ps [get_property $pin arrival_max_rise]
            if {[string is double -strict $ps] && $ps > -1e9} { lappend pin_ps $ps }
        }
        if {![llength $pin_ps]} { fail "no clock arrival behind $bank/mesh_clk" }
        set entry [tcl::mathfunc::min {*}$pin_ps]

        set own [dict create bank {} sram {}]
        dict for {name pin} $sinks {
            if {![string match $bank/* $name]} continue
            dict lappend own [group_of $pin] [expr {[get_property $pin arrival_max_rise] - $entry}]
        }
        set line [format "INFO %s level %s: top tree to the clock pin %.1f ps" $corner $bank $entry]
        foreach group {bank sram} {
            set times [dict get $own $group]
            if {![llength $times]} { fail "no $group sink in $bank" }
            append line [format ", bank tree to %s %.1f to %.1f ps (mean %.1f)" \
                             [expr {$group eq "bank" ? "registers" : "SRAM clock pins"}] \
                             [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                             [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        puts $line
    }
}

verdict [expr {$all_high - $all_low}]
