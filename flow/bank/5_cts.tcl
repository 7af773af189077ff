# ==============================================================================
# 5_cts.tcl : clock tree, SRAM clocks on the register tree, repair
# ==============================================================================
#
# The tree builder would put the five SRAM clock pins on a macro tree of
# their own, clocked well before the flops. They leave the clock net for the
# build, and after it each macro gets a buffer of its own beside its clock
# pins, fed by the net that feeds the nearest register leaf: a leaf buffer's
# sibling, so the macro is clocked with the registers and no register leaf
# carries a macro's pin load.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl

read_db $build/4_place.odb
read_timing_views {SS FF}
read_constraints {func mbist}
bar_cells

# The grade's slack for area (flow/common/grade.tcl)
if {[grade bank_spend_slack] ne ""} {
    set_opt_config -spend_slack [grade bank_spend_slack]
}

set_routing_layers -signal $plan(signal_layers) -clock $plan(clock_layers)

# Clock wires are estimated as M5, the layer that the tree's trunks take.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Input port buffers
# ------------------------------------------------------------------------------
# An input that meets logic other than a register gets a buffer of its own
# at the pin, so that no gate of the bank sees the spine's wire directly.
set port_buffers 0
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $plan(unbuffered_inputs)} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set meets_logic 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match SDFH* $master] && ![string match BUF* $master]} {
            set meets_logic 1
        }
    }
    if {$meets_logic} {
        # A bus bit's brackets in an instance name would read as a bus in the
        # extracted parasitics, so the names take underscores.
        set safe [string map {[ _ ] _} $name]
        lassign [bterm_point $bterm] x y
        insert_buffer -buffer_cell $plan(port_buffer_cell) -net [$net getName] \
                      -location [list [expr {$x - 2.0}] $y] \
                      -buffer_name port_buffer_$safe -net_name port_net_$safe
        incr port_buffers
    }
}
puts "cts: $port_buffers input ports buffered"

