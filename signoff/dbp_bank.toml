# ==============================================================================
# dbp_bank.toml : sign-off of the bank partition
# ==============================================================================
#
# The 1.1 GHz product: release 1.1's RTL with eco/bank_off.patch and the
# engines' mend, eco/engines.patch, in the copy build/eco/tree (make
# eco-tree), which the design names and the release's flow lays out.

include = "signoff/dbp_bank.limits.toml"
design  = "designs/dbp_bank.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dbp_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbp_bank.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dbp_bank.sdc"]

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
# Port budgets: the project's split of each spine path, 500 ps outside the bank
# ------------------------------------------------------------------------------
# Spine inputs, the reset with them
[[timing.port]]
name     = ["mesh_rst_n", "pwr_wake", "req_valid", "req_sig", "req_tag", "req_key",
            "ntc_valid", "ntc_evict", "ntc_sig", "ntc_entry", "ntc_key",
            "cfg_enable", "cfg_dead_thr", "cfg_live_thr", "cfg_gen_size",
            "cfg_init_start", "cfg_rd_valid", "cfg_rd_sel", "cfg_rd_row",
            "bist_mode", "bist_start"]
input_ns = [0.0, 0.500]

# Spine outputs
[[timing.port]]
name      = ["prd_valid", "prd_tag", "prd_code", "ntc_credit",
             "cfg_rd_done", "cfg_rd_data", "cfg_init_done", "cfg_starve",
             "bist_idle", "bist_done", "bist_fail"]
output_ns = [0.0, 0.500]

# Scan data: the tester's budget in shift, the spine's at 909 ps
[[timing.port]]
name      = ["tst_scan_in", "tst_scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["tst_scan_in", "tst_scan_out"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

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
# Files: synthesis, the routed and filled bank, its GDS (make bank-gds); the
# final netlist is the one that sign-off writes from the DEF, as
# build/flow/bank/8_final.v is for the flow
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/bank/synth.v"
def   = "build/flow/bank/8_final.def"
gds   = "build/flow/bank/dbp_bank.gds"
