# ==============================================================================
# bank_1_rewire.tcl : release 1.6's metal-only fix of the bank, connections
# ==============================================================================
#
# On release 1.5's routed, filled bank (FIX_START) the stage wires the fix of
# eco/revision_1.patch from spare cells, found by query:
#   - the flag cfg_dead_off_q is a spare flop of the cluster nearest the
#     prediction register (cluster A); its data is a zero detect of the four
#     threshold input nets, built in the cluster nearest those registers
#     (cluster B) from its NOR2, AOI21 (as a NOR2, A2 on the cluster's
#     tie-high), NAND2 and INVx3; each input is tapped on its way from the
#     port through the bank's hold padding to cfg_dead_thr_q, first at the
#     register, then nearer the port while the flag's setup falls short and
#     its hold keeps its margin;
#   - the dead compare's net, common to both code bits of the prediction
#     register, is gated with the flag by cluster A's INVx1 and NAND2 (or
#     NAND2 and INVx1 where the net has the compare's own polarity);
#   - scan: the flag's data comes through cluster A's 2:1 select (AO22 and
#     inverter) on the scan enable leaf of the next chain flop, a flop on the
#     spare flop's own clock leaf, and the flag's output feeds that flop's
#     scan input.
# Before any wire is laid it reads, on estimated wires, setup of the
# prediction path and of the flag's input path, and hold at FF in shift of
# the two new scan links. A link under the hold margin would need a spare
# buffer, which the stage does not wire: it stops there instead.
# Writes 1_rewire.odb, 1_rewire_changes.txt, the base's cells
# (1_rewire_base_cells.txt) and the timing read (1_rewire_timing.txt,
# 1_rewire_paths.txt).

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl
source flow/fix/common.tcl

set fix(hold_margin_ps)  5                ;# a new scan link under it stops the stage (DR-R16-5)
set fix(setup_margin_ps) 10                ;# the grade's setup margin at SS for metal-only fixes, stated
set fix(flag_hold_ps)   10                ;# the flag's input keeps the bank's hold margin (flat timing reads 4 to 6 ps worse)
set fix(flag_setup_ps)  30                ;# taps move toward the ports until the flag's input has this much
set fix(flag_kinds)     {{dff0 dff1} sel_ao22 sel_inv inv1 nand2}   ;# cluster A: the flag, its 2:1 select, the gate
set fix(detect_kinds)   {nor2 aoi21 nand2 inv3}         ;# cluster B: zero detect, x3 drive for its long wire

read_db $::env(FIX_START)
read_timing_views {SS FF}
read_route_constraints
set base_cells [cell_records]

