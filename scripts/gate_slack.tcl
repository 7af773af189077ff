# ==============================================================================
# gate_slack.tcl : gated-clock slack at every clock gate's enable
# ==============================================================================
#
#   GATE_DESIGN=dbp_bank GATE_NETLISTS=7_eco.v GATE_SPEFS=7_eco_SS.spef \
#   GATE_SDC=constraints/dbp_bank.sdc GATE_GATES=u_root_gate/u_icg \
#   GATE_LIBS="build/lib/fakeram_256x64.lib ..." PLATFORM_DIR=... \
#       TIMER -exit scripts/gate_slack.tcl
#
# TIMER is the flow's timer (tools/flow.mk, bank-gate-slack); any OpenSTA
# Tcl shell with modes and scenes serves. Environment:
#   GATE_DESIGN    top module to link
#   GATE_NETLISTS  netlists, the top's first; a flat top adds the bank's
#   GATE_SPEFS     FILE for the top, INSTANCE=FILE for each block copy
#   GATE_SDC       constraints; the mode is passed as SIGNOFF_MODE
#   GATE_GATES     gate instances that must be there, '/' or '.' between
#                  levels (u_bank0/u_root_gate/u_icg)
#   GATE_LIBS      macro and block Liberty views of the corner
#   GATE_CORNER    kit corner, default SS
#   GATE_MODES     default "func mbist"
#
# At the corner and in each mode it prints one line per clock gate (lib cell
# ICG*) with the worst setup and hold slack at ENA and the register that
# drives it, and for each listed gate the worst setup and hold paths into
# that register. A block seen through its timing model shows no gate inside
# it: the top lists its banks' gates with the banks' netlists read flat.
#
# Exit 1 when an input is missing, a listed gate is not in the design, a
# check has no path, an enable of a listed gate comes from no register, or
# any slack is negative.

set failures {}
proc fail {reason} {
    lappend ::failures $reason
    puts "gate_slack: FAIL $reason"
}

proc give_up {reason} {
    puts "gate_slack: FAIL $reason"
    puts "gate_slack: FAIL (input)"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {GATE_DESIGN GATE_NETLISTS GATE_SPEFS GATE_SDC GATE_GATES PLATFORM_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set design   $::env(GATE_DESIGN)
set corner   [expr {[info exists ::env(GATE_CORNER)] ? $::env(GATE_CORNER) : "SS"}]
set modes    [expr {[info exists ::env(GATE_MODES)] ? $::env(GATE_MODES) : "func mbist"}]
set required $::env(GATE_GATES)
set platform $::env(PLATFORM_DIR)

set libs {}
foreach vt {RVT LVT SLVT} {
    foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release$suffix
    }
}
if {[info exists ::env(GATE_LIBS)]} {
    lappend libs {*}$::env(GATE_LIBS)
}

foreach file [concat $libs $::env(GATE_NETLISTS) $::env(GATE_SDC)] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# ------------------------------------------------------------------------------
# Design, parasitics, modes
# ------------------------------------------------------------------------------
foreach file $libs {
    if {[catch {read_liberty $file} error]} { give_up "read_liberty $file: $error" }
}
foreach file $::env(GATE_NETLISTS) {
    if {[catch {read_verilog $file} error]} { give_up "read_verilog $file: $error" }
}
if {[catch {link_design $design} error]} { give_up "link_design $design: $error" }

# Scenes first, so that the parasitics reach every one; then the SDC of each
# mode, which measures port budgets from the propagated tree.
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}

foreach entry $::env(GATE_SPEFS) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        set words [list -path $instance $file]
    } else {
        set file $entry
        set words [list $file]
    }
    if {![file readable $file]} { give_up "no file $file" }
    if {[catch {read_spef {*}$words} error]} { give_up "read_spef $entry: $error" }
}

set ::clock_tree_built 1
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    if {[catch {read_sdc -mode $mode $::env(GATE_SDC)} error]} { give_up "read_sdc in $mode: $error" }
    if {[llength [all_clocks]] == 0} { give_up "no clock in $mode" }
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
proc key {name} {
    return [string map {. /} $name]
}

set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        dict set gates [key [get_full_name $cell]] $cell
    }
}
puts "gate_slack: $design at $corner, modes $modes: [dict size $gates] clock gates, [llength $required] listed"

foreach name $required {
    if {![dict exists $gates [key $name]]} {
        fail "listed gate $name is not in $design"
    }
}
if {[dict size $gates] == 0} {
    fail "no clock gate in $design"
}

# ------------------------------------------------------------------------------
# Slack at ENA and into the enable registers
# ------------------------------------------------------------------------------
proc worst {to side scene} {
    return [lindex [find_timing_paths -to $to -path_delay $side -sort_by_slack -scenes $scene] 0]
}

proc start_name {path} {
    return [get_full_name [get_property $path startpoint]]
}

proc slack_of {path label} {
    set slack [get_property $path slack]
    if {$slack < 0} {
        fail "$label slack [format %.1f $slack] ps"
    }
    return [format %+.1f $slack]
}

set listed [lmap name $required {key $name}]
foreach mode $modes {
    set_mode $mode
    set scene ${mode}_$corner
    dict for {name cell} $gates {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        if {[llength $pin] != 1} {
            fail "$name has no ENA pin"
            continue
        }
        set setup [worst $pin max $scene]
        set hold  [worst $pin min $scene]
        if {$setup eq "" || $hold eq ""} {
            fail "$name/ENA: no [expr {$setup eq "" ? "setup" : "hold"}] path in $mode"
            continue
        }
        set from [start_name $setup]
        set tag [expr {$name in $listed ? "listed" : "other"}]
        puts [format "gate_slack: %-32s %-5s %s setup %8s ps  hold %8s ps  enable from %s  (%s)" \
                  $name $mode $corner [slack_of $setup "$name/ENA setup in $mode"] \
                  [slack_of $hold "$name/ENA hold in $mode"] $from $tag]

        if {$tag ne "listed"} continue

        # The register that drives the enable, and the paths into it.
        set start [get_property $setup startpoint]
        set register [get_cells -of_objects $start]
        if {[llength $register] != 1 || ![get_property $register is_sequential]} {
            fail "$name: enable in $mode comes from $from, not a register"
            continue
        }
        set inputs [get_pins -of_objects $register -filter "direction == input"]
        set into_setup [worst $inputs max $scene]
        set into_hold  [worst $inputs min $scene]
        if {$into_setup eq "" || $into_hold eq ""} {
            fail "$name: no path into [get_full_name $register] in $mode"
            continue
        }
        puts [format "gate_slack: %-32s %-5s %s into %s: setup %s ps from %s, hold %s ps from %s" \
                  $name $mode $corner [get_full_name $register] \
                  [slack_of $into_setup "into [get_full_name $register] setup in $mode"] [start_name $into_setup] \
                  [slack_of $into_hold "into [get_full_name $register] hold in $mode"] [start_name $into_hold]]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "gate_slack: FAIL ([llength $failures] failures)"
    exit 1
}
puts "gate_slack: PASS ([dict size $gates] gates in [llength $modes] modes, [llength $required] listed)"
