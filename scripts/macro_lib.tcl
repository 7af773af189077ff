# ==============================================================================
# macro_lib.tcl : macro Liberty copies without power groups
# ==============================================================================
#
#   tclsh scripts/macro_lib.tcl strip KIT_VIEW COPY
#   tclsh scripts/macro_lib.tcl check COPY KIT_VIEW
#
# The sign-off power of each macro is the specification's figure per instance,
# so the kit's own clock and leakage power must not be counted on top of it.
# The copy keeps every other line of the kit view as it stands.

set power_groups {internal_power leakage_power power_lut_template}
set power_attributes {cell_leakage_power}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc read_text {path} {
    if {[string match *.gz $path]} {
        return [exec gzip -dc $path]
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc brace_balance {line} {
    set opened [regexp -all {\x7b} $line]
    set closed [regexp -all {\x7d} $line]
    return [expr {$opened - $closed}]
}

# Lines of the view with every power group and attribute left out.
proc without_power {text} {
    global power_groups power_attributes
    set group_pattern "^\\s*([join $power_groups |])\\s*\\(.*\\)\\s*\\x7b"
    set attribute_pattern "^\\s*([join $power_attributes |])\\s*:"

    set kept {}
    set depth 0
    foreach line [split $text \n] {
        if {$depth > 0} {
            incr depth [brace_balance $line]
            continue
        }
        if {[regexp $group_pattern $line]} {
            set depth [brace_balance $line]
            continue
        }
        if {[regexp $attribute_pattern $line]} {
            continue
        }
        lappend kept $line
    }
    return $kept
}

# Power groups and attributes still in a view, one line each.
proc power_lines {text} {
    global power_groups power_attributes
    set pattern "^\\s*([join [concat $power_groups $power_attributes] |])\\s*(\\(|:)"
    set found {}
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp $pattern $line]} {
            lappend found "$number: [string trim $line]"
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
lassign $argv command first second

switch -- $command {
    strip {
        set kept [without_power [read_text $first]]
        set channel [open $second.part w]
        puts -nonewline $channel [join $kept \n]
        close $channel
        file rename -force $second.part $second
        puts "macro_lib: $second written from $first, [llength [power_lines [read_text $first]]] power lines left out"
    }
    check {
        set copy_text [read_text $first]
        set failures {}

        foreach line [power_lines $copy_text] {
            lappend failures "power left in the view, line $line"
        }
        if {[without_power $copy_text] ne [without_power [read_text $second]]} {
            lappend failures "the view differs from the kit view outside its power groups"
        }
        if {![regexp {timing\s*\(\s*\)} $copy_text]} {
            lappend failures "the view has no timing group"
        }

        foreach failure $failures {
            puts "macro_lib: FAIL $first: $failure"
        }
        if {[llength $failures] > 0} {
            exit 1
        }
        puts "macro_lib: PASS $first: no power group, timing as in $second"
    }
    default {
        puts stderr "usage: macro_lib.tcl strip KIT_VIEW COPY | check COPY KIT_VIEW"
        exit 2
    }
}
