# ==============================================================================
# extraction_gap.tcl : the bank's slack in the flow against sign-off, split by
# parasitics and by timer (finding DR-R16-9)
# ==============================================================================
#
# One layout of the bank is timed in several states, and each state writes
# the worst setup and hold, the slack of every endpoint (TSV), the full
# reports of the prediction paths and the wire load of their nets. The
# states separate what the flow's final report and sign-off differ in: the
# flow's own extraction against sign-off's SPEF, and the flow's timer, which
# times the inputs of a gate that one net drives as switching together
# (set_joint_inputs 1, laypnr's default), against sign-off's, which does not.
#
# Both sessions run from the project's root (or from an export of one
# commit's constraints/ and flow/ with a build/ beside them), which holds
# constraints/dbp_bank.sdc, flow/ and the SRAM views in build/lib/.
#
# Session "flow" (laypnr), as flow/fix/bank_3_finish.tcl times the final
# database: SS and FF in one session, three modes, with the flow's
# environment (PLATFORM_DIR, DBP_GRADE, FLOW_LEVEL, FLOW_BUILD, FLOW_SDC,
# FLOW_LEFS, FLOW_LIBS, FLOW_THREADS as tools/fix.mk gives them) and
#   XG_ODB    the final database          XG_SPEF  sign-off's parasitics
#   XG_OUT    the folder written (its flow.spef is the flow's extraction)
# States: flow_ext.j1 (the flow's own reading), flow_ext.j0, so_spef.j1,
# so_spef.j0.
#
#   laypnr -threads 4 -exit scripts/extraction_gap.tcl
#
# Session "single" (sta), one corner, func alone, as sign-off times, with
# the kit's views under FLOW_HOME and
#   XG_NETLIST  sign-off's layout/final.v   XG_CORNER  SS or FF
#   XG_SPEF     sign-off's parasitics       XG_FLOW_SPEF  flow.spef above
#   XG_OUT      the folder written
# States: so_spef.sta and flow_spef.sta, with CORNER in their names.
#
#   XG_SESSION=single sta -no_splash -threads 4 -exit scripts/extraction_gap.tcl
#
# Comparison, in tclsh, of two states' endpoint slacks (or sign-off's own
# sta.tsv), of two reports of one path, of the wire load of its nets, and of
# two whole SPEF files:
#
#   tclsh scripts/extraction_gap.tcl endpoints A.tsv B.tsv max|min
#   tclsh scripts/extraction_gap.tcl stages A.rpt B.rpt
#   tclsh scripts/extraction_gap.tcl nets A.nets.txt B.nets.txt
#   tclsh scripts/extraction_gap.tcl spef A.spef B.spef

# Setup paths read in every state: the flow's worst path into the live bit,
# sign-off's worst path into it, and the one path into the dead bit that
# both read as the bit's worst.
set ::xg_paths {
    flow_worst  {u_counter_engine.wb_row_q[4][6]$_DFFE_PP_/CLK} {prd_code_q[0]$_DFF_P_/D}
    so_worst    {u_counter_engine.wb_row_q[5][6]$_DFFE_PP_/CLK} {prd_code_q[0]$_DFF_P_/D}
    dead_bit    {s3_sig_q[6]$_DFF_P_/CLK}                       {prd_code_q[1]$_DFF_P_/D}
}

# Arcs whose delay calculation is written in every setup state: the two
# AO33x2 cells of sign-off's worst path, whose A1 and B1 one net drives, and
# the AO221x2 after them, whose A1 and B1 one net drives too.
set ::xg_arcs {
    _16412_/A1 _16412_/Y
    _16413_/A1 _16413_/Y
    _18042_/A1 _18042_/Y
}

