# ==============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ==============================================================================
#
#   gatesyn tools/synth.tcl LEVEL OUT_DIR
#
# LEVEL is the top module (dbp_bank or lenham_dbp). flow.mk sets, per level:
#   SYNTH_FILES       RTL files in read order
#   SYNTH_SDC         constraints, read in functional mode
#   SYNTH_MACRO_LIBS  macro and partition views, read after the kit cells
#   SYNTH_THREADS     thread count
#   SYNTH_BLACKBOX    optional: modules kept as black boxes without views

lassign $argv level out_dir

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries: slow corner, RVT first so that it sets the units and the flops
# ------------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
    foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$release$suffix
    }
}
foreach view $::env(SYNTH_MACRO_LIBS) {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Thin cells crowd the lower metals (the kit's own bar).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop is a DFFHQN, which the scan stage swaps for its SDFH twin.
# DFFHQx4 and the falling-edge, set-reset and latch cells have no such twin.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ASYNC_DFF*}

# Clock gates come only as the RTL instantiates them.
set_dont_use {ICG*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Registers stay as written, for the register-by-register proofs
# ------------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A level may be read with its partitions as black boxes (no views needed)
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}
# Each RTL file by its path, so that the log shows which copy a level was
# built from (a product's patched copy under build/, never the committed rtl/)
foreach file $::env(SYNTH_FILES) {
    puts "synth: reads $file"
}
read_rtl -top $level {*}$boxes {*}$::env(SYNTH_FILES)

# The metal revision's tie cells (REVISION, release 1.5): both ties of every
# bit stay, also the one whose output the bit leaves open, so that a
# metal-only change can move the bit to its other tie. RTL without the
# register has no such cell: the netlists of release 1.1's, 1.2's and 1.4's
# top and of both grades' banks were byte for byte those without these lines
# (same inputs, md5 of each synth.v).
set rev_ties [get_cells -quiet *.u_rev_bit.u_tie_*]
if {[llength $rev_ties] > 0} {
    set_dont_touch $rev_ties
}

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_results
report_results                > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
report_checks -path_count 10  > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
