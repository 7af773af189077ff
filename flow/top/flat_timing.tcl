# ==============================================================================
# flat_timing.tcl : flat timing of the top and its four banks
# ==============================================================================
#
# Environment:
#   FLAT_MODE       func, shift or mbist
#   FLAT_CORNER     SS or FF
#   FLAT_TOP_RUN    whole sign-off run of lenham_dbp (layout/final.v, parasitics/CORNER.spef)
#   FLAT_BANK_RUN   whole sign-off run of dbp_bank, the same files
#   FLAT_OUT        folder of the reports
#   TOP_LIBS_SS, TOP_LIBS_FF, TOP_SDC as for the stages
#
# One session a mode and corner, as sign-off times them. Both final
# netlists are linked, the bank's for each of u_bank0..u_bank3, and each
# instance reads the bank's SPEF with -path. The worst setup and hold, over
# all paths, register to register, and across a bank's edge, are set beside
# the two hierarchical runs' figures. Any missing file, figure or timed path stops
# the script with an error.

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set top_run  $::env(FLAT_TOP_RUN)
set bank_run $::env(FLAT_BANK_RUN)
set out      $::env(FLAT_OUT)
set banks    {u_bank0 u_bank1 u_bank2 u_bank3}

# The SRAMs' typical-only views, derated as the bank's own constraints do
set sram_libs  {build/lib/fakeram_256x64.lib build/lib/fakeregfile_128x64.lib}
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

set files [dict create]
foreach {level run} [list top $top_run bank $bank_run] {
    dict set files $level netlist [require $run/layout/final.v]
    dict set files $level report  [require $run/report.json]
    dict set files $level spef    [require $run/parasitics/$corner.spef]
}
foreach lib $sram_libs {
    require $lib
}

# ------------------------------------------------------------------------------
# Design: both netlists, kit cells and SRAMs, parasitics of every level
# ------------------------------------------------------------------------------
foreach lib [concat $::env(TOP_LIBS_$corner) $sram_libs] {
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
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram_cells]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells $sram_cells]

# ------------------------------------------------------------------------------
# Hierarchical figures of the two runs, in ps
# ------------------------------------------------------------------------------
# laypnr has no JSON package; the figures are plain "name": number pairs.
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
# Worst slack, all paths and across the bank edges
# ------------------------------------------------------------------------------
proc worst_path_slack {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $paths]} {
        error "flat_timing: no timed path ($side $args)"
    }
    return [get_property [lindex $paths 0] slack]
}

set edge_pins [get_pins -of_objects [get_cells $banks]]

# Port budgets count from the register nearest the mean arrival. Flat, the
# banks' 13,416 registers join the mean, and the reference moves from the
# top's own registers to a bank's: port paths read against another clock
# than in either run. Register to register paths carry no such shift.
set registers [all_registers]

set setup      [worst_path_slack max]
set hold       [worst_path_slack min]
set setup_reg  [worst_path_slack max -from $registers -to $registers]
set hold_reg   [worst_path_slack min -from $registers -to $registers]
set setup_edge [worst_path_slack max -through $edge_pins]
set hold_edge  [worst_path_slack min -through $edge_pins]

set top_setup  [run_figure [dict get $files top report]  setup_slack_${mode}_${corner}_ns]
set bank_setup [run_figure [dict get $files bank report] setup_slack_${mode}_${corner}_ns]
set top_hold   [run_figure [dict get $files top report]  hold_slack_${mode}_${corner}_ns]
set bank_hold  [run_figure [dict get $files bank report] hold_slack_${mode}_${corner}_ns]

set line [format "%-6s %-3s setup all %7.1f reg %7.1f edge %7.1f | top %7.1f bank %7.1f   hold all %6.1f reg %6.1f edge %6.1f | top %6.1f bank %6.1f  (ps)" \
              $mode $corner $setup $setup_reg $setup_edge $top_setup $bank_setup \
              $hold $hold_reg $hold_edge $top_hold $bank_hold]
set channel [open $out/flat_${mode}_$corner.txt w]
puts $channel $line
close $channel
puts "flat: $line"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_${mode}_$corner.txt
report_checks -path_delay min -from $registers -to $registers -group_path_count 5 -format full_clock_expanded \
              -digits 1 > $out/hold_reg_${mode}_$corner.txt
report_checks -path_delay min -through $edge_pins -group_path_count 5 -format full_clock_expanded \
              -digits 1 > $out/hold_edge_${mode}_$corner.txt
