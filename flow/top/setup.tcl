# ==============================================================================
# setup.tcl : libraries, wire values and helpers of the top stages
# ==============================================================================

set platform $::env(PLATFORM_DIR)

# The speed grade's own settings
source flow/common/grade.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# Kit cells and the bank's view of each corner (SS, TT or FF); TOP_LIBS_SS
# and BANK_LIB_SS name the slow corner's files, and so on.
proc read_timing_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(TOP_LIBS_$corner) $::env(BANK_LIB_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# ------------------------------------------------------------------------------
# Wire values
# ------------------------------------------------------------------------------
proc load_wire_values {} {
    source $::platform/setRC.tcl

    # The platform gives M8 and M9 no values; these are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc block {} {
    ord::get_db_block
}

proc microns {dbu_value} {
    expr {$dbu_value / double([[block] getDbUnitsPerMicron])}
}

proc dbu {microns_value} {
    expr {round($microns_value * [[block] getDbUnitsPerMicron])}
}

proc bank_instances {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks $inst
        }
    }
    return $banks
}

# Repairs add no thin or fractional cells, no scan flip-flop and no clock gate
# of their own, and leave the kit's Q-output flip-flop without a scan twin alone.
proc set_cell_rules {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL* FILLER* DECAP*}

    # The grade's repair prices (flow/common/grade.tcl); release 1.2 sets none.
    if {[grade top_area_per_period] ne ""} {
        set_opt_config -area_per_period [grade top_area_per_period]
    }
    if {[grade top_wide_late_nets] ne ""} {
        set_opt_config -wide_late_nets [grade top_wide_late_nets]
    }
}

proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(TOP_SDC)
}

proc save_stage {name} {
    write_db  $::env(TOP_BUILD)/$name.odb
    write_def $::env(TOP_BUILD)/$name.def
}
