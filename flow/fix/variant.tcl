# ==============================================================================
# variant.tcl : a wrong variant of release 1.6's fix, on a copy of its layout
# ==============================================================================
#
# Each variant rewires a copy of a fixed level's final database (VARIANT_DB)
# as a faulty fix would, and writes its DEF and netlist (VARIANT_OUT.def, .v)
# for the check that must refuse it (tools/fix.mk, fix-variants):
#   rev_bit1    top: REVISION bit 1 moved to its tie-high instead of bit 0
#               (equivalence must fail)
#   wrong_bit   bank: the zero detect's input for threshold bit 0 wired to
#               bit 1's net (equivalence must fail)
#   unstitched  bank: the flag left out of its scan chain, the chain closed
#               round it again and the select's scan input back on its tie
#               (the chain trace must fail)
# The bank's variants find the fix's cells by the connections that its
# stage printed (VARIANT_CHANGES, 1_rewire_changes.txt).

proc block {} {
    return [ord::get_db_block]
}
proc microns {dbu} {
    return [expr {$dbu / double([[block] getDbUnitsPerMicron])}]
}
source flow/fix/common.tcl

set variant $::env(VARIANT)
read_db $::env(VARIANT_DB)

# The last net that the fix gave each pin: dict instance/pin -> {old new}
proc last_connections {file} {
    set last {}
    foreach change [read_changes $file] {
        lassign $change inst pin old new
        if {[dict exists $last $inst/$pin]} {
            set old [lindex [dict get $last $inst/$pin] 0]
        }
        dict set last $inst/$pin [list $old $new]
    }
    return $last
}

switch $variant {
    rev_bit1 {
        revision_bit 0 0
        revision_bit 1 1
    }
    wrong_bit {
        set last [last_connections $::env(VARIANT_CHANGES)]
        set nor [lsearch -inline -all -glob [dict keys $last] {spare_c*_nor2/A}]
        set nor_b [lsearch -inline -all -glob [dict keys $last] {spare_c*_nor2/B}]
        if {[llength $nor] != 1 || [llength $nor_b] != 1} {
            error "variant: the fix's zero detect NOR2 is not found once in its changes"
        }
        set inst [inst_of [lindex [split [lindex $nor 0] /] 0]]
        set bit1 [[block] findNet [lindex [dict get $last [lindex $nor_b 0]] 1]]
        fix_connect $inst A $bit1
    }
    unstitched {
        set last [last_connections $::env(VARIANT_CHANGES)]
        set next ""
        dict for {key nets} $last {
            lassign [split $key /] inst pin
            if {$pin eq "SI" && ![string match spare_* $inst]} {
                set next $key
            }
        }
        set select [lsearch -inline -all -glob [dict keys $last] {spare_c*_sel_ao22/B1}]
        if {$next eq "" || [llength $select] != 1} {
            error "variant: the fix's scan stitch is not found in its changes"
        }
        lassign [dict get $last $next] chain_in
        lassign [split $next /] next_inst
        set select_inst [lindex [split [lindex $select 0] /] 0]
        regexp {^(spare_c[0-9]+)_} $select_inst -> cluster
        fix_connect [inst_of $next_inst] SI [[block] findNet $chain_in]
        fix_connect [inst_of $select_inst] B1 [[block] findNet ${cluster}_tie]
    }
    default {
        error "variant: unknown variant $variant"
    }
}

write_def     $::env(VARIANT_OUT).def
write_verilog $::env(VARIANT_OUT).v
write_changes $::env(VARIANT_OUT)_changes.txt
fix_say "variant $variant: [llength $::fix_changes] connections changed, $::env(VARIANT_OUT).def written"
