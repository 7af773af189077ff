# ==============================================================================
# measure_sram_paths.tcl : functional SRAM path group slack of the bank
# ==============================================================================
#
#   MEASURE_CORNER   SS, the corner of the limit
#   MEASURE_LIBS     the corner's kit Liberty and the SRAM views
#   MEASURE_BANK     whole sign-off run of dbp_bank (layout/final.v,
#                    parasitics/CORNER.spef)
#   DBP_GRADE        speed grade, as for the constraints
#   MEASURE_JUDGE_PS optional: judge this slack alone, read nothing (self-test)
#   run by the timer (tools/measure.mk)
#
# The functional SRAM path group is every path into or out of an SRAM macro
# pin (fakeram_256x64, fakeregfile_128x64). Its worst setup slack in func at
# SS must be at least 25 ps (plan section 16), on the run's final netlist
# and extracted parasitics, with the bank's SDC in func, its derates and
# propagated clocks. The worst path's start and end are printed beside the
# verdict.

set limit_ps   25.0
set corner     -
set sram_cells {fakeram_256x64 fakeregfile_128x64}

proc fail {reason} {
    puts "MEASURE sram_path_setup_$::corner - ps $::limit_ps FAIL ($reason)"
    exit 1
}

proc verdict {slack} {
    set verdict [expr {$slack >= $::limit_ps ? "PASS" : "FAIL"}]
    puts [format "MEASURE sram_path_setup_%s %.1f ps %g %s" $::corner $slack $::limit_ps $verdict]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(MEASURE_CORNER)]} { fail "MEASURE_CORNER is not set" }
set corner $::env(MEASURE_CORNER)
if {$corner ne "SS"} { fail "the limit is taken at SS, not $corner" }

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
set run $::env(MEASURE_BANK)
foreach file [concat $::env(MEASURE_LIBS) $run/layout/final.v $run/parasitics/$corner.spef] {
    if {![file readable $file]} { fail "no file $file" }
}

# ------------------------------------------------------------------------------
# Design, parasitics, constraints of func
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[catch {
    foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
    read_verilog $run/layout/final.v
    link_design dbp_bank
    read_spef $run/parasitics/$corner.spef
    read_sdc constraints/dbp_bank.sdc
    set_propagated_clock [all_clocks]
    set_cmd_units -time ps
} error]} {
    fail $error
}

# ------------------------------------------------------------------------------
# The group: paths through any pin of an SRAM macro
# ------------------------------------------------------------------------------
set macros {}
foreach cell [get_cells -quiet -hierarchical *] {
    if {[get_property $cell ref_name] in $sram_cells} { lappend macros $cell }
}
if {![llength $macros]} { fail "no SRAM macro in the netlist" }
set pins [get_pins -quiet -of_objects $macros]
puts [format "INFO %d SRAM macros, %d pins; grade %s, func at %s" [llength $macros] [llength $pins] \
          [expr {[info exists ::env(DBP_GRADE)] ? $::env(DBP_GRADE) : "1g1"}] $corner]

set paths [find_timing_paths -through $pins -path_delay max -sort_by_slack]
if {![llength $paths]} { fail "no setup path through an SRAM macro pin" }
set worst [lindex $paths 0]
set slack [get_property $worst slack]
if {![string is double -strict $slack]} { fail "the worst path has no slack ('$slack')" }
puts [format "INFO worst path %s to %s" [get_full_name [get_property $worst startpoint]] \
          [get_full_name [get_property $worst endpoint]]]
verdict $slack
