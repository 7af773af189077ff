# ==============================================================================
# dbp_bank_1g2_r1.toml : sign-off of the bank, 1.2 GHz grade, metal revision 1
# ==============================================================================
#
# Release 1.6: release 1.5's routed bank with the fix of eco/revision_1.patch
# (CTRL.DEAD_THR = 0 turns dead predictions off) wired from spare cells by
# metal alone (flow/fix/bank_*.tcl, make fix-bank-gds). The grade's locked
# limits and every setting of the grade's configuration that still applies,
# with the four-patch RTL's design, its resynthesis as the equivalence
# reference, the fixed layout, and what the fix must leave as release 1.5
# has it.

include = "signoff/dbp_bank_1g2.limits.toml"
name    = "dbp_bank_1g2_r1"
design  = "designs/dbp_bank_1g2_r1.json"

# The final DEF judged; a scripted wrong variant of the fix or release 1.5's
# bank names its own (make fix-variants, fix-base-gatesim: -D bank_def=...)
[vars]
bank_def = "build/flow/bank_1g2_r1/8_final.def"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dbp_bank.sdc"]
vars = { DBP_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc  = ["constraints/dbp_bank.sdc"]
vars = { DBP_GRADE = "1g2" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dbp_bank.sdc"]
vars = { DBP_GRADE = "1g2" }

# ------------------------------------------------------------------------------
# SRAMs: Liberty copies without the kit's power groups, so that the limits'
# macro power is each instance's whole power
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
lib   = { typical = "build/lib/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets: the project's split of each spine path at 0.833 ns, 460 ps
# outside the bank (plan section 19.3)
# ------------------------------------------------------------------------------
# Spine inputs, the reset with them
[[timing.port]]
name     = ["pwr_wake", "req_valid", "req_sig", "req_tag", "req_key",
            "ntc_valid", "ntc_evict", "ntc_sig", "ntc_entry", "ntc_key",
            "cfg_enable", "cfg_dead_thr", "cfg_live_thr", "cfg_gen_size",
            "cfg_init_start", "cfg_rd_valid", "cfg_rd_sel", "cfg_rd_row",
            "bist_mode", "bist_start"]
input_ns = [0.0, 0.460]

# The reset runs from the top's port with no spine register: 410 ps outside
# the die and up to 110 ps of spine at SS (plan section 19.3)
[[timing.port]]
name     = ["mesh_rst_n"]
input_ns = [0.0, 0.530]

# Spine outputs
[[timing.port]]
name      = ["prd_valid", "prd_tag", "prd_code", "ntc_credit",
             "cfg_rd_done", "cfg_rd_data", "cfg_init_done", "cfg_starve",
             "bist_idle", "bist_done", "bist_fail"]
output_ns = [0.0, 0.460]

# Scan data: the tester's budget in shift, the spine's in func and mbist.
# The least delays at the scan pins are derived from the top's runs to each
# copy's pins (plan section 20.3): the bank's SDC sets -min -39 ps on
# tst_scan_in and -9 ps on tst_scan_en, and the release run checks both on
# the layouts (make grade-least). In func and mbist the SDC takes setup off tst_scan_in, on
# the proof of the equivalence check with the scan enable at 0.
[[timing.port]]
name      = ["tst_scan_in"]
modes     = ["shift"]
input_ns  = [-0.039, 2.0]

[[timing.port]]
name      = ["tst_scan_out"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["tst_scan_in"]
modes     = ["func", "mbist"]
input_ns  = [-0.039, 0.460]

[[timing.port]]
name      = ["tst_scan_out"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.460]

# Scan enable: data from the tester in shift (0 in func and mbist)
[[timing.port]]
name      = ["tst_scan_en"]
modes     = ["shift"]
input_ns  = [-0.009, 2.0]

# Drivers and loads of every port, the mode pins and the clock too
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { tst_scan_en = 0, tst_scan_mode = 0 }
ports  = ["tst_scan_in", "tst_scan_out"]
stage  = "layout"
reason = "flip-flops become scan flip-flops and 8 chains are stitched by location after global placement; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Files: the four-patch bank RTL resynthesised (make fix-bank-synth), the
# fixed bank's final DEF and GDS (make fix-bank-gds); the final netlist is the
# one that sign-off writes from the DEF
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/bank_1g2_r1/synth.v"
def   = "$bank_def"
gds   = "build/flow/bank_1g2_r1/dbp_bank.gds"

# ------------------------------------------------------------------------------
# What the fix leaves as release 1.5 has it
# ------------------------------------------------------------------------------
# Kept: the ports, their pin shapes, edge and order, the die and core, every
# base layer (the same cells in the same places, fill too), the clock tree
# (its cells, places and sinks: the spare flop was a sink already), and every layer
# above the bank's own metal: [frozen] layers names the layers whose wires,
# vias and fill stay as they are. The fix may change only the wires and vias
# of M1 to M6 (V1 to V5). Not kept: logic, which the fix changes; equiv
# proves the final netlist against the four-patch RTL resynthesised instead.
[frozen]
start  = "build/flow/bank_1g2/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "metal revision 1 of release 1.5's bank: spare cells rewired in M1 to M6, every base layer unchanged"

# ------------------------------------------------------------------------------
# Goals of the fix: no cell added, removed, resized or moved
# ------------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