# ------------------------------------------------------------------------------
# Report parsing (both sessions and tclsh)
# ------------------------------------------------------------------------------
# The points of a full_clock_expanded report with the fields input_pins,
# slew, cap and fanout: a list of {pin cell edge cap slew delay time}, cap
# empty at input pins; then the summary lines as {name value}; then the
# startpoint.
proc read_report {file} {
    set channel [open $file r]
    set points {}
    set summary {}
    set startpoint ""
    while {[gets $channel line] >= 0} {
        if {$startpoint eq ""} { regexp {^Startpoint: (\S+)} $line -> startpoint }
        set numbers {}
        set rest [string trim $line]
        while {[regexp {^(-?[0-9]+\.[0-9]+|[0-9]+)\s+(.*)$} $rest -> number rest]} {
            lappend numbers $number
        }
        if {[regexp {^([v^])\s+(\S+)\s+\((\S+)\)$} $rest -> edge pin cell]} {
            set n [llength $numbers]
            if {$n == 5} {
                lassign $numbers fanout cap slew delay time
            } elseif {$n == 3} {
                lassign $numbers slew delay time
                set cap ""
            } else {
                continue
            }
            lappend points [list $pin $cell $edge $cap $slew $delay $time]
        } elseif {[llength $numbers] >= 1 && [regexp {^(clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|slack \(\w+\))$} $rest -> name]} {
            lappend summary [list $name [lindex $numbers 0]]
        }
    }
    close $channel
    return [list $points $summary $startpoint]
}

# ------------------------------------------------------------------------------
# Comparisons (tclsh)
# ------------------------------------------------------------------------------
# Endpoint slacks of a state's TSV (check, endpoint, slack in ps,
# startpoint) or of sign-off's sta.tsv (slack rows, ns), by endpoint, for
# one check: {slack startpoint}.
proc read_endpoints {file check} {
    set slacks [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack"} {
            lassign $fields - side role port value pin start
            if {$side ne $check || $port ne "0" || $role ni {setup hold}} continue
            dict set slacks $pin [list [expr {1000.0 * $value}] $start]
        } elseif {[lindex $fields 0] eq $check} {
            dict set slacks [lindex $fields 1] [lrange $fields 2 3]
        }
    }
    close $channel
    return $slacks
}

proc compare_endpoints {a_file b_file check} {
    set a [read_endpoints $a_file $check]
    set b [read_endpoints $b_file $check]
    # {gap, A's slack, endpoint, A's startpoint is a port}
    set gaps {}
    foreach pin [dict keys $a] {
        if {![dict exists $b $pin]} continue
        lassign [dict get $a $pin] a_slack start
        set b_slack [lindex [dict get $b $pin] 0]
        lappend gaps [list [expr {$b_slack - $a_slack}] $a_slack $pin [expr {[string first / $start] < 0}]]
    }
    set gaps [lsort -real -index 0 $gaps]
    set n [llength $gaps]
    puts [format "endpoints %s: %d in A, %d in B, %d in both; gap is B less A, ps" $check [dict size $a] [dict size $b] $n]
    if {$n == 0} return
    # The whole set, the ends that A reads within 30 ps of its worst, and
    # each by where the worst path starts
    set worst_a [tcl::mathfunc::min {*}[lmap g $gaps {lindex $g 1}]]
    set near [lmap g $gaps {expr {[lindex $g 1] <= $worst_a + 30 ? $g : [continue]}}]
    foreach {title subset} [list "all" $gaps \
                                "  from registers" [lmap g $gaps {expr {[lindex $g 3] ? [continue] : $g}}] \
                                "  from ports" [lmap g $gaps {expr {[lindex $g 3] ? $g : [continue]}}] \
                                "within 30 ps of A's worst" $near \
                                "  from registers" [lmap g $near {expr {[lindex $g 3] ? [continue] : $g}}] \
                                "  from ports" [lmap g $near {expr {[lindex $g 3] ? $g : [continue]}}]] {
        set values [lmap g $subset {lindex $g 0}]
        set m [llength $values]
        if {$m == 0} continue
        puts [format "  %-28s %5d ends  least %7.1f  median %7.1f  most %7.1f" $title $m \
                  [lindex $values 0] [lindex $values [expr {$m / 2}]] [lindex $values end]]
    }
    puts "  five least gaps: [lmap g [lrange $gaps 0 4] {format {%s %.1f (A %.1f)} [lindex $g 2] [lindex $g 0] [lindex $g 1]}]"
    puts "  A's five worst: [lmap g [lrange [lsort -real -index 1 $gaps] 0 4] {format {%s %.1f (gap %.1f)} [lindex $g 2] [lindex $g 1] [lindex $g 0]}]"
}

