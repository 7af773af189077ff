# ==============================================================================
# scan_least_delay.tcl : least delay of the bank's scan inputs, derived
# ==============================================================================
#
# The bank's own hold check on tst_scan_in and tst_scan_en must never be
# kinder than what the top delivers (plan section 20.3). For each copy b and
# load L behind a scan pin, the top delivers the earliest data at run(b,L)
# after its port; the bank's own session adds its driving cell and wire
# drv(L) to the SDC's -min. Both levels count the port from a register's
# clock as a hold check does: the early arrival of the reference, against
# the late clock at the capturing flop. Each session prints the early and
# late means of its register clocks; scripts/scan_least_delay.py forms the
# copy's lag in that frame and the margins. Run once a level:
#   LEAST_LEVEL=top   both netlists and parasitics flat: run(b,L), the top's
#                     early mean and each copy's late mean
#   LEAST_LEVEL=bank  the bank alone: drv(L), its early and late means
#
# Environment: LEAST_LEVEL, LEAST_CORNER (SS or FF), LEAST_LIBS (the corner's kit
# views and the SRAM views), LEAST_BANK_NETLIST, LEAST_BANK_SPEF, and at the
# top LEAST_TOP_NETLIST, LEAST_TOP_SPEF; DBP_GRADE as for the SDCs.
# Delays are the timer's at the corner with the SDC's derates (early data,
# late clock), in ps. Any missing file or arrival stops the script.

set banks   {u_bank0 u_bank1 u_bank2 u_bank3}
set classes {tst_scan_in tst_scan_en}

proc fail {reason} {
    puts "least: FAIL $reason"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "no file $path"
    }
    return $path
}

set level  [need LEAST_LEVEL]
set corner [need LEAST_CORNER]
if {$level ni {top bank}} {
    fail "LEAST_LEVEL must be top or bank, not $level"
}

# ------------------------------------------------------------------------------
# Design and constraints of shift mode, where both pin classes carry data
# ------------------------------------------------------------------------------
foreach lib [need LEAST_LIBS] {
    read_liberty [need_file $lib]
}
read_verilog [need_file [need LEAST_BANK_NETLIST]]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
if {$level eq "top"} {
    read_verilog [need_file [need LEAST_TOP_NETLIST]]
    link_design lenham_dbp
    read_spef [need_file [need LEAST_TOP_SPEF]]
    foreach bank $banks {
        read_spef -path $bank [need_file [need LEAST_BANK_SPEF]]
    }
    read_sdc constraints/lenham_dbp.sdc
} else {
    link_design dbp_bank
    read_spef [need_file [need LEAST_BANK_SPEF]]
    read_sdc constraints/dbp_bank.sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# The scan ports count from the clock's edge with no latency, so a pin's
# arrival is the run from the port alone. Case analysis on the scan enable,
# where the SDC of the layout under study still holds it, is lifted.
set scan_ports [get_ports {tst_scan_in[*] tst_scan_en}]
catch {unset_case_analysis [get_ports tst_scan_en]}
set_input_delay -clock mesh_clk 0 $scan_ports

proc earliest {pin} {
    set least 1e9
    foreach edge {rise fall} {
        set ps [get_property $pin arrival_min_$edge]
        if {[string is double -strict $ps] && abs($ps) < 1e9} {
            set least [expr {min($least, $ps)}]
        }
    }
    if {$least >= 1e9} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $least
}

# The leaf input pins behind a bank port, at the bank's own level or in a
# copy: where both sessions read the same wire and cell
proc port_loads {prefix port} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $prefix$port]] {
        if {[get_full_name $pin] eq "$prefix$port"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        fail "no load on $prefix$port"
    }
    return $loads
}

proc bank_ports {} {
    set names {}
    foreach class $::classes {
        foreach port [get_ports "$class*"] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Early and late means of the register clock pins in each group: the top's
# own registers ("top") and each copy's, or the bank's alone ("bank")
proc clock_means {} {
    set sums [dict create]
    foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
        set name [get_full_name $pin]
        if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set group [expr {$::level eq "bank" ? "bank" : "top"}]
        regexp {^(u_bank[0-3])/} $name -> group
        foreach side {min max} {
            set ps [get_property $pin arrival_${side}_rise]
            if {![string is double -strict $ps] || abs($ps) >= 1e9} {
                fail "no clock arrival at $name"
            }
            set before [expr {[dict exists $sums $group $side] ? [dict get $sums $group $side] : 0.0}]
            dict set sums $group $side [expr {$before + $ps}]
        }
        set before [expr {[dict exists $sums $group count] ? [dict get $sums $group count] : 0}]
        dict set sums $group count [expr {$before + 1}]
    }
    dict for {group entry} $sums {
        set n [dict get $entry count]
        puts [format "least: clock %s early %.1f late %.1f ps (%d registers)" $group \
                  [expr {[dict get $entry min] / $n}] [expr {[dict get $entry max] / $n}] $n]
    }
    return [dict keys $sums]
}

# ------------------------------------------------------------------------------
# Bank alone: each load's arrival with the port at 0 ps, driving cell and wire
# ------------------------------------------------------------------------------
if {$level eq "bank"} {
    clock_means
    foreach name {scan_in_min_ps scan_en_min_ps} {
        if {![info exists ::$name]} {
            fail "the bank's SDC sets no $name"
        }
    }
    puts [format "least: sdc tst_scan_in %s tst_scan_en %s" $::scan_in_min_ps $::scan_en_min_ps]
    foreach port [bank_ports] {
        foreach pin [port_loads "" $port] {
            puts [format "least: drv %s %s %.1f" $port [get_full_name $pin] [earliest $pin]]
        }
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Top: clock means of the top and of each copy, runs to the pins
# ------------------------------------------------------------------------------
set groups [clock_means]
foreach group [concat top $banks] {
    if {$group ni $groups} {
        fail "no register clock pin in $group"
    }
}

foreach bank $banks {
    set bank_ports [list]
    foreach class $classes {
        foreach pin [get_pins $bank/$class*] {
            lappend bank_ports [file tail [get_full_name $pin]]
        }
    }
    foreach port $bank_ports {
        foreach pin [port_loads $bank/ $port] {
            set leaf [string range [get_full_name $pin] [string length $bank/] end]
            puts [format "least: run %s %s %s %.1f" $bank $port $leaf [earliest $pin]]
        }
    }
}
exit 0