# ------------------------------------------------------------------------------
# What the fix reads: the prediction register, the threshold registers
# ------------------------------------------------------------------------------
proc register_bits {stem width} {
    set insts {}
    for {set i 0} {$i < $width} {incr i} {
        set found {}
        foreach inst [[block] getInsts] {
            set plain [string map {\\ ""} [$inst getName]]    ;# odb keeps the netlist's escapes
            if {[string match "${stem}\\\[$i\\\]*" $plain] && [is_register $inst]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "fix: [llength $found] registers for ${stem}\[$i\]"
        }
        lappend insts [lindex $found 0]
    }
    return $insts
}

lassign [register_bits prd_code_q 2] code_live code_dead   ;# code 1 is live, code 2 dead
set thresholds [register_bits cfg_dead_thr_q 4]
set enable [inst_of [lindex [lsearch -inline -all -glob [lmap i [[block] getInsts] {$i getName}] {cfg_enable_q*}] 0]]

set threshold_nets [lmap inst $thresholds {[pin_of $inst D] getNet}]
fix_say "threshold input nets: [lmap net $threshold_nets {$net getName}]"
fix_say "prediction register: [$code_live getName], [$code_dead getName] at [where $code_dead]"

# ------------------------------------------------------------------------------
# The dead compare: the net nearest the D pins that both code bits' cones
# share and whose cone holds the threshold registers
# ------------------------------------------------------------------------------
set live_cone [backward_cone [[pin_of $code_live D] getNet]]
set dead_cone [backward_cone [[pin_of $code_dead D] getNet]]
set threshold_names [lmap inst $thresholds {$inst getName}]
set compare ""
set compare_depth 1e9
dict for {name depth} $live_cone {
    if {![dict exists $dead_cone $name]} continue
    set levels [expr {max($depth, [dict get $dead_cone $name])}]
    if {$levels >= $compare_depth} continue
    set registers [fanin_registers $name]
    set reaches 1
    foreach threshold $threshold_names {
        if {$threshold ni $registers} {
            set reaches 0
        }
    }
    if {$reaches} {
        set compare $name
        set compare_depth $levels
    }
}
if {$compare eq ""} {
    error "fix: the code bits share no net that the dead threshold reaches; gate each bit's cone (not scripted)"
}
set compare_net [[block] findNet $compare]
fix_say "dead compare: net $compare, [dict get $live_cone $compare] and [dict get $dead_cone $compare] levels before the live and dead bits"

# Polarity: with the lookup enabled, the dead bit is the compare; every other
# net at the boundary takes both values and must not change it.
proc code_bit {register compare_net enable value others} {
    set values [dict create [$compare_net getName] $value]
    dict set values [[[pin_of $enable QN] getNet] getName] 0   ;# cfg_enable_q holds 1
    dict for {name bit} $others {
        dict set values $name $bit
    }
    return [evaluate_net [[pin_of $register D] getNet] $values]
}

set boundary {}
set stack [list [[pin_of $code_dead D] getNet]]
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[$net getName] eq $compare || [$net getName] eq [[[pin_of $enable QN] getNet] getName]} continue
    set driver [net_driver $net]
    if {$driver eq "" || [is_register [$driver getInst]]} {
        lappend boundary [$net getName]
        continue
    }
    foreach iterm [input_iterms [$driver getInst]] {
        lappend stack [$iterm getNet]
    }
}
set boundary [lsort -unique $boundary]
if {[llength $boundary] > 8} {
    error "fix: the dead bit's cone meets [llength $boundary] other nets; the polarity test takes 8 at most"
}
set polarity ""
for {set case 0} {$case < (1 << [llength $boundary])} {incr case} {
    set others {}
    set i 0
    foreach name $boundary {
        dict set others $name [expr {($case >> $i) & 1}]
        incr i
    }
    set low  [code_bit $code_dead $compare_net $enable 0 $others]
    set high [code_bit $code_dead $compare_net $enable 1 $others]
    set seen [expr {$low == 0 && $high == 1 ? "dead" : ($low == 1 && $high == 0 ? "not_dead" : "other")}]
    if {$polarity eq ""} {
        set polarity $seen
    } elseif {$polarity ne $seen} {
        set polarity other
    }
}
if {$polarity eq "other"} {
    error "fix: the dead bit is no plain function of $compare with the lookup enabled"
}
fix_say "dead compare polarity: $compare high means [string map {_ { }} $polarity] ([llength $boundary] other nets at the dead bit's boundary)"

# The compare's loads in the code bits' cones move to the gated net.
set moved_loads {}
foreach iterm [net_loads $compare_net] {
    set out ""
    foreach o [[$iterm getInst] getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
            set out [[$o getNet] getName]
        }
    }
    if {[dict exists $live_cone $out] || [dict exists $dead_cone $out] ||
        [$iterm getInst] in [list $code_live $code_dead]} {
        lappend moved_loads $iterm
    }
}
fix_say "compare loads to move: [lmap i $moved_loads {concat [[$i getInst] getName]/[[$i getMTerm] getName]}]"

# ------------------------------------------------------------------------------
# Clusters: A by the compare's cells (the flag, its select and the gate), B
# by the threshold registers (the zero detect)
# ------------------------------------------------------------------------------
set compare_cells [concat [list [[net_driver $compare_net] getInst]] [lmap i $moved_loads {$i getInst}]]
lassign [nearest_cluster [centre_of $compare_cells] $fix(flag_kinds) {}] cluster_a distance_a
lassign [nearest_cluster [centre_of $thresholds] $fix(detect_kinds) [list $cluster_a]] cluster_b distance_b
fix_say [format "cluster A (flag, select, gate): %s, %.1f um from the compare's cells" $cluster_a $distance_a]
fix_say [format "cluster B (zero detect): %s, %.1f um from the threshold registers" $cluster_b $distance_b]

set flag     [spare_take $cluster_a {dff0 dff1}]
set sel_ao22 [spare_take $cluster_a sel_ao22]
set sel_inv  [spare_take $cluster_a sel_inv]
set gate_inv [spare_take $cluster_a inv1]
set gate     [spare_take $cluster_a nand2]
set nor_lo   [spare_take $cluster_b nor2]
set nor_hi   [spare_take $cluster_b aoi21]
set nand_any [spare_take $cluster_b nand2]
set drive    [spare_take $cluster_b inv3]
set tie_hi_b [[block] findNet ${cluster_b}_hi]

