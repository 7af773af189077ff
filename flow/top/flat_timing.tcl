# ==============================================================================
# flat_timing.tcl : flat timing of the top and its four banks
# ==============================================================================
#
# Environment:
#   FLAT_MODE          func, shift or mbist
#   FLAT_CORNER        SS or FF
#   FLAT_TOP_NETLIST   routed netlist of lenham_dbp
#   FLAT_TOP_SPEF      its extracted parasitics at the corner
#   FLAT_BANK_NETLIST  routed netlist of dbp_bank
#   FLAT_BANK_SPEF     its extracted parasitics at the corner
#   FLAT_TOP_REPORT    optional: lenham_dbp's sign-off report, whose figures
#   FLAT_BANK_REPORT   and dbp_bank's are set beside the flat ones
#   FLAT_OUT           folder of the reports
#   FLAT_SCAN_EN       optional: data (the default) or constant, the scan
#                      enable's treatment in shift (DBP_SHIFT_SCAN_EN of the
#                      top's constraints); constant serves the clock check's
#                      self-test alone
#   TOP_LIBS_SS, TOP_LIBS_FF, TOP_SDC, MACRO_LIBS as for the stages
#
# One session a mode and corner, as sign-off times them. Any missing file,
# figure or timed path stops the script with an error, and so does a register
# clock pin without a rising clock arrival. The line of a session
# (flat_MODE_CORNER.txt) holds the slacks, then the clock pins counted.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set banks  {u_bank0 u_bank1 u_bank2 u_bank3}
set result [file join $out flat_${mode}_$corner.txt]

# A session that stops leaves no line of an earlier one behind
file delete $result

# The SRAMs' typical-only views, derated as the bank's own constraints do
set sram_cells {*/fakeram_256x64 */fakeregfile_128x64}

# ------------------------------------------------------------------------------
# Inputs, every one required
# ------------------------------------------------------------------------------
proc require {path} {
    if {![file isfile $path]} {
        error "flat_timing: no file $path"
    }
    return $path
}

proc required_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat_timing: $name is not set"
    }
    return $::env($name)
}

set files [dict create]
foreach level {top bank} {
    set name [string toupper $level]
    dict set files $level netlist [require [required_env FLAT_${name}_NETLIST]]
    dict set files $level spef    [require [required_env FLAT_${name}_SPEF]]
    if {[info exists ::env(FLAT_${name}_REPORT)]} {
        dict set files $level report [require $::env(FLAT_${name}_REPORT)]
    }
}
if {[dict exists $files top report] != [dict exists $files bank report]} {
    error "flat_timing: FLAT_TOP_REPORT and FLAT_BANK_REPORT go together"
}
set libs [concat [required_env TOP_LIBS_$corner] [required_env MACRO_LIBS]]
foreach lib $libs {
    require $lib
}
require [required_env TOP_SDC]

# ------------------------------------------------------------------------------
# Design: both netlists, kit cells and SRAMs, parasitics of every level
# ------------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}

read_verilog [dict get $files bank netlist]
read_verilog [dict get $files top netlist]
link_design lenham_dbp

read_spef [dict get $files top spef]
foreach bank $banks {
    read_spef -path $bank [dict get $files bank spef]
}

# ------------------------------------------------------------------------------
# Constraints: the top's, with the tree built
# ------------------------------------------------------------------------------
# The scan enable is data in shift at both grades: held at 1 by case
# analysis, it is timed to no scan flop or clock-gate test enable, and a
# timer may then pass no rising edge through a clock gate (design review,
# DR-SG-6). The top's constraints read DBP_SHIFT_SCAN_EN; the tester's
# budget on the pin is theirs.
set scan_en_timing data
if {[info exists ::env(FLAT_SCAN_EN)]} {
    set scan_en_timing $::env(FLAT_SCAN_EN)
}
if {$scan_en_timing ni {data constant}} {
    error "flat_timing: FLAT_SCAN_EN must be data or constant, not $scan_en_timing"
}
set ::env(DBP_SHIFT_SCAN_EN) $scan_en_timing

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram_cells]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells $sram_cells]

# ------------------------------------------------------------------------------
# Clocks: every register clock pin has a rising clock arrival
# ------------------------------------------------------------------------------
# The registers of both levels are rising-edge scan flops, and the SRAM
# macros' clock pins count with them; clock gates are left out, as their
# enable checks are no register's. A clock pin without a rising arrival, late
# and early, is timed by no path, and its slacks would be missing from every
# figure below.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