# A setup report's figures by stage: the launch clock's latency, each cell
# of the data path with the wire into it (delay, output slew, load), the
# wire into D, the capture clock's latency and the check's terms.
proc report_stages {file} {
    lassign [read_report $file] points summary startpoint
    set clocks [lsearch -all -index 1 $points in]            ;# the clock port, at launch and at capture
    set capture [lindex $clocks 1]
    set data_end [expr {$capture - 1}]
    set clock_end [lsearch -exact -index 0 $points $startpoint/CLK]
    set stages [list [list "launch clock latency" [lindex $points $clock_end 6] "" ""]]
    set wire 0.0
    set start_time [lindex $points $clock_end 6]
    foreach point [lrange $points [expr {$clock_end + 1}] $data_end] {
        lassign $point pin cell edge cap slew delay
        if {$cap eq ""} {
            set wire [expr {$wire + $delay}]
            continue
        }
        lappend stages [list "$pin $edge ($cell)" [expr {$wire + $delay}] $slew $cap]
        set wire 0.0
    }
    lappend stages [list "wire into D" $wire "" ""]
    lassign [lindex $points $capture] - - - - - clock_delay clock_time
    set period [expr {$clock_time - $clock_delay}]
    lappend stages [list "data path" [expr {[lindex $points $data_end 6] - $start_time}] "" ""]
    lappend stages [list "capture clock latency" [expr {[lindex $points end 6] - $period}] "" ""]
    foreach term {"clock uncertainty" "clock reconvergence pessimism" "library setup time" "slack (MET)" "slack (VIOLATED)"} {
        set found [lsearch -inline -index 0 $summary $term]
        if {$found ne ""} { lappend stages [list $term [lindex $found 1] "" ""] }
    }
    return $stages
}

# Two setup reports of one path, stage by stage. "to slack" is what the
# row adds to B's slack over A's: a shorter launch clock or data stage, or
# a longer capture clock, pessimism removal or setup term (all as timed).
proc compare_stages {a_file b_file} {
    set a [report_stages $a_file]
    set b [report_stages $b_file]
    if {[lmap s $a {lindex $s 0}] ne [lmap s $b {lindex $s 0}]} {
        error "compare: the two reports are not of the same path"
    }
    puts [format "%-66s %8s %8s %8s | %6s %6s | %6s %6s" stage "A ps" "B ps" "to slack" "A slew" "B slew" "A fF" "B fF"]
    set late 1                                 ;# launch clock and data path rows come first
    foreach s $a t $b {
        lassign $s name a_value a_slew a_cap
        lassign $t - b_value b_slew b_cap
        if {$name eq "capture clock latency"} { set late 0 }
        set effect [expr {$late ? $a_value - $b_value : $b_value - $a_value}]
        puts [format "%-66s %8.2f %8.2f %8.2f | %6s %6s | %6s %6s" $name $a_value $b_value $effect \
                  $a_slew $b_slew $a_cap $b_cap]
    }
}

# Wire capacitance of each net in two states' net files (report_net), fF.
proc read_wire_caps {file} {
    set caps [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        regexp {^Net (\S+)} $line -> net
        if {[regexp {^ Wire capacitance: ([0-9.]+)} $line -> cap]} { dict set caps $net $cap }
    }
    close $channel
    return $caps
}

proc compare_nets {a_file b_file} {
    set a [read_wire_caps $a_file]
    set b [read_wire_caps $b_file]
    set a_sum 0.0
    set b_sum 0.0
    puts [format "%-28s %8s %8s %7s" net "A fF" "B fF" "A/B"]
    dict for {net a_cap} $a {
        if {![dict exists $b $net]} continue
        set b_cap [dict get $b $net]
        set a_sum [expr {$a_sum + $a_cap}]
        set b_sum [expr {$b_sum + $b_cap}]
        puts [format "%-28s %8.4f %8.4f %7.3f" $net $a_cap $b_cap [expr {$b_cap > 0 ? $a_cap / $b_cap : 0}]]
    }
    puts [format "%-28s %8.4f %8.4f %7.3f" "all nets of the path" $a_sum $b_sum [expr {$a_sum / $b_sum}]]
}