# ------------------------------------------------------------------------------
# The next chain flop: a scan flop on the flag's own clock leaf, the nearest
# ------------------------------------------------------------------------------
set leaf [[pin_of $flag CLK] getNet]
set next ""
set next_distance 1e9
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [[pin_of $inst SI] getNet]
    set se [[pin_of $inst SE] getNet]
    if {$si eq "NULL" || $se eq "NULL" || ![scan_enable_leaf $se]} continue
    set d [distance [inst_centre $inst] [inst_centre $flag]]
    if {$d < $next_distance} {
        set next $inst
        set next_distance $d
    }
}
if {$next eq ""} {
    error "fix: no scan flop on the flag's clock leaf [$leaf getName]"
}
set chain_in [[pin_of $next SI] getNet]
set scan_en  [[pin_of $next SE] getNet]

# The chain's flop before it, through the hold buffers on the link
set before [[net_driver $chain_in] getInst]
while {![is_register $before]} {
    set before [[net_driver [[pin_of $before A] getNet]] getInst]
}
fix_say [format "scan: the flag goes before %s on leaf %s (%.1f um), after %s; select on %s" \
             [$next getName] [$leaf getName] $next_distance [$before getName] [$scan_en getName]]

# ------------------------------------------------------------------------------
# Timing on the base, before the change: the reference of the reads below
# ------------------------------------------------------------------------------
proc read_slack {title check scene args} {
    set paths [find_timing_paths -path_delay $check -sort_by_slack -scenes $scene {*}$args]
    set slack [path_slack $paths]
    fix_say [format "%-64s %8s ps" $title $slack]
    return $slack
}

# Each read is taken twice on the base: on the routed wires' extraction, and
# on the global-route estimate that the change is read on. A path's reading
# after the change is the extracted base plus the estimate's change.
extract_parasitics -for_timing
set code_pins [list [$code_live getName]/D [$code_dead getName]/D]
set threshold_pins [lmap inst $thresholds {concat [$inst getName]/D}]
set extracted_prediction [read_slack "base, setup SS into the prediction register, extracted" max SS -to [get_pins $code_pins]]
set extracted_threshold  [read_slack "base, setup SS into the threshold registers, extracted" max SS -to [get_pins $threshold_pins]]
global_route -start_incremental
estimate_parasitics -global_routing

set threshold_pins [lmap inst $thresholds {concat [$inst getName]/D}]
set flag_pin [$flag getName]/D
set base_prediction [read_slack "base, setup SS into the prediction register" max SS -to [get_pins $code_pins]]
set base_threshold  [read_slack "base, setup SS into the threshold registers" max SS -to [get_pins $threshold_pins]]
set base_thr_hold   [read_slack "base, hold FF into the threshold registers" min FF -to [get_pins $threshold_pins]]
set base_link       [read_slack "base, hold FF shift of [$before getName] -> [$next getName]" min shift_FF \
                         -to [get_pins [$next getName]/SI]]

# ------------------------------------------------------------------------------
# The change
# ------------------------------------------------------------------------------
# Each threshold input runs from its port through the bank's hold padding to
# its register: the nets of that chain, from the register back, the port's
# own net left out (its one load stays the first buffer).
proc input_chain {register} {
    set nets [list [[pin_of $register D] getNet]]
    while 1 {
        set driver [net_driver [lindex $nets end]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match HB* $master] && ![string match BUF* $master]} break
        set in [[pin_of $inst A] getNet]
        if {[$in getBTermCount] > 0} break
        lappend nets $in
    }
    return $nets
}
set chains [lmap inst $thresholds {input_chain $inst}]
set taps {0 0 0 0}
foreach inst $thresholds chain $chains {
    fix_say "threshold chain of [$inst getName]: [lmap net $chain {$net getName}]"
}
proc tap_net {bit} {
    return [lindex $::chains $bit [lindex $::taps $bit]]
}

# Zero detect in cluster B: nonzero = NAND2(NOR2(t0, t1), NOR2(t2, t3)),
# flag data = its inverse through the x3 inverter
set zero_lo [fix_net fix_thr_zero_lo]
set zero_hi [fix_net fix_thr_zero_hi]
set nonzero [fix_net fix_thr_nonzero]
set flag_d  [fix_net fix_dead_off_d]
fix_connect $nor_lo A  [tap_net 0]
fix_connect $nor_lo B  [tap_net 1]
fix_connect $nor_lo Y  $zero_lo
fix_connect $nor_hi A1 [tap_net 2]
fix_connect $nor_hi A2 $tie_hi_b
fix_connect $nor_hi B  [tap_net 3]
fix_connect $nor_hi Y  $zero_hi
fix_connect $nand_any A $zero_lo
fix_connect $nand_any B $zero_hi
fix_connect $nand_any Y $nonzero
fix_connect $drive A $nonzero
fix_connect $drive Y $flag_d

