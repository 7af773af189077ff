# ==============================================================================
# electrical_selftest.tcl : stage electrical check against a broken enable tree
# ==============================================================================
#
# The bank's database after the clock tree, with the scan enable leaves of
# one chain bypassed: every SE pin of that chain hangs on its trunk net, as
# when timing-driven placement buffers the enable net ahead of the tree.
# The stages' report must list violators with the test pins free and stop.

source flow/common/setup.tcl
source flow/bank/plan.tcl
source flow/bank/route_setup.tcl

read_db $build/5_cts.odb
read_timing_views {SS FF}
read_route_constraints

# ------------------------------------------------------------------------------
# Bad input: the leaves of chain 0 bypassed
# ------------------------------------------------------------------------------
set trunk [[block] findNet scan_enable_trunk_0]
$trunk setDoNotTouch 0
set moved 0
foreach net [[block] getNets] {
    if {![string match scan_enable_leaf_0_* [$net getName]]} continue
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
            $iterm disconnect
            $iterm connect $trunk
            incr moved
        }
    }
}
puts "selftest: $moved scan enable pins moved onto [$trunk getName]"

estimate_parasitics -placement
if {![catch {report_electrical $build/selftest_electrical.txt {tst_scan_en tst_scan_mode}} fault]} {
    error "selftest: FAIL the stage check passed a bypassed enable tree"
}
puts "selftest: the stage check stopped: $fault"
