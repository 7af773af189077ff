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

    # A violator fails the stage, so that such a layout never reaches sign-off.
    if {$over > 0} {
        error "electrical: $over violators with the test pins free, listed in $free"
    }
}

# One strong buffer after a static test port, whose net keeps all its loads
# through repair while case analysis holds it. The port net is held after
# port buffering and is freed meanwhile.
proc buffer_test_port {port master} {
    set net [[[[ord::get_db] getChip] getBlock] findBTerm $port]
    set net [$net getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $master -net [$net getName] \
                              -buffer_name ${port}_buffer -net_name ${port}_buffered]
    $net setDoNotTouch $held
    puts "stage:   $port buffered by $master"
    return $buffer
}
