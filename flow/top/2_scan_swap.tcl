# ==============================================================================
# 2_scan_swap.tcl : top's own flip-flops become mux-D scan flip-flops
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source flow/common/scan.tcl

read_timing_views SS   ;# slow corner alone: stages up to placement repair setup only

read_db $::env(TOP_BUILD)/1_floorplan.odb

# The banks keep their own chains; only the spine's flops are swapped here.
set swapped [swap_scan_flops tst_scan_en]

set report [open $::env(TOP_BUILD)/reports/scan_swap.txt w]
puts $report "flip-flops swapped for scan flip-flops: $swapped"
close $report

save_stage 2_scan_swap