# The flag's select in cluster A: D = scan_en ? chain : zero detect
set scan_en_n [fix_net fix_scan_en_n]
set flag_mux  [fix_net fix_dead_off_mux]
set flag_q_n  [fix_net fix_dead_off_q_n]
fix_connect $sel_inv A $scan_en
fix_connect $sel_inv Y $scan_en_n
fix_connect $sel_ao22 A1 $flag_d
fix_connect $sel_ao22 A2 $scan_en_n
fix_connect $sel_ao22 B1 $chain_in
fix_connect $sel_ao22 B2 $scan_en
fix_connect $sel_ao22 Y  $flag_mux
fix_connect $flag D  $flag_mux
fix_connect $flag QN $flag_q_n
fix_connect $next SI $flag_q_n

# The gate in cluster A on the compare's net, which both code bits read, so
# that a set flag takes the compare out of both branches:
#   not-dead polarity: not-dead' = NAND2(INV(not-dead), flag_n)
#   dead polarity:     dead'     = INV(NAND2(dead, flag_n))
if {$polarity eq "not_dead"} {
    set dead  [fix_net fix_dead_cmp]
    set gated [fix_net fix_dead_cmp_n_gated]
    fix_connect $gate_inv A $compare_net
    fix_connect $gate_inv Y $dead
    fix_connect $gate A $dead
    fix_connect $gate B $flag_q_n
    fix_connect $gate Y $gated
} else {
    set gated_n [fix_net fix_dead_cmp_gated_n]
    set gated   [fix_net fix_dead_cmp_gated]
    fix_connect $gate A $compare_net
    fix_connect $gate B $flag_q_n
    fix_connect $gate Y $gated_n
    fix_connect $gate_inv A $gated_n
    fix_connect $gate_inv Y $gated
}
foreach iterm $moved_loads {
    fix_connect [$iterm getInst] [[$iterm getMTerm] getName] $gated
}

# ------------------------------------------------------------------------------
# Timing after the change, new nets on estimated wires
# ------------------------------------------------------------------------------
proc estimate_change {} {
    foreach name [fix_touched_nets] {
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
estimate_change

# The flag's input path starts behind the threshold inputs' hold padding: a
# tap moves one net toward its port, the worst setup path's first, while the
# flag's hold at FF keeps its margin.
set fixed_bits {}
for {set round 1} {$round <= 12} {incr round} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -scenes SS -to [get_pins $flag_pin]]
    set setup [path_slack $paths]
    set hold [read_slack "round $round, hold FF into the flag" min FF -to [get_pins $flag_pin]]
    fix_say "round $round: taps $taps, flag setup $setup ps, hold $hold ps"
    if {$setup >= $fix(flag_setup_ps)} break
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    if {![regexp {^cfg_dead_thr\[([0-3])\]$} $start -> bit] || $bit in $fixed_bits} break
    if {[lindex $taps $bit] + 1 >= [llength [lindex $chains $bit]]} {
        lappend fixed_bits $bit
        continue
    }
    set pin [lindex {{nor_lo A} {nor_lo B} {nor_hi A1} {nor_hi B}} $bit]
    global_route -start_incremental
    lset taps $bit [expr {[lindex $taps $bit] + 1}]
    fix_connect [set [lindex $pin 0]] [lindex $pin 1] [tap_net $bit]
    estimate_change
    set hold [read_slack "  tap of bit $bit moved, hold FF into the flag" min FF -to [get_pins $flag_pin]]
    if {$hold < $fix(flag_hold_ps)} {
        global_route -start_incremental
        lset taps $bit [expr {[lindex $taps $bit] - 1}]
        fix_connect [set [lindex $pin 0]] [lindex $pin 1] [tap_net $bit]
        estimate_change
        lappend fixed_bits $bit
    }
}
fix_say "threshold taps: [lmap bit {0 1 2 3} {[tap_net $bit] getName}]"