# Each net's total capacitance (pF, couplings included) and the sum of its
# resistors (ohm) in a SPEF file, by net name.
proc read_spef_totals {file} {
    set names [dict create]
    set nets [dict create]
    set net ""
    set section ""
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set first [lindex $line 0]
        switch -glob -- $first {
            "\*NAME_MAP" { set section map; continue }
            "\*D_NET" {
                set net [lindex $line 1]
                if {[dict exists $names $net]} { set net [dict get $names $net] }
                dict set nets $net [list [lindex $line 2] 0.0]
                set section net
                continue
            }
            "\*RES" { set section res; continue }
            "\*CAP" - "\*CONN" { set section net; continue }
            "\*END" { set section ""; continue }
        }
        if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
            dict set names $key [string map {\\ ""} $name]
        } elseif {$section eq "map" && $line ne ""} {
            set section ""
        } elseif {$section eq "res" && [llength $line] == 4} {
            lassign [dict get $nets $net] cap ohms
            dict set nets $net [list $cap [expr {$ohms + [lindex $line 3]}]]
        }
    }
    close $channel
    return $nets
}

proc compare_spef {a_file b_file} {
    set a [read_spef_totals $a_file]
    set b [read_spef_totals $b_file]
    set sums {0.0 0.0 0.0 0.0}
    set ratios {}
    dict for {net values} $a {
        if {![dict exists $b $net]} continue
        lassign $values a_cap a_ohms
        lassign [dict get $b $net] b_cap b_ohms
        lassign $sums ac bc ar br
        set sums [list [expr {$ac + $a_cap}] [expr {$bc + $b_cap}] [expr {$ar + $a_ohms}] [expr {$br + $b_ohms}]]
        if {$b_cap > 0} { lappend ratios [expr {$a_cap / $b_cap}] }
    }
    lassign $sums ac bc ar br
    set ratios [lsort -real $ratios]
    puts [format "nets: %d in A, %d in B, %d with capacitance in both" [dict size $a] [dict size $b] [llength $ratios]]
    puts [format "capacitance: A %.3f pF, B %.3f pF, A/B %.3f; median net A/B %.3f" $ac $bc [expr {$ac / $bc}] \
              [lindex $ratios [expr {[llength $ratios] / 2}]]]
    puts [format "resistors summed: A %.1f kohm, B %.1f kohm, A/B %.3f" [expr {$ar / 1000}] [expr {$br / 1000}] [expr {$ar / $br}]]
}

if {[info exists ::argv0] && [file tail $::argv0] eq "extraction_gap.tcl" && [llength $::argv] > 0} {
    switch -- [lindex $::argv 0] {
        endpoints { compare_endpoints {*}[lrange $::argv 1 end] }
        stages    { compare_stages {*}[lrange $::argv 1 end] }
        nets      { compare_nets {*}[lrange $::argv 1 end] }
        spef      { compare_spef {*}[lrange $::argv 1 end] }
        default   { error "extraction_gap: endpoints, stages, nets or spef, not [lindex $::argv 0]" }
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Timing states (laypnr and sta)
# ------------------------------------------------------------------------------
set session [expr {[info exists ::env(XG_SESSION)] ? $::env(XG_SESSION) : "flow"}]
set out $::env(XG_OUT)
file mkdir $out

# Scene arguments: the flow's session names its scenes, sign-off's has one.
proc scene_args {scene {option -scenes}} {
    if {$::session eq "flow"} { return [list $option $scene] }
    return {}
}
proc worst {check scene} {
    if {$::session eq "flow"} { return [worst_slack -$check -scene $scene] }
    return [worst_slack -$check]
}

# Every register endpoint's worst slack for one check, as "check endpoint
# slack startpoint"; output ports are left out, as their budgets follow
# the reference register that the SDC picks.
proc write_endpoints {channel check scene} {
    set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                  -sort_by_slack {*}[scene_args $scene]]
    set count 0
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        if {[string first / $pin] < 0} continue
        set start [get_full_name [get_property $end startpoint]]
        puts $channel [format "%s\t%s\t%.3f\t%s" $check $pin [get_property $end slack] $start]
        incr count
    }
    return $count
}

