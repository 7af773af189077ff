# ==============================================================================
# lenham_dbp_1g2.toml : sign-off of the top level, 1.2 GHz speed grade
# ==============================================================================
#
# The four-patch copy at metal revision 01 (release 1.6's function with the
# engines' mend: release 1.1's RTL with eco/bank_off.patch, eco/engines.patch,
# eco/ctrl_word.patch, eco/revision.patch and eco/revision_1.patch, and the
# generated packages of FIX_METAL_REVISION; make fix-tree) laid out at
# 0.833 ns with spares (DBP_GRADE=1g2, make grade-top-gds) with four
# dbp_bank_1g2 banks, in the same tile slot as the 1.1 GHz product's top.

include = "signoff/lenham_dbp_1g2.limits.toml"
design  = "designs/lenham_dbp_1g2.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lenham_dbp.sdc"]
vars = { DBP_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc  = ["constraints/lenham_dbp.sdc"]
vars = { DBP_GRADE = "1g2" }

[[mode]]
name = "mbist"
sdc  = ["constraints/lenham_dbp.sdc"]
vars = { DBP_GRADE = "1g2" }

# ------------------------------------------------------------------------------
# Hardened bank and the SRAMs inside it
# ------------------------------------------------------------------------------
# The bank's routed abstract and GDS, and its own whole sign-off run
[[macro]]
name   = "dbp_bank"
lef    = "build/flow/bank_1g2/abstract/dbp_bank.lef"
lib    = { slow = "build/flow/bank_1g2/abstract/dbp_bank_SS.lib", typical = "build/flow/bank_1g2/abstract/dbp_bank_TT.lib", fast = "build/flow/bank_1g2/abstract/dbp_bank_FF.lib" }
gds    = "build/flow/bank_1g2/dbp_bank.gds"
report = "build/signoff/dbp_bank_1g2_full/report.json"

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

# Scan data: the tester's budget in shift, the north edge's in func and mbist, where
# the SDC takes the scan outputs out of setup as nobody samples them, and the
# scan inputs too, on the proof of the equivalence check with the scan enable
# at 0 (plan section 20.3)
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

# Scan enable: data from the tester in shift, timed to every scan flop and
# clock-gate test enable (0 in func and mbist, where it is held)
[[timing.port]]
name      = ["tst_scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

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
# Inputs that the function leaves unread
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]",
          "ntc_addr[0]", "ntc_addr[1]", "ntc_addr[2]", "ntc_addr[3]", "ntc_addr[4]", "ntc_addr[5]"]
reason = "the processor interleaves lines over its 64 home nodes by addr[5:0], which is constant at one home; bank select and hashes use addr[39:6]"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: a transfer is valid on htrans[1] alone; sequential and non-sequential transfers are served alike"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable register field lies in bits 15:0 (CTRL, GEN_SIZE, ERR, DBG_SEL)"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# In func and mbist the SDC takes setup off tst_scan_in (plan section 20.3),
# so the search takes the pins as asynchronous inputs and ends at the banks'
# scan pins, where the banks' views stand for their netlists.
[[crossing]]
scheme = "other"
from   = ["tst_scan_in"]
to     = ["u_bank*.tst_scan_in"]
modes  = ["func", "mbist"]
reason = "the scan enable is 0 in func and mbist, so no scan multiplexer selects a scan input and no register samples it: each level's equivalence check, which holds tst_scan_en and tst_scan_mode at 0, proves its netlist equal to RTL that reads no scan input"

# The tile changes tst_mbist_mode while mesh_clk runs in func and mbist
# (Lenham-DBP test note, sections 4.2 and 4.3). The SDC gives it no case
# analysis there, only a bound of one period into the synchroniser's first
# stage, so the search finds the crossing and checks the synchroniser. In
# shift the SDC holds it at 0 by case analysis, as the tile does.
[[crossing]]
scheme = "synchroniser"
from   = ["tst_mbist_mode"]
to     = ["u_mbist_ctrl.u_mbist_sync.sync_stage1_q$_SDFF_PP0_"]
stages = 2
modes  = ["func", "mbist"]
reason = "the tile raises and lowers the memory test pin at any time while mesh_clk runs; the two flip-flops of u_mbist_ctrl.u_mbist_sync take its level into the clock's domain before the memory test sequencer reads it"

# ------------------------------------------------------------------------------
# Supply: the tile's bumps on the M9 straps, 50 um apart in both axes,
# each rail's bumps 25 um from the other's
# ------------------------------------------------------------------------------
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0], ["M9", 25.0, 225.0],
  ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0], ["M9", 125.0, 225.0],
  ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0], ["M9", 175.0, 225.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0], ["M9", 50.0, 250.0],
  ["M9", 100.0, 50.0], ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 100.0, 200.0], ["M9", 100.0, 250.0],
  ["M9", 150.0, 50.0], ["M9", 150.0, 100.0], ["M9", 150.0, 150.0], ["M9", 150.0, 200.0], ["M9", 150.0, 250.0],
]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The four-patch RTL synthesised at 0.833 ns, and the final DEF and GDS of
# make grade-top-route and grade-top-gds
[files]
synth = "build/flow/top_1g2/synth/synth.v"
def   = "build/flow/top_1g2/8_final.def"
gds   = "build/flow/top_1g2/lenham_dbp.gds"

# ------------------------------------------------------------------------------
# Same tile slot as the 1.1 GHz product's top (make top-gds)
# ------------------------------------------------------------------------------
# Kept: the ports, their pin shapes, edge and order, and the die and core, as
# the 1.1 GHz product's final DEF has them, laid out in the same round from
# its copy. Everything inside is the grade's own layout.
[frozen]
start  = "build/flow/top/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the 1.1 GHz product's tile slot: same ports, pins, pin order and outline, a new layout inside"
