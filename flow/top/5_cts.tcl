# ==============================================================================
# 5_cts.tcl : clock tree to the top's registers and banks, repair
# ==============================================================================
#
# The banks' clock pins are sinks of the tree, balanced by the insertion
# that the bank's timing view gives at its clock pin (max_clock_tree_path).
# The bank's own view gives there its latest sink, an SRAM clock pin; this
# stage reads instead the tree views of bank_clock.tcl, which give the mean
# insertion at the bank's registers and SRAM clock pins, measured on the
# bank's routed database. The spine's registers then switch with the bank's
# on average. The tree views differ from the bank's views in those two
# tables alone.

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
# Spare flops (the grade's base) are sinks of the tree: free for the build,
# held as dont_touch once the tree stands (flow/common/spares.tcl).
source flow/common/spares.tcl
spare_flops_free
clock_tree_synthesis -root_buf $route(clock_root_cell) \
                     -buf_list $route(clock_cells) \
                     -no_inverters \
                     -max_skew $route(clock_max_skew_ps) \
                     -apply_ndr none
spare_flops_hold

# ------------------------------------------------------------------------------
# One leaf buffer a bank
# ------------------------------------------------------------------------------
# The tree may hang two bank clock pins on one leaf buffer: those banks then
# take a slower edge and switch later than the others. Each further bank pin
# of a leaf gets a copy of that buffer on the same input net, beside it.
proc split_bank_leaves {} {
    set copies 0
    foreach bank [bank_instances] {
        set pin [$bank findITerm mesh_clk]
        set net [$pin getNet]
        set driver {}
        set banks_on_net {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                lappend banks_on_net $iterm
            }
        }
        if {[llength $banks_on_net] < 2 || [lindex $banks_on_net 0] eq $pin} continue
        if {$driver eq ""} {
            error "5_cts: no driver on [$net getName]"
        }
        set leaf   [$driver getInst]
        set input  [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set name   "clkbuf_bank_[$bank getName]"
        set copy   [odb::dbInst_create [block] [$leaf getMaster] $name]
        set output [odb::dbNet_create [block] "clknet_bank_[$bank getName]"]
        $output setSigType CLOCK
        lassign [$leaf getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[$driver getMTerm] getName]] connect $output
        $pin disconnect
        $pin connect $output
        puts "cts: [$bank getName]/mesh_clk moved from [$net getName] to its own copy of [$leaf getName]"
        incr copies
    }
    return $copies
}
split_bank_leaves
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints again: port budgets from the mean arrival of the tree
# ------------------------------------------------------------------------------
read_route_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair: limits, setup at SS, hold at FF
# ------------------------------------------------------------------------------
# The grade's buffer at the scan enable pin (flow/common/grade.tcl), ahead of
# repair, so that the electrical check with the test pins free passes here.
if {[grade top_scan_en_port_buffer] ne ""} {
    buffer_test_port tst_scan_en [grade top_scan_en_port_buffer]
}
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
