# ==============================================================================
# electrical.tcl : electrical-rule report of a stage, at both levels
# ==============================================================================

# Electrical rules, as the timer sees them, then again with the static test
# pins free: case analysis holds them constant in every mode, and the timer
# computes no slew on a constant net, while sign-off judges every net.
proc report_electrical {file test_pins} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file

    set pins [get_ports $test_pins]
    set_mode func
    unset_case_analysis $pins
    set free [file rootname $file]_test_pins_free.txt
    report_check_types -max_slew -max_capacitance -violators > $free
    set_case_analysis 0 $pins

    set channel [open $free r]
    set over [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts [format "stage:   electrical violators, test pins free  %6d" $over]
}
