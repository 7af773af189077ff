# ==============================================================================
# dbp_bank.sdc : bank partition timing constraints, all three modes
# ==============================================================================

# Times in ps, loads in fF (the ASAP7 Liberty units).
set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
if {![info exists ::env(SIGNOFF_MODE)]} {
    error "dbp_bank.sdc: set SIGNOFF_MODE to func, shift or mbist"
}
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift mbist}} {
    error "dbp_bank.sdc: SIGNOFF_MODE must be func, shift or mbist, not $mode"
}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# DBP_GRADE names the grade: 1g1 (1.1 GHz, release 1.2 and earlier, the
# default), 1g2 (1.2 GHz) or wide (release 1.7, the 1.1 GHz product in the
# wide tile slot, under the grade's constraint set at 909 ps, plan section
# 23.7). The sign-off configuration sets it under [[mode]] vars and the flow
# in the stages' environment.
set grade 1g1
if {[info exists ::env(DBP_GRADE)]} {
    set grade $::env(DBP_GRADE)
}
if {$grade ni {1g1 1g2 wide}} {
    error "dbp_bank.sdc: DBP_GRADE must be 1g1, 1g2 or wide, not $grade"
}
# The grade's constraint set: the scan enable timed as data in shift, the
# scan inputs' derived least delays and setup taken off them in func and mbist
set grade_set [expr {$grade in {1g2 wide}}]

# Period of func and mbist, and the part of each spine path outside the bank
# (plan sections 15.3, 19.3 and 23.7): the bank keeps period - outside - 27 ps.
# At wide the spine is 83 um shorter and the bank 40 um wider than release
# 1.2's, so 40 ps move from the top's part to the bank's: 460 ps outside,
# 422 ps inside.
set fast_period_ps [dict get {1g1 909 1g2 833 wide 909} $grade]
set spine_ps       [dict get {1g1 500 1g2 460 wide 460} $grade]

# Least delays at the bank's scan pins, derived (plan section 20.3): the
# top's shortest run from its port to a load behind a copy's pin, less the
# bank's own driving cell and wire to the same load, less the copy's lag in a
# hold check's frame (the top's clock to the copy's pin and the bank's
# reference, early, against the top's reference, early), so that the bank's
# hold check is never kinder than the top's run. The lag is bounded by the
# skew across the levels, which the own skew measurement holds to 41 ps,
# plus the derates' share of the frame, 8.8 ps at FF on release 1.4's third
# layouts (scripts/scan_least_delay.tcl and .py). The runs less driver and
# wire were 10.9 and 16.0 ps on tst_scan_in and 43.8 and 40.8 ps on
# tst_scan_en on the first and third layouts; the lower of each less
# 49.8 ps, rounded down, gives -39 ps and -9 ps (SS allows more). Every
# release run checks them at FF and SS against that layout's own runs and
# lags (make grade-least). Release 1.2 keeps 0 ps on the scan inputs and its
# constant scan enable.
set scan_in_min_ps [dict get {1g1 0 1g2 -39 wide -39} $grade]
set scan_en_min_ps -9

# The reset has no spine register: it runs from the top's port, 410 ps after
# the top's clock, over the spine to each bank (plan section 19.3). At 1g2
# that run takes up to 110 ps at SS, so the reset's outside part is 530 ps;
# release 1.2 kept it with the spine's. At wide the run to the north banks
# is about 130 um against the grade's 250 um: 500 ps (plan section 23.7).
set reset_ps [dict get {1g1 500 1g2 530 wide 500} $grade]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
set period_ps [dict get [list func $fast_period_ps shift 10000 mbist $fast_period_ps] $mode]

create_clock -name mesh_clk -period $period_ps [get_ports mesh_clk]

