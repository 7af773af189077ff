# ==============================================================================
# path_classes.tcl : worst paths of a level by class, setup and hold
# ==============================================================================
#
#   CLASS_DESIGN=dbp_bank CLASS_NETLIST=7_eco.v CLASS_SPEF=7_eco_SS.spef \
#   CLASS_SDC=constraints/dbp_bank.sdc CLASS_LIBS="build/lib/... " \
#   CLASS_CORNER=SS CLASS_CHECK=setup PLATFORM_DIR=... \
#       TIMER -exit scripts/path_classes.tcl
#
# TIMER is the flow's timer. Environment:
#   CLASS_DESIGN   top module to link
#   CLASS_NETLIST  the level's routed netlist
#   CLASS_SPEF     its extracted parasitics
#   CLASS_SDC      constraints; the mode is passed as SIGNOFF_MODE, and
#                  DBP_GRADE as the caller sets it
#   CLASS_LIBS     macro and block Liberty views of the corner
#   CLASS_CORNER   kit corner, SS or FF
#   CLASS_CHECK    setup or hold
#   CLASS_MODES    default "func mbist shift"
#   CLASS_PATHS    endpoints read in each mode, worst first, default 3000
#
# Each endpoint's worst path goes to one class, the first that matches:
#   scan and test   from or to a tst_* port or pin, or into a scan input (SI)
#   clock gates     into an ICG enable (ENA)
#   AHB-Lite ports  from or to an ahb_* port
#   SRAM            from or to an SRAM macro pin, or within an SRAM collar
#   spine           from or to a bank instance at the top (its views)
#   ports           from or to any other port of the level
#   internal        the rest, register to register
# It prints, per mode and class, the count of endpoints read, the count
# under 0 ps and under a near bound, and the worst slack with its endpoint:
#   classes: MODE CORNER CHECK CLASS endpoints N negative N under_Bps N worst S ps at PIN
# The near bound is 25 ps for setup (the SRAM path group's target) and 12 ps
# for hold (what an SLVT flop's earlier launch takes at FF, plan section 19.4).
# Exit 1 on a missing input, an unread file or a mode with no path.

proc give_up {reason} {
    puts "classes: FAIL $reason"
    exit 1
}

foreach name {CLASS_DESIGN CLASS_NETLIST CLASS_SPEF CLASS_SDC CLASS_CORNER CLASS_CHECK PLATFORM_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set design   $::env(CLASS_DESIGN)
set corner   $::env(CLASS_CORNER)
set check    $::env(CLASS_CHECK)
set modes    [expr {[info exists ::env(CLASS_MODES)] ? $::env(CLASS_MODES) : "func mbist shift"}]
set count    [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 3000}]
set platform $::env(PLATFORM_DIR)
if {$check ni {setup hold}} {
    give_up "CLASS_CHECK must be setup or hold, not $check"
}
set delay [dict get {setup max hold min} $check]
set near  [dict get {setup 25 hold 12} $check]

# ------------------------------------------------------------------------------
# Views, design, parasitics, modes
# ------------------------------------------------------------------------------
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release$suffix
    }
}
if {[info exists ::env(CLASS_LIBS)]} {
    lappend libs {*}$::env(CLASS_LIBS)
}
foreach file [concat $libs $::env(CLASS_NETLIST) $::env(CLASS_SPEF) $::env(CLASS_SDC)] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}
foreach file $libs {
    if {[catch {read_liberty $file} error]} { give_up "read_liberty $file: $error" }
}
if {[catch {read_verilog $::env(CLASS_NETLIST)} error]} { give_up "read_verilog: $error" }
if {[catch {link_design $design} error]} { give_up "link_design $design: $error" }

foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
if {[catch {read_spef $::env(CLASS_SPEF)} error]} { give_up "read_spef: $error" }

set ::clock_tree_built 1
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    if {[catch {read_sdc -mode $mode $::env(CLASS_SDC)} error]} { give_up "read_sdc in $mode: $error" }
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
set classes {scan_and_test clock_gates ahb_ports sram spine ports internal}

# Names of the path's ends: a port's name, or INSTANCE/PIN
proc end_names {path} {
    set names {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        lappend names [get_full_name $pin]
    }
    return $names
}

proc is_port {name} {
    return [expr {[llength [get_ports -quiet $name]] == 1}]
}

proc instance_of {name} {
    set cells [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $cells] != 1} {
        return ""
    }
    return $cells
}

proc class_of {path} {
    lassign [end_names $path] from to
    set ends [list $from $to]
    foreach name $ends {
        if {[string match tst_* $name] || [string match */tst_* $name]} { return scan_and_test }
    }
    if {[string match */SI $to]} { return scan_and_test }
    if {[string match */ENA $to]} { return clock_gates }
    foreach name $ends {
        if {[string match ahb_* $name]} { return ahb_ports }
    }
    foreach name $ends {
        set cell [instance_of $name]
        if {$cell eq ""} continue
        set ref [get_property $cell ref_name]
        if {[string match fake* $ref]} { return sram }
        if {$ref eq "dbp_bank"} { return spine }
    }
    foreach name $ends {
        if {[regexp {u_(sig|ctr|blm)_ram[01]?[./]} $name]} { return sram }
    }
    foreach name $ends {
        if {[is_port $name]} { return ports }
    }
    return internal
}

foreach mode $modes {
    set_mode $mode
    set scene ${mode}_$corner
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                   -sort_by_slack -scenes $scene]
    if {[llength $paths] == 0} {
        give_up "no $check path in $mode at $corner"
    }
    foreach class $classes {
        set stats($class) [list 0 0 0 "" ""]
    }
    foreach path $paths {
        set slack [get_property $path slack]
        set class [class_of $path]
        lassign $stats($class) total negative under worst at
        incr total
        if {$slack < 0} { incr negative }
        if {$slack < $::near} { incr under }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set at [lindex [end_names $path] 1]
        }
        set stats($class) [list $total $negative $under $worst $at]
    }
    foreach class $classes {
        lassign $stats($class) total negative under worst at
        if {$total == 0} {
            puts [format "classes: %-5s %s %-5s %-13s endpoints %4d" $mode $corner $check $class 0]
            continue
        }
        puts [format "classes: %-5s %s %-5s %-13s endpoints %4d negative %4d under_%dps %4d worst %8.1f ps at %s" \
                  $mode $corner $check $class $total $negative $near $under $worst $at]
    }
    puts [format "classes: %-5s %s %-5s read the worst %d endpoints of %d asked" $mode $corner $check [llength $paths] $count]
}
