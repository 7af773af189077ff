# ==============================================================================
# dbp_bank_wide.toml : sign-off of the bank partition, release 1.7, the
#                      1.1 GHz product in the wide tile slot
# ==============================================================================
#
# Release 1.6's bank RTL (the four-patch copy, build/grade/tree_wide), the
# grade's constraint set at 0.909 ns (DBP_GRADE=wide) and the release's
# stages on the wide bank's plan (plan section 23), make wide-bank-gds. A
# new outline: nothing is held to an earlier layout.

include = "signoff/dbp_bank_wide.limits.toml"
design  = "designs/dbp_bank_wide.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dbp_bank.sdc"]
vars = { DBP_GRADE = "wide" }

[[mode]]
name = "shift"
sdc  = ["constraints/dbp_bank.sdc"]
vars = { DBP_GRADE = "wide" }

[[mode]]
name = "mbist"
sdc  = ["constraints/dbp_bank.sdc"]
vars = { DBP_GRADE = "wide" }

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
# Port budgets: the project's split of each spine path at 0.909 ns, 460 ps
# outside the bank (plan section 23.7)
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
# the die and up to 90 ps of spine at SS (plan section 23.7)
[[timing.port]]
name     = ["mesh_rst_n"]
input_ns = [0.0, 0.500]

# Spine outputs
[[timing.port]]
name      = ["prd_valid", "prd_tag", "prd_code", "ntc_credit",
             "cfg_rd_done", "cfg_rd_data", "cfg_init_done", "cfg_starve",
             "bist_idle", "bist_done", "bist_fail"]
output_ns = [0.0, 0.460]

# Scan data: the tester's budget in shift, the spine's in func and mbist.
# The least delays at the scan pins are derived from the top's runs to each
# copy's pins (plan sections 20.3 and 23.7): the bank's SDC sets -min -39 ps
# on tst_scan_in and -9 ps on tst_scan_en, and the release run checks both on
# the wide layouts (make wide-least). In func and mbist the SDC takes setup off tst_scan_in, on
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
# Files: synthesis, the routed and filled bank, its GDS (make wide-bank-gds);
# the final netlist is the one that sign-off writes from the DEF
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/bank_wide/synth.v"
def   = "build/flow/bank_wide/8_final.def"
gds   = "build/flow/bank_wide/dbp_bank.gds"