set clock_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    if {[string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend clock_pins $pin
}
if {![llength $clock_pins]} {
    error "flat_timing: no register clock pin in $mode $corner"
}
set unclocked {}
foreach pin $clock_pins {
    if {![finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_min_rise]]} {
        lappend unclocked [get_full_name $pin]
    }
}
set clock_count [llength $clock_pins]
set rising_count [expr {$clock_count - [llength $unclocked]}]
puts "flat: $mode $corner: $clock_count register clock pins, $rising_count with a rising clock arrival\
      (scan enable $scan_en_timing in shift)"
if {[llength $unclocked]} {
    error "flat_timing: [llength $unclocked] of $clock_count register clock pins have no rising clock arrival\
           in $mode $corner, among them [join [lrange $unclocked 0 4] {, }]"
}

# ------------------------------------------------------------------------------
# Hierarchical figures of the two sign-off runs, in ps
# ------------------------------------------------------------------------------
# The timer's Tcl has no JSON package; the figures are plain "name": number
# pairs.
proc run_figure {report name} {
    set channel [open $report r]
    set text [read $channel]
    close $channel
    if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> value]} {
        error "flat_timing: $report has no figure $name"
    }
    return [expr {1000.0 * $value}]
}

# ------------------------------------------------------------------------------
# Worst slack: all paths, register to register, bank edges, ports
# ------------------------------------------------------------------------------
proc worst_path_slack {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "flat_timing: no timed path ($side $args)"
    }
    return [get_property [lindex $paths 0] slack]
}

set edge_pins [get_pins -of_objects [get_cells $banks]]
set registers [all_registers]
set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]

# Port budgets count from the register nearest the mean arrival. Flat, the
# banks' registers join the mean, and the reference moves from the top's own
# registers to a bank's: port paths read against another clock than in the
# top's own run. Register to register paths carry no such shift.
proc port_slack {side} {
    expr {min([worst_path_slack $side -from $::inputs], [worst_path_slack $side -to $::outputs])}
}

set figures [dict create]
foreach side {max min} {
    dict set figures $side all  [worst_path_slack $side]
    dict set figures $side reg  [worst_path_slack $side -from $registers -to $registers]
    dict set figures $side edge [worst_path_slack $side -through $edge_pins]
    dict set figures $side port [port_slack $side]
}

proc line_of {side} {
    set title [expr {$side eq "max" ? "setup" : "hold"}]
    set line [format "%s all %7.1f reg %7.1f edge %7.1f port %7.1f" $title \
                  [dict get $::figures $side all] [dict get $::figures $side reg] \
                  [dict get $::figures $side edge] [dict get $::figures $side port]]
    if {[dict exists $::files top report]} {
        set name ${title}_slack_${::mode}_${::corner}_ns
        append line [format " | top %7.1f bank %7.1f" \
                         [run_figure [dict get $::files top report] $name] \
                         [run_figure [dict get $::files bank report] $name]]
    }
    return $line
}

set line [format "%-6s %-3s %s   %s  (ps)" $mode $corner [line_of max] [line_of min]]
set clock_line [format "%-6s %-3s clock pins %d rising %d, scan enable %s in shift" \
                    $mode $corner $clock_count $rising_count $scan_en_timing]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_${mode}_$corner.txt
report_checks -path_delay min -from $registers -to $registers -group_path_count 5 -format full_clock_expanded \
              -digits 1 > $out/hold_reg_${mode}_$corner.txt
report_checks -path_delay min -through $edge_pins -group_path_count 5 -format full_clock_expanded \
              -digits 1 > $out/hold_edge_${mode}_$corner.txt
report_checks -path_delay min -from $inputs -group_path_count 5 -format full_clock_expanded \
              -digits 1 > $out/hold_port_in_${mode}_$corner.txt
report_checks -path_delay min -to $outputs -group_path_count 5 -format full_clock_expanded \
              -digits 1 > $out/hold_port_out_${mode}_$corner.txt

# The line last, once every report stands
set channel [open $result w]
puts $channel $line
puts $channel $clock_line
close $channel
puts "flat: $line"
puts "flat: $clock_line"
