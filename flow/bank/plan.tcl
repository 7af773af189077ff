# ==============================================================================
# plan.tcl : bank floorplan and scan targets
# ==============================================================================
#
# The stages build to these figures and scripts/check_bank_plan.tcl holds the
# placed design to them.

# The product's column of flow/common/grade.tcl, where the caller has not
# read it (scripts/check_bank_plan.tcl)
if {[info procs grade] eq ""} {
    source flow/common/grade.tcl
}

# ------------------------------------------------------------------------------
# Core and macros
# ------------------------------------------------------------------------------
set plan(utilization)       0.52    ;# routed cells, taps and macros over the core
set plan(utilization_band)  0.05    ;# placed result may differ by this much
lassign [grade bank_core_um] plan(core_width_um) plan(core_height_um)   ;# plan sections 13.2 and 23.3
set plan(die_area_limit_um2) [grade bank_die_area_limit_um2]           ;# the partition's die-area goal
set plan(north_cut_rows)    [grade bank_north_cut_rows]   ;# rows left out under the north edge (plan section 23.6)
set plan(channel_um)        18.0    ;# macro column to macro column, edge to edge
set plan(least_channel_um)  16.0    ;# narrower gaps beside macros hold no cells
set plan(macro_halo_um)     1.0     ;# keeps cells off the macro pins, rows stay 16 um wide
set plan(macro_orient)      MY      ;# kit pin edge (west, M4) turned east to the logic

# Macro columns, west to east, each south to north (plan sections 13.2 and
# 23.4). The first stands flush with the west core edge on whole rows; each
# next one stands a channel east of the one before, centred on the core's
# height. DBP_BANK_ARRANGEMENT names another arrangement of the product for
# a comparison run alone (make wide-bank-arrangements).
set plan(arrangements) {
    release {{u_sig_ram0 u_ctr_ram u_sig_ram1} {u_blm_ram0 u_blm_ram1}}
    wide_a  {{u_sig_ram0 u_sig_ram1} {u_ctr_ram} {u_blm_ram0 u_blm_ram1}}
    wide_b  {{u_sig_ram0 u_sig_ram1} {u_blm_ram0 u_blm_ram1} {u_ctr_ram}}
}
set plan(arrangement) [grade bank_arrangement]
if {[info exists ::env(DBP_BANK_ARRANGEMENT)]} {
    set plan(arrangement) $::env(DBP_BANK_ARRANGEMENT)
}
if {![dict exists $plan(arrangements) $plan(arrangement)]} {
    error "plan.tcl: no macro arrangement $plan(arrangement)"
}
set plan(columns)           [dict get $plan(arrangements) $plan(arrangement)]
set plan(outer_column)      [lindex $plan(columns) 0]     ;# flush with the outer edge
set plan(inner_column)      [lindex $plan(columns) end]   ;# nearest the spine edge

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------
set plan(pin_edge)          east
set plan(pin_layers)        {M4 M6}
set plan(pin_pitch_um)      [grade bank_pin_pitch_um]   ;# 0.384 um: 8 M4 tracks, 6 M6 tracks; 0.288 um: 6 and 4.5 (plan section 23.5)
set plan(pin_strap_keep_out_um) 0.10 ;# an M6 pin this near a supply strap moves to M4
set plan(pin_groups)        {req_ prd_ ntc_ cfg_ bist_ tst_}    ;# south to north
set plan(pins_beside_clock) {mesh_rst_n pwr_wake}   ;# south and north of mesh_clk: reset register, root gate enable
set plan(signal_layers)     M2-M6   ;# M1 holds the cells' own pins and rails
set plan(top_layer)         M6
set plan(grid_pin_layer)    M6      ;# the top joins the bank grid from M7

# ------------------------------------------------------------------------------
# Taps and scan
# ------------------------------------------------------------------------------
set plan(tap_cell)          TAPCELL_ASAP7_75t_R
set plan(tap_distance_um)   25      ;# sign-off allows 30 um from any cell
set plan(scan_chains)       8
set plan(chain_limit)       450     ;# planned; the specification allows 500
set plan(chain_hard_limit)  500
set plan(se_group_size)     24      ;# scan enable pins under one leaf buffer

# ------------------------------------------------------------------------------
# Spare clusters (the grade's base, flow/common/spares.tcl)
# ------------------------------------------------------------------------------
set plan(spare_reach_um)     15      ;# every cell within this of each kind of spare
set plan(spare_allowance_um) 2.0     ;# cluster spread and legalisation: a 12 um cover read 12.4 um on global routes
set plan(spare_groups)       {u_counter_engine u_signature_engine u_notice_queue}   ;# read-modify-write and pending updates
