# ==============================================================================
# 2_scan.tcl : swap every flop for its scan twin
# ==============================================================================
#
# The swap comes before placement, so that the placer sees the scan flops'
# size; the chains are stitched after the first global placement.

source flow/common/setup.tcl
source flow/common/scan.tcl

read_db $build/1_floorplan.odb

swap_scan_flops tst_scan_en

save_stage 2_scan
