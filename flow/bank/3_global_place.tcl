# ==============================================================================
# 3_global_place.tcl : timing-driven global placement and scan stitching
# ==============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/bank/plan.tcl

read_db $build/2_scan.odb
read_timing_views {SS FF}
read_constraints {func mbist}
bar_cells

# The grade's slack for area (flow/common/grade.tcl)
if {[grade bank_spend_slack] ne ""} {
    set_opt_config -spend_slack [grade bank_spend_slack]
}

set_routing_layers -signal $plan(signal_layers) -clock $plan(signal_layers)

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------
# Cells take about a third of the free rows; 0.6 keeps them near their
# macros and pins and leaves the channel room for hold buffers later.
hold_enable_net tst_scan_en
global_placement -timing_driven -routability_driven -density 0.60

# ------------------------------------------------------------------------------
# Chains by location, scan enable tree
# ------------------------------------------------------------------------------
set chains [stitch_chains $plan(scan_chains) tst_scan_in tst_scan_out 3.0]

foreach chain $chains {
    if {[llength $chain] > $plan(chain_limit)} {
        error "scan: a chain of [llength $chain] flops, over the planned $plan(chain_limit)"
    }
}

build_enable_tree tst_scan_en $chains $plan(se_group_size) BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Spare clusters (the grade's base), after the chains: spare flops stay out
# of them; their clock is the root gate's output, which every bank register
# group's clock passes
# ------------------------------------------------------------------------------
if {[grade spares]} {
    source flow/common/spares.tcl
    set root_net [[[[block] findInst u_root_gate.u_icg] findITerm GCLK] getNet]
    insert_spares $plan(spare_reach_um) $plan(spare_allowance_um) $plan(spare_groups) \
                  [$root_net getName] $build/3_global_place_spares.txt \
                  [spare_macro_clock_points {clk rclk wclk}]
}

estimate_parasitics -placement
report_setup "global placement" SS $build/3_global_place_paths.txt
guard_design 3_global_place

save_stage 3_global_place
