# ==============================================================================
# scan_pin_hold.tcl : worst hold slack through each bank scan pin, one reading
# ==============================================================================
#
# For each scan pin of the bank (tst_scan_in[*], tst_scan_en), the worst hold
# slack of the paths through it, in one of three readings:
#
#   HOLD_VIEW=bank  the bank alone: its routed netlist and parasitics with the
#                   bank's constraints, paths from its port (every copy is
#                   the same layout, so one session serves all four)
#   HOLD_VIEW=top   the top's routed netlist and parasitics with the bank's
#                   Liberty view and the top's constraints, paths through
#                   u_bankN/PIN, where the view's checks end them
#   HOLD_VIEW=flat  both routed netlists and parasitics with the top's
#                   constraints, paths through u_bankN/PIN
#
# Environment:
#   HOLD_VIEW, HOLD_MODE (shift or func), HOLD_CORNER (SS or FF)
#   HOLD_LIBS          the corner's kit views and the SRAM views
#   HOLD_BANK_NETLIST  bank and flat: the bank's routed netlist
#   HOLD_BANK_SPEF     bank and flat: its parasitics at the corner
#   HOLD_TOP_NETLIST   top and flat: the top's routed netlist
#   HOLD_TOP_SPEF      top and flat: its parasitics at the corner
#   HOLD_BANK_VIEW     top: the bank's Liberty view at the corner
#   HOLD_BANK_SDC, HOLD_TOP_SDC  the levels' constraints
#   HOLD_OUT           the file of the reading's lines
#   DBP_GRADE          as for the constraints
#
# Each line: 'hold VIEW MODE COPY PIN SLACK ENDPOINT', slack in ps, COPY '-'
# in the bank's own reading; a pin through which no path is timed gives
# SLACK 'none'. A missing setting, file or pin stops the script with an error
# and writes no file. At the top and flat the scan enable is data in shift
# (DBP_SHIFT_SCAN_EN=data), as in the flat timing sessions.

set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc need {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "scan_pin_hold: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "scan_pin_hold: no file $path"
    }
    return $path
}

set view   [need HOLD_VIEW]
set mode   [need HOLD_MODE]
set corner [need HOLD_CORNER]
set out    [need HOLD_OUT]
if {$view ni {bank top flat}} {
    error "scan_pin_hold: HOLD_VIEW must be bank, top or flat, not $view"
}
if {$mode ni {shift func}} {
    error "scan_pin_hold: HOLD_MODE must be shift or func, not $mode"
}
file delete $out

# ------------------------------------------------------------------------------
# Design of the reading
# ------------------------------------------------------------------------------
set libs [need HOLD_LIBS]
if {$view eq "top"} {
    lappend libs [need HOLD_BANK_VIEW]
}
foreach lib $libs {
    read_liberty [need_file $lib]
}

if {$view ne "top"} {
    read_verilog [need_file [need HOLD_BANK_NETLIST]]
}
if {$view eq "bank"} {
    link_design dbp_bank
    read_spef [need_file [need HOLD_BANK_SPEF]]
} else {
    read_verilog [need_file [need HOLD_TOP_NETLIST]]
    link_design lenham_dbp
    read_spef [need_file [need HOLD_TOP_SPEF]]
}
if {$view eq "flat"} {
    foreach bank $banks {
        read_spef -path $bank [need_file [need HOLD_BANK_SPEF]]
    }
}

# ------------------------------------------------------------------------------
# Constraints of the level read, with the tree built
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(DBP_SHIFT_SCAN_EN) data
if {$view eq "bank"} {
    read_sdc [need_file [need HOLD_BANK_SDC]]
} else {
    read_sdc [need_file [need HOLD_TOP_SDC]]
}
set_propagated_clock [all_clocks]

# The SRAMs' typical-only views inside a flat bank, derated as the bank's own
# constraints do (the top's constraints name no SRAM)
if {$view eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
}

# ------------------------------------------------------------------------------
# Scan pins: the bank's ports, or each copy's pins
# ------------------------------------------------------------------------------
# The pin names are the bank's ports in every reading; shift reads the scan
# enable too, func the scan inputs alone (the scan enable is held at 0).
proc pin_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return [lsort -dictionary $names]
}

if {$view eq "bank"} {
    set names [pin_names [get_ports -quiet {tst_scan_in[*]}]]
} else {
    set names {}
    foreach pin [pin_names [get_pins -quiet {u_bank0/tst_scan_in[*]}]] {
        lappend names [string range $pin [string length u_bank0/] end]
    }
}
if {![llength $names]} {
    error "scan_pin_hold: no tst_scan_in pin in the $view reading"
}
if {$mode eq "shift"} {
    lappend names tst_scan_en
}

proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return {none -}
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set lines {}
if {$view eq "bank"} {
    foreach name $names {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            error "scan_pin_hold: no port $name in the bank"
        }
        lappend lines [list hold bank $mode - $name {*}[worst_hold -from $port]]
    }
} else {
    foreach bank $banks {
        foreach name $names {
            set pin [get_pins -quiet $bank/$name]
            if {![llength $pin]} {
                error "scan_pin_hold: no pin $bank/$name in the $view reading"
            }
            lappend lines [list hold $view $mode $bank $name {*}[worst_hold -through $pin]]
        }
    }
}

set channel [open $out w]
foreach line $lines {
    puts $channel [join $line " "]
    puts [join $line " "]
}
close $channel
