# ==============================================================================
# measure_power.tcl : standard-cell power of one window, by level
# ==============================================================================
#
#   MEASURE_LIBS MEASURE_TOP_V MEASURE_BANK_V MEASURE_TOP_SPEF MEASURE_BANK_SPEF
#   MEASURE_BANKS MEASURE_SDC MEASURE_SAIF MEASURE_SCOPE
#   sta -no_init -exit scripts/measure_power.tcl
#
# Both final netlists are linked flat, the top's SPEF read at the top and
# the bank's at each bank instance, the SDC read in func.
#
# Prints one line a level (top, then each bank instance):
# 'POWER level L stdcell_mw X macro_mw Y annotated_pct Z pins N unknown_pins U',
# or an 'Error:' line and exit 1.

proc fail {reason} {
    puts "Error: $reason"
    exit 1
}

set names {MEASURE_LIBS MEASURE_TOP_V MEASURE_BANK_V MEASURE_TOP_SPEF MEASURE_BANK_SPEF MEASURE_BANKS
           MEASURE_SDC MEASURE_SAIF MEASURE_SCOPE}
foreach name $names {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(MEASURE_LIBS) $::env(MEASURE_TOP_V) $::env(MEASURE_BANK_V) $::env(MEASURE_TOP_SPEF) \
                     $::env(MEASURE_BANK_SPEF) $::env(MEASURE_SDC) $::env(MEASURE_SAIF)] {
    if {![file readable $file]} { fail "no file $file" }
}
set banks $::env(MEASURE_BANKS)

# ------------------------------------------------------------------------------
# Design, parasitics, constraints
# ------------------------------------------------------------------------------
# Port delays by the clock alone, as before the tree: their reference pins
# would hang on the clock that is made virtual below, and crash the timer.
set ::clock_tree_built 0
if {[catch {
    foreach lib $::env(MEASURE_LIBS) { read_liberty $lib }
    read_verilog $::env(MEASURE_BANK_V)
    read_verilog $::env(MEASURE_TOP_V)
    link_design lenham_dbp
    read_spef $::env(MEASURE_TOP_SPEF)
    foreach bank $banks {
        read_spef -path $bank $::env(MEASURE_BANK_SPEF)
    }
    read_sdc $::env(MEASURE_SDC)
} error]} {
    fail $error
}

# ------------------------------------------------------------------------------
# Clock made virtual, then activity
# ------------------------------------------------------------------------------
# The timer gives every pin of a clock network the clock's own activity and
# keeps it over a file's or set_power_activity's figures, which would run
# gated clocks in idle. With the clock virtual at the same period, every
# clock pin takes its simulated activity like any other pin.
if {[catch {
    set period [get_property [get_clocks mesh_clk] period]
    delete_clock [get_clocks mesh_clk]
    create_clock -name mesh_clk -period $period
    read_saif -scope $::env(MEASURE_SCOPE) $::env(MEASURE_SAIF)
} error]} {
    fail $error
}

proc level_of {name} {
    foreach bank $::banks {
        if {[string match "$bank/*" $name]} { return $bank }
    }
    return top
}

# ------------------------------------------------------------------------------
# Sum by level and kind; count pins whose activity came from the file
# ------------------------------------------------------------------------------
# SRAM outputs have no function in their views, so the pins on their nets
# take no activity: they are counted as unknown.
foreach level [concat top $banks] {
    set stdcell_w($level) 0.0
    set macro_w($level)   0.0
    set pins($level)      0
    set annotated($level) 0
    set unknown($level)   0
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set name  [get_full_name $inst]
    set level [level_of $name]
    set cell  [$inst liberty_cell]
    if {$cell eq "NULL"} {
        set master [get_property $inst ref_name]
        if {[string match "FILLER*" $master] || [string match "TAPCELL*" $master] || [string match "DECAP*" $master]} continue
        fail "no Liberty for $name ($master)"
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {[string match "fake*" [get_property $inst ref_name]]} {
        set macro_w($level) [expr {$macro_w($level) + $total}]
        continue
    }
    set stdcell_w($level) [expr {$stdcell_w($level) + $total}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins($level)
        set origin [lindex [get_property $pin activity] 2]
        switch -- $origin {
            saif    { incr annotated($level) }
            unknown { incr unknown($level) }
            clock   { fail "[get_full_name $pin] takes the clock's activity" }
        }
    }
}

foreach level [concat top $banks] {
    if {$pins($level) == 0} { fail "no standard-cell pin in $level" }
    puts [format "POWER level %s stdcell_mw %.4f macro_mw %.4f annotated_pct %.2f pins %d unknown_pins %d" \
              $level [expr {$stdcell_w($level) * 1e3}] [expr {$macro_w($level) * 1e3}] \
              [expr {100.0 * $annotated($level) / $pins($level)}] $pins($level) $unknown($level)]
}
