# ==============================================================================
# sram_paths.tcl : SRAM path group slack on a sign-off run's parasitics
# ==============================================================================
#
#   SRAM_RUN=build/signoff/dbp_bank_full SRAM_CORNER=SS SIGNOFF_MODE=func \
#       openroad -no_splash -exit scripts/sram_paths.tcl
#
# Reads the run's own database and SPEF of one corner, the bank SDC, and
# prints the worst setup and hold slack of the paths through any macro pin.
# A figure, not a check: sign-off judges these paths among all others.

set platform /opt/orfs/flow/platforms/asap7
set run      $::env(SRAM_RUN)
set corner   $::env(SRAM_CORNER)

# ------------------------------------------------------------------------------
# Views, layout, parasitics, constraints
# ------------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
    foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release$suffix
    }
}
read_liberty build/lib/fakeram_256x64.lib
read_liberty build/lib/fakeregfile_128x64.lib

read_db   $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/dbp_bank.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths through the macro pins
# ------------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set pins [get_pins -of_objects [get_cells $macros]]

foreach side {max min} word {setup hold} {
    set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack]
    if {[llength $paths] == 0} {
        error "sram_paths: no $word path through a macro pin"
    }
    set worst [lindex $paths 0]
    puts [format "sram_paths: %s %s %s worst %.1f ps, %s to %s" $::env(SIGNOFF_MODE) $corner $word \
              [get_property $worst slack] \
              [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
