# ==============================================================================
# 4_place.tcl : design repair, legal placement, setup repair at SS
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_timing_views SS   ;# slow corner alone: stages up to placement repair setup only

read_db $::env(TOP_BUILD)/3_global_place.odb
read_constraints func
load_wire_values
set_cell_rules

set block [ord::get_db_block]

# Worst setup slack in ps over the paths that the options select
proc worst_setup {args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        error "4_place: no timed path $args"
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set slew_margin   20   ;# percent of each slew limit kept for routed wires
set cap_margin    20   ;# percent of each load limit kept for routed wires
set setup_margin  45   ;# ps past zero: the tree's 400 ps insertion costs port paths about 35 ps of derate

set repair_options [list -setup -setup_margin $setup_margin]

set test_ports {tst_scan_mode tst_scan_en tst_mbist_mode}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# Case analysis keeps the test pins out of port buffering and repair, yet
# they fan out to the four banks and the clock gates: free them meanwhile.
foreach port $test_ports {
    unset_case_analysis [get_ports $port]
}

# Each port drives or is driven by one buffer of its own. Setup repair
# would otherwise rebuild the logic behind a port onto the port net itself,
# which sign-off refuses (a port that meets logic with no buffer): the
# port nets are kept as they are from here on, the clock's aside.
buffer_ports

foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ne "mesh_clk"} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints func

detailed_placement

# ------------------------------------------------------------------------------
# Setup repair, function then memory test
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing {*}$repair_options

read_constraints mbist
estimate_parasitics -placement
repair_timing {*}$repair_options

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Hold is left to the stages after the clock tree.
set reports $::env(TOP_BUILD)/reports

foreach mode {func mbist} {
    read_constraints $mode
    estimate_parasitics -placement
    set worst($mode) [sta::worst_slack -max]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/place_${mode}_setup.txt
}

# Runs between the spine and the north (far) banks, the ports and the reset
read_constraints func
estimate_parasitics -placement

set runs [dict create]
foreach bank {u_bank2 u_bank3} {
    dict set runs "$bank request in"      [list -to   [get_pins $bank/req_*]]
    dict set runs "$bank notice in"       [list -to   [get_pins $bank/ntc_*]]
    dict set runs "$bank prediction"      [list -from [get_pins $bank/prd_*]]
}
dict set runs "req_ ports to spine"       [list -from [get_ports {req_*}]]
dict set runs "spine to pred_ ports"      [list -to   [get_ports {pred_*}]]
dict set runs "mesh_rst_n to spine"       [list -from [get_ports mesh_rst_n]]
dict set runs "mesh_rst_n to bank pins"   [list -from [get_ports mesh_rst_n] -to [get_pins u_bank*/mesh_rst_n]]

file delete $reports/place_runs.txt
dict for {run options} $runs {
    dict set runs $run [worst_setup {*}$options]
    report_checks -path_delay max {*}$options -format full -digits 1 >> $reports/place_runs.txt
}

# Cells by threshold voltage, the banks, taps and end caps aside
set counts [dict create R 0 L 0 SL 0]
set total 0
set taps  0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match TAPCELL* $cell]} {
        incr taps
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        dict incr counts $vt
        incr total
    }
}

set summary [open $reports/place_summary.txt w]
foreach mode {func mbist} {
    puts $summary [format "%-34s %8.1f ps" "worst setup slack $mode SS" $worst($mode)]
}
dict for {run slack} $runs {
    puts $summary [format "%-34s %8.1f ps" "worst slack $run" $slack]
}
puts $summary [format "%-34s %8d" "cells" $total]
dict for {vt count} $counts {
    puts $summary [format "%-34s %8d  %5.1f %%" "cells ${vt}VT" $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary [format "%-34s %8d" "taps and end caps" $taps]
close $summary
puts [read [open $reports/place_summary.txt]]

save_stage 4_place
