# ==============================================================================
# bank_clock.tcl : bank clock insertion, tree views of the bank
# ==============================================================================
#
# Environment:
#   CLOCK_CORNER     SS or FF
#   CLOCK_OUT        folder of the results
#   BANK_ODB         the bank's routed database
#   BANK_SDC         the bank's constraints
#   BANK_LIB_SS, BANK_LIB_FF, TOP_LIBS_SS, TOP_LIBS_FF, MACRO_LIBS
#
# Out: CLOCK_OUT/dbp_bank_tree_CORNER.lib, CLOCK_OUT/insertion_CORNER.txt;
#      CLOCK_OUT/bank.v and CLOCK_OUT/bank.spef, the bank's netlist and
#      parasitics for flat timing of both levels.
#
# The bank's timing view gives its clock insertion as min_clock_tree_path and
# max_clock_tree_path: its earliest and its latest clock sink, the latest
# being an SRAM clock pin. The tree builder balances each bank clock pin by
# the latest, which clocked the top's registers about 43 ps after the bank's
# at SS. Here the bank's routed database is timed alone, as its view is
# written (func, no driver at the clock port, clock propagated), with the
# derates set aside, at each input slew of the view's table. The mean
# arrival at its register and SRAM clock pins, clock gates left out,
# replaces both tables in a copy of the view, which the tree builder reads
# in place of the view.

set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_OUT)
set view   $::env(BANK_LIB_$corner)

# The grade's trim of the bank's insertion, ps by corner (flow/common/grade.tcl)
source flow/common/grade.tcl
set trim 0.0
if {[dict exists [grade top_bank_insertion_trim_ps] $corner]} {
    set trim [dict get [grade top_bank_insertion_trim_ps] $corner]
}

proc require {path} {
    if {![file isfile $path]} {
        error "bank_clock: no file $path"
    }
    return $path
}

foreach path [concat $::env(BANK_ODB) $::env(BANK_SDC) $view $::env(TOP_LIBS_$corner) $::env(MACRO_LIBS)] {
    require $path
}
file mkdir $out

# ------------------------------------------------------------------------------
# The bank alone, routed and extracted
# ------------------------------------------------------------------------------
read_db $::env(BANK_ODB)
foreach lib [concat $::env(TOP_LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set ::env(SIGNOFF_MODE)        func
set ::env(SDC_WITHOUT_DRIVERS) 1      ;# as the view is written: the top's tree drives the pin
set ::clock_tree_built         1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate                   ;# the tree's own delay, as the flat measurement reads it

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/bank_$corner.spef
read_spef  $out/bank_$corner.spef
if {$corner eq "SS"} {
    file copy -force $out/bank_$corner.spef $out/bank.spef
    write_verilog $out/bank.v
}

# ------------------------------------------------------------------------------
# Clock sinks: register and SRAM clock pins, clock gates left out
# ------------------------------------------------------------------------------
set sinks {}
foreach pin [get_pins [all_registers -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend sinks $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] < 2} {
    error "bank_clock: [llength $sinks] clock sinks in the bank"
}

# Mean, least and most arrival in ps of a rise or fall at the sinks, from
# the same edge at the clock pin
proc arrivals {sinks edge} {
    set source [get_property [get_ports mesh_clk] arrival_max_$edge]
    set times {}
    foreach pin $sinks {
        set time [get_property $pin arrival_max_$edge]
        if {![string is double -strict $time] || $time < $source} {
            error "bank_clock: no clock arrival at [get_full_name $pin]"
        }
        lappend times [expr {$time - $source}]
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
         [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# ------------------------------------------------------------------------------
# The view's clock tree path tables
# ------------------------------------------------------------------------------
set channel [open $view r]
set text [read $channel]
close $channel

# Each table: {start end template} of its values string, in the view's text
set table_pattern    {cell_%s\((\w+)\) \{\s*values\("([^"]*)"\)}
set template_pattern {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)}
set tables {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text]
    if {$at < 0} {
        error "bank_clock: $view has no $kind"
    }
    foreach edge {rise fall} {
        if {![regexp -start $at -indices [format $::table_pattern $edge] $text -> name values]} {
            error "bank_clock: $view has no cell_$edge table under $kind"
        }
        dict set tables $kind $edge [list {*}$values [string range $text {*}$name]]
    }
}

proc template_slews {text template} {
    if {![regexp [format $::template_pattern $template] $text -> index]} {
        error "bank_clock: no index_1 of $template"
    }
    split [string map {" " ""} $index] ,
}

# ------------------------------------------------------------------------------
# Insertion at each slew of the table, and the copy of the view
# ------------------------------------------------------------------------------
set template [lindex [dict get $tables max_clock_tree_path rise] 2]
set slews    [template_slews $text $template]

set report [open $out/insertion_$corner.txt w]
puts $report [format "bank clock insertion, %s, from the clock pin, no derate (ps)" $corner]
puts $report [format "%8s  %-22s %-22s  %s" "slew" "rise mean (min..max)" "fall mean (min..max)" "view max_clock_tree_path rise"]

set view_max [split [string map {" " ""} [string range $text {*}[lrange [dict get $tables max_clock_tree_path rise] 0 1]]] ,]
if {[llength $view_max] != [llength $slews]} {
    error "bank_clock: $template has [llength $slews] slews, the table [llength $view_max] values"
}
set means [dict create rise {} fall {}]
foreach slew $slews view_time $view_max {
    set_input_transition $slew [get_ports mesh_clk]
    set row [format "%8.2f " $slew]
    foreach edge {rise fall} {
        lassign [arrivals $sinks $edge] mean low high
        dict lappend means $edge [format %.2f [expr {$mean - $trim}]]
        append row [format " %7.1f (%6.1f..%6.1f)" $mean $low $high]
    }
    puts $report "$row   $view_time"
}
puts $report [format "sinks: %d register and SRAM clock pins" [llength $sinks]]
puts $report [format "the tree view gives each mean less %.1f ps (the grade's trim)" $trim]
close $report

# Later tables first, so that earlier indices stay valid
set edits {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    foreach edge {rise fall} {
        lassign [dict get $tables $kind $edge] start end table_template
        if {$table_template ne $template} {
            error "bank_clock: $kind $edge uses $table_template, not $template"
        }
        lappend edits [list $start $end [join [dict get $means $edge] ,]]
    }
}
foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit start end values
    set text [string replace $text $start $end $values]
}

set channel [open $out/dbp_bank_tree_$corner.lib w]
puts -nonewline $channel $text
close $channel

puts "bank_clock: $corner [llength $sinks] sinks, insertion at slew [lindex $slews 0]: [lindex [dict get $means rise] 0] ps after a trim of $trim ps (view's latest sink [lindex $view_max 0] ps)"
