# ==============================================================================
# 3_global_place.tcl : global placement, scan chains stitched by location
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source flow/common/scan.tcl

read_timing_views SS   ;# slow corner alone: stages up to placement repair setup only

read_db $::env(TOP_BUILD)/2_scan_swap.odb
read_constraints func
load_wire_values
set_cell_rules

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set place_density 0.60                 ;# spine cells fill a quarter of their rows; keep them near their pins
set chain_count   8                    ;# tst_scan_in[7:0] and tst_scan_out[7:0]
set chain_most    450                  ;# planned bound, under the 500 of the limits
set chain_strip   3.0                  ;# um between the turns of a chain within its band
set enable_group  16                   ;# scan flip-flops on one scan enable leaf buffer
set enable_trunk  BUFx4_ASAP7_75t_R    ;# one trunk buffer a chain
set enable_leaf   BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# First placement, for the chain order
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# REVISION's bit wrappers (release 1.5): each bit's tie pair is held as it
# stands, with the bit's net, before any step that may buffer, merge or
# remove ties, and placed beside the AHB-Lite register block, north of the
# box of its cells, in bit order, once the cells stand. A metal-only change
# may then move a bit's net to the other tie of its pair.
# ------------------------------------------------------------------------------
proc revision_ties {} {
    set ties {}
    foreach inst [[block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {rev_bit.*u_tie_(hi|lo)$} $name]} {
            lappend ties [list $name $inst]
        }
    }
    if {[llength $ties] != 0 && [llength $ties] != 16} {
        error "3_global_place: [llength $ties] REVISION tie cells, not 16"
    }
    return [lsort -dictionary -index 0 $ties]
}

proc hold_revision_ties {} {
    foreach tie [revision_ties] {
        set inst [lindex $tie 1]
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

proc place_revision_ties {group report} {
    set ties [revision_ties]
    if {[llength $ties] == 0} {
        return 0
    }
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match "${group}.*" $name] && ![regexp {rev_bit} $name]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set north [expr {[tcl::mathfunc::max {*}$ys] + [dbu 0.54]}]
    set width 0
    foreach tie $ties {
        incr width [[[lindex $tie 1] getMaster] getWidth]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - $width) / 2}]
    set channel [open $report w]
    puts $channel "# REVISION tie cells, north of the cells of $group (3_global_place)"
    foreach tie $ties {
        lassign $tie name inst
        $inst setLocation $x $north
        $inst setPlacementStatus PLACED
        puts $channel [format "%-48s %8.2f %8.2f um" $name [microns $x] [microns $north]]
        incr x [[$inst getMaster] getWidth]
    }
    close $channel
    puts [format "place: REVISION ties: %d cells north of %s at %.2f um" [llength $ties] $group [microns $north]]
    return [llength $ties]
}
hold_revision_ties

global_placement -density $place_density

# ------------------------------------------------------------------------------
# Chains by location, scan enable tree
# ------------------------------------------------------------------------------
set chains [stitch_chains $chain_count tst_scan_in tst_scan_out $chain_strip]

set report [open $::env(TOP_BUILD)/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    if {[llength $chain] > $chain_most} {
        error "3_global_place: chain $index holds [llength $chain] flip-flops, over $chain_most"
    }
    puts $report [format "chain %d  %4d flip-flops  %s .. %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

build_enable_tree tst_scan_en $chains $enable_group $enable_trunk $enable_leaf

# ------------------------------------------------------------------------------
# Timing-driven placement with the chains in
# ------------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density

# ------------------------------------------------------------------------------
# Spare clusters (the grade's base), after the chains: spare flops stay out
# of them and take the spine's ungated clock, mesh_clk
# ------------------------------------------------------------------------------
set spare_reach     25                 ;# um: every spine cell within this of each kind of spare
set spare_allowance 4.0                ;# um: cluster spread and the moves of the top's repairs
set spare_groups    {u_regs u_req_path u_ntc_path u_pred_merge}   ;# AHB-Lite registers, request, notice and prediction pipelines
if {[grade spares]} {
    source flow/common/spares.tcl
    insert_spares $spare_reach $spare_allowance $spare_groups mesh_clk \
                  $::env(TOP_BUILD)/reports/spares.txt
}

# ------------------------------------------------------------------------------
# REVISION's bit wrappers north of the AHB-Lite register block (release 1.5)
# ------------------------------------------------------------------------------
place_revision_ties u_regs $::env(TOP_BUILD)/reports/revision_ties.txt

save_stage 3_global_place
