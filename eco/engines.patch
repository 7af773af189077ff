# ==============================================================================
# engines.patch : mend of the bank's counter and signature engines
# ==============================================================================
#
# Stand-in: one comment line in rtl/bank/dbp_counter_engine.sv and one in
# rtl/bank/dbp_signature_engine.sv; no logic, model or bench test. The mend,
# with its new bench tests, replaces this file. For patch -p1 from the project
# root: tools/eco.mk applies it to the copy build/eco/tree right after
# eco/bank_off.patch.

--- a/rtl/bank/dbp_counter_engine.sv
+++ b/rtl/bank/dbp_counter_engine.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// dbp_counter_engine.sv  Counter table port, write buffer and bypass
+// dbp_counter_engine.sv  Counter table port, write buffer and bypass (engines mend: stand-in)
 // ----------------------------------------------------------------------------
 module dbp_counter_engine #(
   parameter int WB_DEPTH = 8
--- a/rtl/bank/dbp_signature_engine.sv
+++ b/rtl/bank/dbp_signature_engine.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// dbp_signature_engine.sv  Fill signature store over two single-port macros
+// dbp_signature_engine.sv  Fill signature store over two single-port macros (engines mend: stand-in)
 // ----------------------------------------------------------------------------
 module dbp_signature_engine (
   input  logic        mesh_clk,
