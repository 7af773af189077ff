# ==============================================================================
# 5_cts.tcl : clock tree to the top's registers and the banks, repair
# ==============================================================================
#
# In: 4_place.odb   Out: 5_cts.odb, reports/5_cts*.txt
#
# The banks' clock pins are sinks of the tree. Each bank's view gives its own
# tree's insertion delay (max_clock_tree_path), and the tree balances the
# bank pins against it, so that the bank's registers and the spine's switch
# together.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/route_setup.tcl

read_timing_views {SS FF}

read_db $::env(TOP_BUILD)/4_place.odb
read_mode_constraints func
set_cell_rules
set_route_layers

# Clock wires are estimated as M5, the layer that the tree's trunks take.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Buffers only, so that every leaf carries the true clock; no rule on the
# root nets, as repair after the tree stops on ruled clock nets (ODB-0445).
clock_tree_synthesis -root_buf $route(clock_root_cell) \
                     -buf_list $route(clock_cells) \
                     -no_inverters \
                     -max_skew $route(clock_max_skew_ps) \
                     -apply_ndr none

# ------------------------------------------------------------------------------
# Useful skew: a later clock for the AHB read data register
# ------------------------------------------------------------------------------
# Its D input is the register decode of ahb_haddr, which arrives 500 ps after
# the mean clock and, behind its port buffer, misses setup at SS by about
# 10 ps; its Q output to ahb_hrdata keeps 100 ps. One buffer on each leaf
# net clocks those registers about 46 ps after the mean at SS, past the 45 ps
# that sign-off allows a port register, so sign-off lists them under
# [[timing.offset]]. The buffers keep their size.
set late_pins [dict create]
foreach inst [[block] getInsts] {
    foreach pattern $route(late_registers) {
        if {[string match $pattern [$inst getName]]} {
            set clock_pin [$inst findITerm CLK]
            dict lappend late_pins [[$clock_pin getNet] getName] [$inst getName]/CLK
        }
    }
}
if {[dict size $late_pins] == 0} {
    error "5_cts: no register matches $route(late_registers)"
}
set index 0
dict for {net pins} $late_pins {
    set buffer [insert_buffer -buffer_cell $route(late_clock_cell) -load_pins [get_pins $pins] \
                              -buffer_name late_clock_$index -net_name late_clock_net_$index]
    set_dont_touch $buffer
    puts "cts: [llength $pins] pins of $net behind [get_full_name $buffer]"
    incr index
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints again: port budgets from the mean arrival of the tree
# ------------------------------------------------------------------------------
read_route_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair: limits, setup at SS, hold at FF
# ------------------------------------------------------------------------------
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $route(setup_margin_ps)
repair_timing -hold  -hold_margin  $route(hold_margin_ps)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 5_cts "clock tree" placement
report_tree $::env(TOP_BUILD)/reports/5_cts_tree.txt

save_stage 5_cts
