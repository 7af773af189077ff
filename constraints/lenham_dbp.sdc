# ==============================================================================
# lenham_dbp.sdc : top-level timing constraints, all three modes
# ==============================================================================

# Times in ps, loads in fF (the ASAP7 Liberty units).
set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist}} {
    error "lenham_dbp.sdc: SIGNOFF_MODE must be func, shift or mbist, not $mode"
}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# DBP_GRADE names the grade: 1g1 (1.1 GHz, release 1.2 and earlier, the
# default), 1g2 (1.2 GHz) or wide (release 1.7, the 1.1 GHz product in the
# wide tile slot, under the grade's constraint set at 909 ps, plan section
# 23.7). The sign-off configuration sets it under
# [[mode]] vars and the flow in the stages' environment. Port budgets stay in
# picoseconds in both grades.
set grade 1g1
if {[info exists ::env(DBP_GRADE)]} {
    set grade $::env(DBP_GRADE)
}
if {$grade ni {1g1 1g2 wide}} {
    error "lenham_dbp.sdc: DBP_GRADE must be 1g1, 1g2 or wide, not $grade"
}
set grade_set [expr {$grade in {1g2 wide}}]   ;# the grade's constraint set
set fast_period_ps [dict get {1g1 909 1g2 833 wide 909} $grade]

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

# The SRAMs sit inside the banks, whose views come per corner, so no
# instance at this level takes the 10% derate of a typical-only view.

# ------------------------------------------------------------------------------
# Test mode pins
# ------------------------------------------------------------------------------
# tst_scan_mode is a static test net, held by the tile for the whole mode.
# tst_scan_en is 0 in func and mbist. In shift release 1.2 holds it at 1;
# the grade times it as data from the tester (port budgets below), so that
# its tree to every scan flop and clock-gate test enable is timed. DBP_SHIFT_SCAN_EN=data asks the same of release 1.2 for analysis
# alone (the flat shift session); its flow keeps the constant.
set scan_mode  [dict get {func 0 shift 1 mbist 0} $mode]
set scan_en    [dict get {func 0 shift 1 mbist 0} $mode]

set shift_scan_en [dict get {1g1 constant 1g2 data wide data} $grade]
if {[info exists ::env(DBP_SHIFT_SCAN_EN)]} {
    set shift_scan_en $::env(DBP_SHIFT_SCAN_EN)
}
if {$shift_scan_en ni {constant data}} {
    error "lenham_dbp.sdc: DBP_SHIFT_SCAN_EN must be constant or data, not $shift_scan_en"
}
set scan_en_is_data [expr {$shift_scan_en eq "data" && $mode eq "shift"}]

# Scan multiplexers, macro enable hold-off and ICG test enables
set_case_analysis $scan_mode  [get_ports tst_scan_mode]
if {!$scan_en_is_data} {
    set_case_analysis $scan_en [get_ports tst_scan_en]
}

# tst_mbist_mode is the block's one asynchronous input. In func and mbist
# the tile raises it before or after reset and may lower it at any step,
# while mesh_clk runs (Lenham-DBP test note, sections 4.2 and 4.3), so it
# has no case analysis there. Its one use is the two-flop synchroniser
# u_mbist_ctrl.u_mbist_sync; the first stage goes by its name in the
# synthesised and final netlists. No clock launches the pin: this is an
# asynchronous input, not a path inside one clock, and the sign-off crossing
# check verifies the synchroniser's structure in the final netlist.
if {$mode eq "shift"} {
    # The tile holds tst_mbist_mode at 0 for the whole of scan shift
    # (Lenham-DBP test note, section 3.2).
    set_case_analysis 0 [get_ports tst_mbist_mode]
} else {
    set mbist_pin      [get_ports tst_mbist_mode]
    set mbist_sync_d   [get_pins {u_mbist_ctrl.u_mbist_sync.sync_stage1_q$_SDFF_PP0_/D}]
    # Asynchronous input into the synchroniser's first stage: its data path,
    # clock latency left out, is bounded to one period, so that the first
    # stage takes a change of the pin within one edge and no layout or ECO
    # lengthens the path unseen.
    set_max_delay $period_ps -ignore_clock_latency -from $mbist_pin -to $mbist_sync_d
    # Asynchronous input: the pin has no timing relation to mesh_clk, so no
    # hold check; the first stage samples whichever level arrives.
    set_false_path -hold -from $mbist_pin -to $mbist_sync_d
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mesh_clk]

# Home node, south edge
set home_inputs [get_ports {req_valid req_addr[*] req_pc[*] req_tag[*]
                            ntc_valid ntc_evict ntc_addr[*] ntc_pc[*] ntc_idx[*]}]
set home_outputs [get_ports {req_ready pred_valid pred_tag[*] pred_code[*] ntc_credit}]

set_input_delay  {*}$outside -max 410 $home_inputs
set_input_delay  {*}$outside -min 0   $home_inputs
set_output_delay {*}$outside -max 360 $home_outputs
set_output_delay {*}$outside -min 0   $home_outputs

# Reset, from the tile's reset controller beside the home node
set_input_delay  {*}$outside -max 410 [get_ports mesh_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports mesh_rst_n]

# AHB-Lite register port, north edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$outside -max 500 $ahb_inputs
set_input_delay  {*}$outside -min 0   $ahb_inputs
set_output_delay {*}$outside -max 500 $ahb_outputs
set_output_delay {*}$outside -min 0   $ahb_outputs

# Memory test status, north edge
set mbist_outputs [get_ports {tst_mbist_done tst_mbist_pass}]

set_output_delay {*}$outside -max 500 $mbist_outputs
set_output_delay {*}$outside -min 0   $mbist_outputs

# Scan data, north edge. Shift takes the tester's 2000 ps at 10 ns; in func
# and mbist the same pins keep the north edge's 500 ps.
set scan_budget_ps [dict get {func 500 shift 2000 mbist 500} $mode]

set_input_delay  {*}$outside -max $scan_budget_ps [get_ports {tst_scan_in[*]}]
set_input_delay  {*}$outside -min 0               [get_ports {tst_scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget_ps [get_ports {tst_scan_out[*]}]
set_output_delay {*}$outside -min 0               [get_ports {tst_scan_out[*]}]

# The tester strobes the scan outputs in shift alone and ignores them in
# capture, so in func and mbist the chain ends carry no data that anyone
# samples.
if {$mode ne "shift"} {
    set_false_path -setup -to [get_ports {tst_scan_out[*]}]
}

# At the grade no register or output depends on tst_scan_in in func and
# mbist: the scan enable is 0 there, and the sign-off equivalence check,
# which holds tst_scan_en and tst_scan_mode at 0, proves the netlist equal to
# RTL that reads no scan input (plan section 20.3). Hold stays timed.
if {$grade_set && $mode ne "shift"} {
    set_false_path -setup -from [get_ports {tst_scan_in[*]}]
}

# Scan enable in shift where it is data: the tester's 2000 ps and 0 ps least
if {$scan_en_is_data} {
    set_input_delay  {*}$outside -max 2000 [get_ports tst_scan_en]
    set_input_delay  {*}$outside -min 0    [get_ports tst_scan_en]
}
