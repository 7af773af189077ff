# ==============================================================================
# lenham_dbp.toml : sign-off of the top level with four hardened banks
# ==============================================================================

include = "signoff/lenham_dbp.limits.toml"
design  = "designs/lenham_dbp.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lenham_dbp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lenham_dbp.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/lenham_dbp.sdc"]

# ------------------------------------------------------------------------------
# Hardened bank and the SRAMs inside it
# ------------------------------------------------------------------------------
[[macro]]
name  = "dbp_bank"
lef   = "build/flow/bank/abstract/dbp_bank.lef"
lib   = { slow = "build/flow/bank/abstract/dbp_bank_SS.lib", typical = "build/flow/bank/abstract/dbp_bank_TT.lib", fast = "build/flow/bank/abstract/dbp_bank_FF.lib" }

# Liberty copies without the kit's power groups, so that the limits' macro
# power is each instance's whole power
[[macro]]
name  = "fakeram_256x64"
lib   = { typical = "build/lib/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Ports the limits leave out, and every port's driver and load
# ------------------------------------------------------------------------------
# Registered handshake outputs beside the prediction port, south edge
[[timing.port]]
name      = ["req_ready", "ntc_credit"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.360]

# Reset from the tile's reset controller beside the home node, south edge
[[timing.port]]
name     = ["mesh_rst_n"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.410]

# Memory test status, north edge
[[timing.port]]
name      = ["tst_mbist_done", "tst_mbist_pass"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.500]

# In shift the functional ports keep their budgets, timed at 10 ns
[[timing.port]]
name     = ["req_valid", "req_addr", "req_pc", "req_tag", "ntc_valid", "ntc_evict", "ntc_addr", "ntc_pc", "ntc_idx", "mesh_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = ["pred_valid", "pred_tag", "pred_code", "req_ready", "ntc_credit"]
modes     = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["ahb_*", "tst_mbist_done", "tst_mbist_pass"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan data: the tester's budget in shift, the north edge's at 909 ps, where
# the SDC takes the scan outputs out of setup as nobody samples them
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
reason = "flip-flops become scan flip-flops and chains are stitched by location after placement; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["tst_mbist_mode"]
reason = "the tile's memory test pin is asynchronous to mesh_clk; u_mbist_ctrl.u_mbist_sync takes it through two flip-flops"

# ------------------------------------------------------------------------------
# Supply: the tile's bumps on the M9 straps, 50 um apart in both axes,
# each rail's bumps 25 um from the other's
# ------------------------------------------------------------------------------
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0], ["M9", 25.0, 225.0],
  ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0], ["M9", 125.0, 225.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0], ["M9", 50.0, 250.0],
  ["M9", 100.0, 50.0], ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 100.0, 200.0], ["M9", 100.0, 250.0],
  ["M9", 150.0, 50.0], ["M9", 150.0, 100.0], ["M9", 150.0, 150.0], ["M9", 150.0, 200.0], ["M9", 150.0, 250.0],
]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The placed DEF stands until the clock tree and routing stages write theirs.
[files]
synth = "build/flow/top/synth/synth.v"
def   = "build/flow/top/4_place.def"
