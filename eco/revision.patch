# ==============================================================================
# revision.patch : release 1.5, the REVISION register's metal revision
# ==============================================================================
#
# RTL, reference model and bench change against release 1.4 (release 1.1 with
# eco/bank_off.patch and eco/ctrl_word.patch), for patch -p1 from the project
# root, applied after eco/ctrl_word.patch. tools/grade_fn.mk applies it to the
# grade's copy under build/grade. REVISION, word 0x034 of the register block,
# reads the metal revision in bits 7:0 (0 in release 1.5) and 0 in bits 31:8;
# it is read-only, so a write is ignored with OKAY as at every read-only word.
# Each bit is a tie-high and a tie-low cell side by side with the bit wired to
# one of them (rtl/top/lenham_rev_bit.sv), so that a metal-only change sets a
# new revision. The model reads REVISION as 0x0000_0000; the protocol test
# reads it after reset and after a write, against the model, and takes 0x038
# as its unmapped word of the low page in place of 0x034.

diff --git a/rtl/top/lenham_regs.sv b/rtl/top/lenham_regs.sv
--- a/rtl/top/lenham_regs.sv
+++ b/rtl/top/lenham_regs.sv
@@ -55,6 +55,7 @@ module lenham_regs (
   // Register map
   // ---------------------------------------------------------------------------
   localparam logic [31:0] ID_VALUE        = 32'h4C44_4250;
+  localparam logic [7:0]  METAL_REVISION  = 8'h00;   // release 1.5
 
   localparam logic [5:0]  WORD_ID         = 6'h00;
   localparam logic [5:0]  WORD_CTRL       = 6'h01;
@@ -68,6 +69,7 @@ module lenham_regs (
   localparam logic [5:0]  WORD_DBG_LO     = 6'h09;
   localparam logic [5:0]  WORD_DBG_HI     = 6'h0A;
   localparam logic [5:0]  WORD_GUARD      = 6'h0C;
+  localparam logic [5:0]  WORD_REVISION   = 6'h0D;
 
   localparam logic [3:0]  EVENT_WITHHELD  = 4'd9;
   localparam logic [2:0]  MACRO_LAST      = 3'd4;
@@ -87,6 +89,7 @@ module lenham_regs (
   logic [2:0]       dbg_macro_q;
   logic [7:0]       dbg_row_q;
   logic [31:0]      dbg_hi_q;
+  logic [7:0]       rev_bits;
 
   logic             xfer;
   logic             xfer_error;
@@ -165,7 +168,7 @@ module lenham_regs (
       case (ahb_haddr[7:2])
         WORD_ID, WORD_CTRL, WORD_GEN_SIZE, WORD_STATUS, WORD_ERR, WORD_ERR_COUNT,
         WORD_MBIST_FAIL, WORD_MBIST_CYC, WORD_DBG_SEL, WORD_DBG_LO, WORD_DBG_HI,
-        WORD_GUARD: begin
+        WORD_GUARD, WORD_REVISION: begin
           map_hit = 1'b1;
         end
         default: begin
@@ -252,6 +255,9 @@ module lenham_regs (
         WORD_GUARD: begin
           rd_word = guard_count;
         end
+        WORD_REVISION: begin
+          rd_word = {24'd0, rev_bits};
+        end
         default: begin
           rd_word = 32'd0;
         end
@@ -541,4 +547,17 @@ module lenham_regs (
 
   assign bank_off = bank_off_dly_q[2];
 
+  // ---------------------------------------------------------------------------
+  // Metal revision (REVISION, read-only; a write is ignored with OKAY)
+  // ---------------------------------------------------------------------------
+  // Each bit is a tie-high and a tie-low cell with the bit wired to one of
+  // them; a metal-only change moves a bit's net to its other tie.
+  for (genvar i = 0; i < 8; i++) begin : g_rev
+    lenham_rev_bit #(
+      .VALUE (METAL_REVISION[i])
+    ) u_rev_bit (
+      .rev_bit (rev_bits[i])
+    );
+  end
+
 endmodule
diff --git a/rtl/top/lenham_rev_bit.sv b/rtl/top/lenham_rev_bit.sv
new file mode 100644
--- /dev/null
+++ b/rtl/top/lenham_rev_bit.sv
@@ -0,0 +1,30 @@
+// ----------------------------------------------------------------------------
+// lenham_rev_bit.sv  One bit of the REVISION register's metal revision
+// ----------------------------------------------------------------------------
+// A tie-high and a tie-low cell stand side by side; VALUE wires the bit to
+// one of them and the other's output stays open. A metal-only change moves
+// the bit's net from one tie to the other.
+module lenham_rev_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic rev_bit
+);
+
+  logic tie_hi;
+  logic tie_lo;
+
+  TIEHIx1_ASAP7_75t_R u_tie_hi (
+    .H (tie_hi)
+  );
+
+  TIELOx1_ASAP7_75t_R u_tie_lo (
+    .L (tie_lo)
+  );
+
+  if (VALUE) begin : g_hi
+    assign rev_bit = tie_hi;
+  end else begin : g_lo
+    assign rev_bit = tie_lo;
+  end
+
+endmodule
diff --git a/tb/dbp_model_pkg.sv b/tb/dbp_model_pkg.sv
--- a/tb/dbp_model_pkg.sv
+++ b/tb/dbp_model_pkg.sv
@@ -18,6 +18,7 @@ package dbp_model_pkg;
   localparam longint CTRL_WINDOW    = 8;     // a CTRL write applies to requests accepted this many cycles after it
   localparam logic [15:0] CTRL_FIELDS = 16'hFFF1;   // BANK_OFF, LIVE_THR, DEAD_THR, ENABLE
   localparam logic [15:0] CTRL_RESET  = 16'h03C0;
+  localparam logic [7:0]  METAL_REVISION = 8'h00;   // REVISION bits 7:0 of release 1.5
 
   // Event counter numbers
   localparam int EV_REQUESTS       = 0;
@@ -167,6 +168,7 @@ package dbp_model_pkg;
     bit          err_overflow;
     int          count_mismatch;
     int          count_overflow;
+    logic [7:0]  revision;
 
     // Counters: an exact or ranged base and the updates not yet folded in
     int          ctr_lo [BANKS*SIGNATURES];
@@ -252,6 +254,7 @@ package dbp_model_pkg;
       err_overflow   = 1'b0;
       count_mismatch = 0;
       count_overflow = 0;
+      revision       = METAL_REVISION;
       for (int b = 0; b < BANKS; b++) begin
         for (int k = 0; k < EVENTS; k++) begin
           ev_lo[b][k] = 0;
@@ -339,6 +342,17 @@ package dbp_model_pkg;
       return {16'd0, bank_off, 4'(live_thr), 4'(dead_thr), 3'd0, enable};
     endfunction
 
+    // REVISION (release 1.5): bits 7:0 the metal revision, bits 31:8 zero.
+    // It is read-only: a write is ignored with OKAY, as at every read-only
+    // word, and leaves the word as it was.
+    function logic [31:0] revision_word();
+      return {24'd0, revision};
+    endfunction
+
+    // A write of REVISION: ignored, data and all
+    function void write_revision(logic [31:0] data);
+    endfunction
+
     // ------------------------------------------------------------------------
     // CTRL window, whole words (release 1.4): a write applies to every
     // request accepted CTRL_WINDOW or more cycles after the end of its data
diff --git a/tb/lenham_dbp_tb.sv b/tb/lenham_dbp_tb.sv
--- a/tb/lenham_dbp_tb.sv
+++ b/tb/lenham_dbp_tb.sv
@@ -41,6 +41,7 @@ module lenham_dbp_tb;
   localparam logic [11:0] REG_DBG_DATA_LO  = 12'h024;
   localparam logic [11:0] REG_DBG_DATA_HI  = 12'h028;
   localparam logic [11:0] REG_GUARD_COUNT  = 12'h030;
+  localparam logic [11:0] REG_REVISION     = 12'h034;   // release 1.5
   localparam logic [31:0] ID_VALUE         = 32'h4C44_4250;
 
   // AHB-Lite wait states by transfer class (interface, section 6.1)
@@ -1935,6 +1936,20 @@ module lenham_dbp_tb;
     end
   endtask
 
+  // REVISION (release 1.5) read against the model
+  task automatic check_revision(string when);
+    logic [31:0] data;
+    int          waits;
+
+    reg_read(REG_REVISION, data, waits);
+    register_checks++;
+    if (data !== model.revision_word()) begin
+      fail($sformatf("REVISION %s read 0x%08h, expected 0x%08h", when, data, model.revision_word()));
+    end
+    $display("CHECKED REVISION 0x%08h %s, the model's 0x%08h (metal revision bits 7:0, bits 31:8 zero)",
+             data, when, model.revision_word());
+  endtask
+
   // A read of the stated class; reg_read holds it to the class's wait states
   task automatic expect_waits(logic [11:0] addr, int class_id, string name);
     logic [31:0] data;
@@ -1972,6 +1987,7 @@ module lenham_dbp_tb;
     reg_expect(REG_MBIST_CYCLES, 32'd0, 32'hFFFF_FFFF, "MBIST_CYCLES reset");
     reg_expect(REG_DBG_SEL, 32'd0, 32'h0000_FF1F, "DBG_SEL reset");
     reg_expect(REG_GUARD_COUNT, 32'd0, 32'hFFFF_FFFF, "GUARD_COUNT reset");
+    check_revision("after reset");
     for (int b = 0; b < BANKS; b++) begin
       for (int k = 0; k < EVENTS; k++) begin
         reg_expect(12'h100 + 12'(b * 64 + k * 4), 32'd0, 32'hFFFF_FFFF, $sformatf("EVENT bank %0d k %0d reset", b, k));
@@ -1985,6 +2001,7 @@ module lenham_dbp_tb;
     expect_waits(REG_ERR_COUNT, CLASS_LOCAL, "ERR_COUNT");
     expect_waits(REG_DBG_DATA_HI, CLASS_LOCAL, "DBG_DATA_HI");
     expect_waits(REG_GUARD_COUNT, CLASS_LOCAL, "GUARD_COUNT");
+    expect_waits(REG_REVISION, CLASS_LOCAL, "REVISION");
     for (int b = 0; b < BANKS; b++) begin
       expect_waits(12'h100 + 12'(b * 64 + EV_FILLS * 4), CLASS_EVENT, $sformatf("EVENT bank %0d FILLS", b));
     end
@@ -2018,6 +2035,9 @@ module lenham_dbp_tb;
       reg_write(read_only[i], ~data_before);
       reg_expect(read_only[i], data_before, 32'hFFFF_FFFF, $sformatf("read-only 0x%03h after a write", read_only[i]));
     end
+    reg_write(REG_REVISION, 32'hFFFF_FFFF);
+    model.write_revision(32'hFFFF_FFFF);
+    check_revision("after a write of 0xffffffff");
 
     // ERROR on other sizes and unmapped addresses
     expect_error(1'b1, REG_CTRL, 3'b000, "byte write of CTRL");
@@ -2025,7 +2045,7 @@ module lenham_dbp_tb;
     expect_error(1'b1, REG_GEN_SIZE, 3'b011, "doubleword write of GEN_SIZE");
     reg_expect(REG_CTRL, 32'h0000_03C0, 32'h0000_0FF1, "CTRL after refused writes");
     reg_expect(REG_GEN_SIZE, 32'h0000_0400, 32'h0000_FFFF, "GEN_SIZE after a refused write");
-    unmapped = {12'h02C, 12'h034, 12'h0FC, 12'h128, 12'h13C, 12'h1E8, 12'h200, 12'hFFC, 12'h006, 12'h101, 12'h00B};
+    unmapped = {12'h02C, 12'h038, 12'h0FC, 12'h128, 12'h13C, 12'h1E8, 12'h200, 12'hFFC, 12'h006, 12'h101, 12'h00B};
     foreach (unmapped[i]) begin
       expect_error(1'b0, unmapped[i], 3'b010, $sformatf("read of unmapped 0x%03h", unmapped[i]));
       expect_error(1'b1, unmapped[i], 3'b010, $sformatf("write of unmapped 0x%03h", unmapped[i]));