# Wire and pin load of each net that a path's output pins drive.
proc write_path_nets {report file} {
    lassign [read_report $report] points
    set channel [open $file w]
    close $channel
    foreach point $points {
        lassign $point pin cell edge cap
        if {$cap eq "" || [string first / $pin] < 0} continue    ;# input pins and ports
        set net [get_nets -of_objects [get_pins $pin]]
        report_net -digits 4 [get_full_name $net] >> $file
    }
}

proc write_state {name setup_scene hold_scene} {
    set channel [open $::out/$name.endpoints.tsv w]
    set counts {}
    if {$setup_scene ne ""} { lappend counts [write_endpoints $channel max $setup_scene] }
    if {$hold_scene ne ""}  { lappend counts [write_endpoints $channel min $hold_scene] }
    close $channel

    set line "state $name:"
    if {$setup_scene ne ""} {
        append line [format "  worst setup %s %.2f ps" $setup_scene [worst max $setup_scene]]
        foreach {label from to} $::xg_paths {
            set report $::out/$name.$label.rpt
            report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] {*}[scene_args $setup_scene] \
                -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2 > $report
            write_path_nets $report $::out/$name.$label.nets.txt
            lassign [read_report $report] points summary
            append line [format "  %s %.2f" $label [lindex [lsearch -inline -index 0 $summary {slack*}] 1]]
        }
        set channel [open $::out/$name.dcalc.txt w]
        close $channel
        foreach {from to} $::xg_arcs {
            report_dcalc -from [get_pins $from] -to [get_pins $to] -max -digits 3 {*}[scene_args $setup_scene -scene] >> $::out/$name.dcalc.txt
        }
    }
    if {$hold_scene ne ""} {
        append line [format "  worst hold %s %.2f ps" $hold_scene [worst min $hold_scene]]
        report_checks -path_delay min {*}[scene_args $hold_scene] -format full_clock_expanded \
            -fields {input_pins slew cap fanout} -digits 2 > $::out/$name.hold_worst.rpt
    }
    append line "  (endpoints [join $counts ,])"
    puts $line
}

if {$session eq "flow"} {
    # As the fix's finish stage: its views, corners, modes and extraction
    source flow/common/setup.tcl
    source flow/bank/plan.tcl
    source flow/bank/route_setup.tcl
    read_db $::env(XG_ODB)
    read_timing_views {SS FF}
    read_route_constraints
    write_sdc $out/flow_session.sdc       ;# the port budgets' reference register as the flow takes it

    extract_parasitics -for_timing
    write_spef $out/flow.spef
    write_state flow_ext.j1 SS FF
    set_joint_inputs 0
    write_state flow_ext.j0 SS FF

    read_spef $::env(XG_SPEF)
    set_joint_inputs 1
    write_state so_spef.j1 SS FF
    set_joint_inputs 0
    write_state so_spef.j0 SS FF
} elseif {$session eq "single"} {
    # As sign-off times: the corner's kit views and the macros' typical one,
    # the netlist that sign-off writes, func alone, clocks propagated
    set corner $::env(XG_CORNER)
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                         SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            read_liberty $kit/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release$suffix
        }
    }
    read_liberty build/lib/fakeram_256x64.lib
    read_liberty build/lib/fakeregfile_128x64.lib
    read_verilog $::env(XG_NETLIST)
    link_design dbp_bank
    read_spef $::env(XG_SPEF)         ;# the SDC's reference register is taken on extracted wires
    set ::env(SIGNOFF_MODE) func
    set ::env(DBP_GRADE) 1g2
    set ::clock_tree_built 1
    read_sdc constraints/dbp_bank.sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/single_session.$corner.sdc

    set setup_scene [expr {$corner eq "SS" ? $corner : ""}]
    set hold_scene  [expr {$corner eq "FF" ? $corner : ""}]
    read_spef $::env(XG_SPEF)
    write_state so_spef.sta.$corner $setup_scene $hold_scene
    read_spef $::env(XG_FLOW_SPEF)
    write_state flow_spef.sta.$corner $setup_scene $hold_scene
} else {
    error "extraction_gap: XG_SESSION must be flow or single, not $session"
}