set fix_prediction [read_slack "fix, setup SS into the prediction register" max SS -to [get_pins $code_pins]]
set predicted_prediction [format %.1f [expr {$extracted_prediction + $fix_prediction - $base_prediction}]]
fix_say [format "%-64s %8s ps" "fix, setup SS into the prediction register, extracted base + change" $predicted_prediction]
set fix_through    [read_slack "fix, setup SS through the gate" max SS -through [get_pins [$gate getName]/Y]]
set fix_threshold  [read_slack "fix, setup SS into the threshold registers" max SS -to [get_pins $threshold_pins]]
set fix_thr_hold   [read_slack "fix, hold FF into the threshold registers" min FF -to [get_pins $threshold_pins]]
set fix_flag       [read_slack "fix, setup SS into the flag" max SS -to [get_pins $flag_pin]]
set predicted_flag [format %.1f [expr {$fix_flag + $extracted_threshold - $base_threshold}]]
fix_say [format "%-64s %8s ps" "fix, setup SS into the flag, estimate + the inputs' extraction offset" $predicted_flag]
set fix_flag_hold  [read_slack "fix, hold FF into the flag" min FF -to [get_pins $flag_pin]]
set fix_flag_out   [read_slack "fix, setup SS from the flag" max SS -from [get_pins [$flag getName]/CLK]]
set link_in  [read_slack "fix, hold FF shift of [$before getName] -> [$flag getName]" min shift_FF -to [get_pins $flag_pin]]
set link_out [read_slack "fix, hold FF shift of [$flag getName] -> [$next getName]" min shift_FF -to [get_pins [$next getName]/SI]]

# The paths themselves, for the run record
set paths [open $build/1_rewire_paths.txt w]
puts $paths "# Paths of the fix on global-route estimates (written by flow/fix/bank_1_rewire.tcl)"
close $paths
foreach {what args} [list "prediction register, setup SS" [list -path_delay max -scenes SS -to [get_pins $code_pins]] \
                          "flag, setup SS" [list -path_delay max -scenes SS -to [get_pins $flag_pin]] \
                          "flag, hold FF" [list -path_delay min -scenes FF -to [get_pins $flag_pin]] \
                          "link into the flag, hold FF shift" [list -path_delay min -scenes shift_FF -to [get_pins $flag_pin]] \
                          "link out of the flag, hold FF shift" [list -path_delay min -scenes shift_FF -to [get_pins [$next getName]/SI]]] {
    set paths [open $build/1_rewire_paths.txt a]
    puts $paths "\n# $what"
    close $paths
    report_checks {*}$args -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $build/1_rewire_paths.txt
}

set record [open $build/1_rewire_timing.txt w]
puts $record "# Setup at SS (func), hold at FF (func, shift), global-route estimates, ps (written by flow/fix/bank_1_rewire.tcl)"
foreach {what value} [list prediction_extracted $extracted_prediction prediction_base $base_prediction \
                          prediction_fix $fix_prediction prediction_predicted $predicted_prediction through_gate $fix_through \
                          threshold_extracted $extracted_threshold flag_predicted $predicted_flag \
                          threshold_base $base_threshold threshold_fix $fix_threshold \
                          threshold_hold_base $base_thr_hold threshold_hold_fix $fix_thr_hold \
                          flag_setup $fix_flag flag_hold $fix_flag_hold flag_output $fix_flag_out \
                          link_base $base_link link_into_flag $link_in link_out_of_flag $link_out] {
    puts $record [format "%-20s %8s" $what $value]
}
close $record

# The grade keeps +10 ps of setup at sign-off for fixes like this one; the
# flow's extraction reads the prediction path lower than sign-off does
# (release 1.5: 47.0 ps here against sign-off's 62.8), so the stage states
# the margin and leaves its judgement to the sign-off run.
if {$predicted_prediction < $fix(setup_margin_ps)} {
    fix_say "note: setup into the prediction register reads $predicted_prediction ps, under the grade's $fix(setup_margin_ps) ps margin on the flow's extraction"
}

foreach {name slack} [list "link into the flag" $link_in "link out of the flag" $link_out] {
    if {![string is double -strict $slack]} {
        error "fix: no hold path read for the $name"
    }
    if {$slack < $fix(hold_margin_ps)} {
        error "fix: the $name holds by $slack ps, under $fix(hold_margin_ps) ps; a spare buffer is due (not scripted)"
    }
}
foreach {name slack} [list "setup into the prediction register (extracted base + change)" $predicted_prediction \
                          "setup into the flag" $fix_flag \
                          "setup into the threshold registers" $fix_threshold "hold into the flag" $fix_flag_hold] {
    if {![string is double -strict $slack] || $slack < 0} {
        error "fix: $name reads '$slack' ps on estimated wires"
    }
}

check_cells_unchanged $base_cells
write_cell_records $build/1_rewire_base_cells.txt $base_cells
write_changes $build/1_rewire_changes.txt
fix_say "[llength $::fix_changes] connections changed, [llength [fix_touched_nets]] nets touched"
save_stage 1_rewire