set_clock_uncertainty -setup 27 [get_clocks mesh_clk]
set_clock_uncertainty -hold  8  [get_clocks mesh_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the cells' derate at
# every corner.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ------------------------------------------------------------------------------
# Test mode pins
# ------------------------------------------------------------------------------
# tst_scan_mode is a static test net that the tile holds for the whole mode.
# tst_scan_en is 0 in func and mbist. In shift release 1.2 holds it at 1;
# the grade times it as data from the tester (port budgets below), so that
# its tree to every scan flop and clock-gate test enable is timed.
set scan_mode  [dict get {func 0 shift 1 mbist 0} $mode]
set scan_en    [dict get {func 0 shift 1 mbist 0} $mode]
set scan_en_is_data [expr {$grade_set && $mode eq "shift"}]

# Macro enable hold-off in the collars
set_case_analysis $scan_mode  [get_ports tst_scan_mode]

# The grade's timing views (flow/bank/9_abstract.tcl sets SDC_VIEW) leave
# the scan enable free in func too, so that they carry its checks at the
# bank's pin, which the top times in shift.
set scan_en_free [expr {$grade_set && [info exists ::env(SDC_VIEW)]}]

# Scan flop selects, ICG test enables and the macro enable hold-off
if {!$scan_en_is_data && !$scan_en_free} {
    set_case_analysis $scan_en [get_ports tst_scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# The flow writes the block's timing views without drivers, since a view would
# otherwise count the driver's delay into every arc that the top then adds again.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
# Every spine path runs from a register to a register. The spine_ps outside
# the bank cover the top's clock-to-output and about 200 um of buffered spine
# wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mesh_clk]

# Spine inputs: requests, notices, configuration, memory test, wake and reset
set spine_inputs [get_ports {pwr_wake
                             req_valid req_sig[*] req_tag[*] req_key[*]
                             ntc_valid ntc_evict ntc_sig[*] ntc_entry[*] ntc_key[*]
                             cfg_enable cfg_dead_thr[*] cfg_live_thr[*] cfg_gen_size[*]
                             cfg_init_start cfg_rd_valid cfg_rd_sel[*] cfg_rd_row[*]
                             bist_mode bist_start}]

set_input_delay  {*}$outside -max $spine_ps $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs

# Reset, from the top's port
set_input_delay  {*}$outside -max $reset_ps [get_ports mesh_rst_n]
set_input_delay  {*}$outside -min 0         [get_ports mesh_rst_n]

# Spine outputs: predictions, credits, configuration and memory test results
set spine_outputs [get_ports {prd_valid prd_tag[*] prd_code[*]
                              ntc_credit
                              cfg_rd_done cfg_rd_data[*] cfg_init_done cfg_starve
                              bist_idle bist_done bist_fail[*]}]

set_output_delay {*}$outside -max $spine_ps $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Scan data run straight between the top's north edge and the bank. Shift takes
# the tester's 2000 ps at 10 ns; func and mbist keep the spine's budget.
set scan_budget_ps [dict get [list func $spine_ps shift 2000 mbist $spine_ps] $mode]

set_input_delay  {*}$outside -max $scan_budget_ps [get_ports {tst_scan_in[*]}]
set_input_delay  {*}$outside -min $scan_in_min_ps [get_ports {tst_scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget_ps [get_ports {tst_scan_out[*]}]
set_output_delay {*}$outside -min 0               [get_ports {tst_scan_out[*]}]

# At the grade no register or output depends on tst_scan_in in func and
# mbist: the scan enable is 0 there, and the sign-off equivalence check,
# which holds tst_scan_en and tst_scan_mode at 0, proves the netlist equal to
# RTL that reads no scan input (plan section 20.3). Hold stays timed.
# The grade's timing views keep the setup checks at the scan pins, which the
# top times in shift; the top's own exception covers func and mbist.
if {$grade_set && $mode ne "shift" && !$scan_en_free} {
    set_false_path -setup -from [get_ports {tst_scan_in[*]}]
}

# Scan enable in shift at the grade: the tester's 2000 ps, and the least
# delay derived above
if {$scan_en_is_data} {
    set_input_delay {*}$outside -max 2000            [get_ports tst_scan_en]
    set_input_delay {*}$outside -min $scan_en_min_ps [get_ports tst_scan_en]
}