# ------------------------------------------------------------------------------
# SRAM clock pins off the clock net
# ------------------------------------------------------------------------------
set sram_clock_pins {}
# Each pin's own clock net is kept by name: behind the root gate it is the
# gate's output, whose tree the macro must stay on.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins $iterm
            set sram_clock_net($iterm) [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Buffers only (-no_inverters), so that every leaf carries the true clock
# for the SRAMs; the skew bound keeps the builder from spending skew on
# timing; no non-default rules (-apply_ndr none), which would take double
# spacing in the 18 um channel and can stop repair after the tree (ODB-0445).
# Spare flops (the grade's base) are sinks of the tree: free for the build,
# held as dont_touch once the tree stands (flow/common/spares.tcl).
source flow/common/spares.tcl
spare_flops_free
set tree_options [list -root_buf $plan(clock_root_cell) \
                       -buf_list $plan(clock_cells) \
                       -no_inverters \
                       -max_skew $plan(clock_max_skew_ps) \
                       -apply_ndr none]
if {[grade bank_clock_leaf_size] ne ""} {
    # The grade's leaf loading (flow/common/grade.tcl)
    lappend tree_options -sink_clustering_size [grade bank_clock_leaf_size]
}
clock_tree_synthesis {*}$tree_options
spare_flops_hold

# ------------------------------------------------------------------------------
# SRAM clock pins onto a buffer beside the nearest register leaf
# ------------------------------------------------------------------------------
# The leaf is one of the tree below the pin's own clock net.
foreach inst [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
    set pins [lmap iterm $sram_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
    set roots [lsort -unique [lmap iterm $pins {set sram_clock_net($iterm)}]]
    if {[llength $roots] != 1} {
        error "cts: [$inst getName] has its clock pins on several nets: $roots"
    }
    set leaves [leaf_nets [[block] findNet [lindex $roots 0]]]
    if {[llength $leaves] == 0} {
        error "cts: no register leaf below [lindex $roots 0] for [$inst getName]"
    }
    set point [pin_centre [lindex $pins 0]]
    set leaf_buffer [[[nearest_net $leaves $point] getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    foreach iterm $pins {
        $iterm connect $feed
    }

    # Beside the pins, east of the macro halo
    lassign $point x y
    set location [list [expr {[microns $x] + $plan(macro_halo_um) + 1.0}] [microns $y]]
    set names [lmap iterm $pins {string cat [$inst getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $plan(sram_clock_cell) -load_pins [get_pins $names] -location $location \
                  -buffer_name sram_clock_buffer -net_name sram_clock_net
    puts "cts: [$inst getName] clocked by a buffer on [$feed getName], beside [$leaf_buffer getName], in the tree of [lindex $roots 0]"
}

# ------------------------------------------------------------------------------
# Constraints again, port budgets from the mean arrival
# ------------------------------------------------------------------------------
read_route_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks level with the registers
# ------------------------------------------------------------------------------
# A macro clock pin loads its buffer with 25 to 50 fF, so a buffer fed beside
# a leaf clocked the macros 30 to 60 ps after the registers at SS, and every
# macro input then needed that much hold padding on top of the macro's own
# 50 ps. Each SRAM buffer therefore takes its input from the tree level, from
# the leaf's feed upward, that brings its macro pins nearest the registers'
# mean arrival at SS. The buffer's size then trims the arrival within a level,
# since one level of the tree moves it by 20 to 50 ps and the SRAM pins set
# the spread of the whole block's clock. A buffer fed from a higher level
# also loads that net and delays every register below it: two buffers on one
# level-3 net put 190 registers 30 ps behind the rest (skew 43.8 ps against
# 26 ps). Each candidate is therefore judged by the spread of the arrivals at
# SS over every register and the SRAM pins balanced so far, its own
# included, and the nearest arrival to the mean only breaks a tie.
proc scene_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "(mesh_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "cts: no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_mean {scene macro_names} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks mesh_clk] $scene] {
        if {[get_full_name [$pin instance]] ni $macro_names} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Spread of the arrivals in a scene over the registers and the named macros.
proc sink_spread {scene macro_names counted} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks mesh_clk] $scene] {
        set owner [get_full_name [$pin instance]]
        if {$owner ni $macro_names || $owner in $counted} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Nets from the buffer's own feed up to the root buffer's output.
proc feed_levels {buffer} {
    set levels {}
    set net [[$buffer findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        lappend levels $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $levels
}

proc move_input {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
}

set macro_names [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set mean [register_mean SS $macro_names]
set counted {}
foreach iterm $sram_clock_pins {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[info exists balanced($buffer)]} continue
    set balanced($buffer) 1
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend counted [[$iterm getInst] getName]

    set best ""
    set tried {}
    foreach net [feed_levels $buffer] {
        move_input $buffer $net
        foreach cell $plan(sram_clock_cells) {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set arrival [scene_arrival $pin SS]
            set spread  [sink_spread SS $macro_names $counted]
            lappend tried [format "%s %s %.1f/%.1f" [$net getName] $cell $arrival $spread]
            if {$best eq "" || $spread < $best_spread - 1.0 ||
                ($spread < $best_spread + 1.0 && abs($arrival - $mean) < abs($best_arrival - $mean))} {
                set best $net
                set best_cell $cell
                set best_arrival $arrival
                set best_spread $spread
            }
        }
    }
    move_input $buffer $best
    $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
    puts [format "cts: %s clocked from %s by %s, %.1f ps against the register mean %.1f ps, spread %.1f ps at SS (tried, arrival/spread: %s)" \
              [$buffer getName] [$best getName] $best_cell $best_arrival $mean $best_spread [join $tried {, }]]
}

# ------------------------------------------------------------------------------
# Repair: setup at SS, hold at FF
# ------------------------------------------------------------------------------
# The grade's buffer at the scan enable pin (flow/common/grade.tcl), ahead of
# repair, so that the electrical check with the test pins free passes here.
if {[grade bank_scan_en_port_buffer] ne ""} {
    buffer_test_port tst_scan_en [grade bank_scan_en_port_buffer]
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $plan(setup_margin_ps)
repair_hold $plan(hold_margin_ps)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 5_cts "clock tree" placement
report_clock_skew -digits 1 > $build/5_cts_skew.txt
report_tree $build/5_cts_tree.txt

guard_design 5_cts
save_stage 5_cts
