# ==============================================================================
# setup.tcl : views, corners, constraints and helpers of every stage
# ==============================================================================
#
# Environment from the make include:
#   PLATFORM_DIR   kit platform folder
#   FLOW_LEVEL     top module of the level
#   FLOW_BUILD     folder of the level's databases and reports
#   FLOW_SDC       the level's constraints, one file for all modes
#   FLOW_LEFS      macro and partition LEFs of the level
#   FLOW_LIBS      macro and partition Liberty views (one view for every corner)
#   FLOW_THREADS   threads

set platform $::env(PLATFORM_DIR)
set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)

set_thread_count $::env(FLOW_THREADS)

# The speed grade's own settings
source flow/common/grade.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
}

# Corner names as the kit's Liberty files end; each family at its release.
proc corner_files {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                         SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release$suffix
        }
    }
    return $files
}

# The macros' one typical view serves every corner, under the SDC's 10% derate.
proc read_timing_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [concat [corner_files $corner] $::env(FLOW_LIBS)] {
            read_liberty -corner $corner $file
        }
    }
}

# The first mode takes every corner of the session; each further mode is
# timed at the slow corner, the one that setup repair works on.
proc read_constraints {modes} {
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $::env(FLOW_SDC)
        if {$mode ne [lindex $modes 0]} {
            define_scene ${mode}_SS -mode $mode -liberty [concat [corner_files SS] $::env(FLOW_LIBS)]
        }
    }
    set_mode [lindex $modes 0]
    source $::platform/setRC.tcl
}

# ------------------------------------------------------------------------------
# Cells that no step may choose
# ------------------------------------------------------------------------------
proc bar_cells {} {
    # Thin cells crowd the lower metals (the kit's own bar).
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

    # Flops without a scan twin, falling-edge scan flops, latches, clock gates.
    set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG*}
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
source flow/common/electrical.tcl

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {$dbu / double([[block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc save_stage {name} {
    write_db  $::build/$name.odb
    puts "stage: $::build/$name.odb written"
}

proc report_setup {title scene file} {
    set slack [worst_slack -max -scene $scene]
    puts [format "place: %-44s %8.1f ps" "$title, $scene, worst setup slack" $slack]
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
                  -fields {fanout capacitance slew} -digits 1 > $file
    return $slack
}

# ------------------------------------------------------------------------------
# Guards: constraints, supplies and macros that a stage must not pass on
# ------------------------------------------------------------------------------
proc guard_design {stage} {
    set faults {}

    check_setup -verbose > $::build/${stage}_check_setup.txt
    set channel [open $::build/${stage}_check_setup.txt r]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        lappend faults "check_setup: [lindex [split $text \n] 0]"
    }

    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }

    set core [[block] getCoreArea]
    set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] outside the core"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "macro [$inst getName] overlaps [$other getName]"
            }
        }
    }

    foreach fault [lrange $faults 0 9] {
        puts "stage: FAULT $fault"
    }
    if {[llength $faults] > 0} {
        error "$stage: [llength $faults] faults in constraints, supplies or macros"
    }
    puts "stage: $stage guards clean (check_setup, supply pins, macros)"
}
