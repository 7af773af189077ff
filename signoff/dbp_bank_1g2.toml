# ==============================================================================
# dbp_bank_1g2.toml : sign-off of the bank partition, 1.2 GHz speed grade
# ==============================================================================
#
# The four-patch copy's bank RTL at metal revision 01 (make fix-tree), the
# release's constraints and flow at 0.833 ns with spares (DBP_GRADE=1g2, make
# grade-bank-gds), in the same tile slot as the 1.1 GHz product's bank.

include = "signoff/dbp_bank_1g2.limits.toml"
design  = "designs/dbp_bank_1g2.json"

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
# Files: synthesis, the routed and filled bank, its GDS (make grade-bank-gds);
# the final netlist is the one that sign-off writes from the DEF
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/bank_1g2/synth.v"
def   = "build/flow/bank_1g2/8_final.def"
gds   = "build/flow/bank_1g2/dbp_bank.gds"

# ------------------------------------------------------------------------------
# Same tile slot as the 1.1 GHz product's bank (make bank-gds)
# ------------------------------------------------------------------------------
# Kept: the ports, their pin shapes, edge and order, and the die and core, as
# the 1.1 GHz product's final DEF has them, laid out in the same round from
# its copy. Everything inside is the grade's own layout.
[frozen]
start  = "build/flow/bank/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the 1.1 GHz product's bank slot: same ports, pins, pin order and outline, a new layout inside"
