# ==============================================================================
# ctrl_word.patch : release 1.4 (1.2 GHz grade), one CTRL word as a whole
# ==============================================================================
#
# RTL, reference model and bench change against release 1.2 (release 1.1 with
# eco/bank_off.patch), for patch -p1 from the project root, applied after
# eco/bank_off.patch. tools/grade_fn.mk applies it to a copy under
# build/grade. The RTL delays BANK_OFF by three spine stages per bank bit, so
# that it meets a request where ENABLE and the thresholds do (DR-25); the
# model judges a request by the old or the new CTRL word as a whole (DR-26);
# bank_off_window adds the directed cases of DR-R14-1.

diff --git a/rtl/top/lenham_regs.sv b/rtl/top/lenham_regs.sv
index 2c2c625..045a46e 100644
--- a/rtl/top/lenham_regs.sv
+++ b/rtl/top/lenham_regs.sv
@@ -80,6 +80,7 @@ module lenham_regs (
   logic [3:0]       ctrl_dead_thr_q;
   logic [3:0]       ctrl_live_thr_q;
   logic [3:0]       ctrl_bank_off_q;
+  logic [2:0][3:0]  bank_off_dly_q;
   logic [15:0]      gen_size_q;
   logic [1:0]       err_q;
   logic [1:0]       dbg_bank_q;
@@ -526,7 +527,18 @@ module lenham_regs (
   assign bank_cfg_live_thr = cfg_live_thr_q;
   assign bank_cfg_gen_size = cfg_gen_size_q;
 
-  // Per-bank prediction disable, taken by the prediction merge unregistered
-  assign bank_off = ctrl_bank_off_q;
+  // Per-bank prediction disable. Three spine stages per bank bit delay it, so
+  // that it meets a request at the prediction merge in the same cycle as
+  // ENABLE and the thresholds meet that request in the bank: every request
+  // sees one whole CTRL word, the old or the new one.
+  always_ff @(posedge mesh_clk) begin
+    if (!mesh_rst_n) begin
+      bank_off_dly_q <= '0;
+    end else begin
+      bank_off_dly_q <= {bank_off_dly_q[1:0], ctrl_bank_off_q};
+    end
+  end
+
+  assign bank_off = bank_off_dly_q[2];
 
 endmodule
diff --git a/tb/dbp_model_pkg.sv b/tb/dbp_model_pkg.sv
--- a/tb/dbp_model_pkg.sv
+++ b/tb/dbp_model_pkg.sv
@@ -16,6 +16,8 @@
   localparam longint SWAP_MARGIN    = 32;
   localparam longint ORDER_SLACK    = 3;
   localparam longint CTRL_WINDOW    = 8;     // a CTRL write applies to requests accepted this many cycles after it
+  localparam logic [15:0] CTRL_FIELDS = 16'hFFF1;   // BANK_OFF, LIVE_THR, DEAD_THR, ENABLE
+  localparam logic [15:0] CTRL_RESET  = 16'h03C0;
 
   // Event counter numbers
   localparam int EV_REQUESTS       = 0;
@@ -133,10 +135,11 @@
     int     k;
   } event_t;
 
+  // One CTRL write: the edge that ends its data phase and the whole word
   typedef struct {
     longint      t;
-    logic [3:0]  value;
-  } bank_off_write_t;
+    logic [15:0] word;
+  } ctrl_write_t;
 
   typedef struct {
     int          bank;
@@ -204,12 +207,13 @@
     // Notices in arrival order
     notice_t     notices[$];
 
-    // BANK_OFF: the value that every request still to be judged sees, and
-    // the writes within reach of those requests
-    logic [3:0]      bank_off_base;
-    bank_off_write_t bank_off_writes[$];
+    // CTRL as whole words: the word that every request still to be judged
+    // sees, and the writes within reach of those requests
+    logic [15:0]     ctrl_base;
+    ctrl_write_t     ctrl_writes[$];
     longint          off_masked;
     longint          off_either;
+    longint          word_either;
 
     // Rows touched, for the end-of-run comparison
     bit          touched_ctr[BANKS][256];
@@ -229,6 +233,7 @@
       lanes_skipped  = 0;
       off_masked     = 0;
       off_either     = 0;
+      word_either    = 0;
       reset();
     endfunction
 
@@ -241,8 +246,8 @@
       live_thr       = 3;
       gen_size       = 1024;
       bank_off       = 4'd0;
-      bank_off_base  = 4'd0;
-      bank_off_writes.delete();
+      ctrl_base      = CTRL_RESET;
+      ctrl_writes.delete();
       err_mismatch   = 1'b0;
       err_overflow   = 1'b0;
       count_mismatch = 0;
@@ -306,19 +311,28 @@
     // ------------------------------------------------------------------------
     // Registers
     // ------------------------------------------------------------------------
-    // t is the edge that ends the write's data phase
+    // t is the edge that ends the write's data phase. A write with no edge
+    // (t = 0) is one made with no request in flight: every request judged
+    // after it sees the new word.
     function void write_ctrl(logic [31:0] data, longint t = 0);
-      bank_off_write_t w;
+      ctrl_write_t w;
+      logic [15:0] last;
 
       enable   = data[0];
       dead_thr = int'(data[7:4]);
       live_thr = int'(data[11:8]);
-      if (data[15:12] != bank_off) begin
-        w.t     = t;
-        w.value = data[15:12];
-        bank_off_writes.push_back(w);
-      end
       bank_off = data[15:12];
+      w.t      = t;
+      w.word   = data[15:0] & CTRL_FIELDS;
+      if (t == 0) begin
+        ctrl_writes.delete();
+        ctrl_base = w.word;
+        return;
+      end
+      last = (ctrl_writes.size() > 0) ? ctrl_writes[ctrl_writes.size() - 1].word : ctrl_base;
+      if (w.word != last) begin
+        ctrl_writes.push_back(w);
+      end
     endfunction
 
     function logic [31:0] ctrl_word();
@@ -326,69 +340,119 @@
     endfunction
 
     // ------------------------------------------------------------------------
-    // BANK_OFF: a write applies to every request accepted CTRL_WINDOW or more
-    // cycles after the end of its data phase; a request in flight at the end
-    // of the data phase, or accepted fewer cycles after it, may see either
-    // value; a request whose prediction has left by then sees the old one.
-    // Requests are judged in acceptance order.
+    // CTRL window, whole words (release 1.4): a write applies to every
+    // request accepted CTRL_WINDOW or more cycles after the end of its data
+    // phase; a request in flight at that edge, or accepted fewer cycles after
+    // it, sees the old word or the new one as a whole (BANK_OFF, ENABLE,
+    // DEAD_THR and LIVE_THR together), never a mix of their fields; a request
+    // whose prediction has left by then sees the old word. Requests are
+    // judged in acceptance order.
     // ------------------------------------------------------------------------
-    function void bank_off_states(int b, longint accept, output bit may_on, output bit may_off);
-      while (bank_off_writes.size() > 0 && bank_off_writes[0].t <= accept - CTRL_WINDOW) begin
-        bank_off_base = bank_off_writes[0].value;
-        void'(bank_off_writes.pop_front());
-      end
-      may_on  = !bank_off_base[b];
-      may_off = bank_off_base[b];
-      foreach (bank_off_writes[i]) begin
-        if (bank_off_writes[i].t >= accept + CTRL_WINDOW) begin
+    function void ctrl_words(longint accept, ref logic [15:0] words[$]);
+      while (ctrl_writes.size() > 0 && ctrl_writes[0].t <= accept - CTRL_WINDOW) begin
+        ctrl_base = ctrl_writes[0].word;
+        void'(ctrl_writes.pop_front());
+      end
+      words.delete();
+      words.push_back(ctrl_base);
+      foreach (ctrl_writes[i]) begin
+        if (ctrl_writes[i].t >= accept + CTRL_WINDOW) begin
           break;
         end
-        may_on  |= !bank_off_writes[i].value[b];
-        may_off |= bank_off_writes[i].value[b];
+        words.push_back(ctrl_writes[i].word);
       end
     endfunction
 
-    // Codes allowed at the port: the bank's own, or 0 where the bank is off
-    function bit [3:0] port_codes(lookup_t look, longint accept);
-      bit       may_on;
-      bit       may_off;
+    // The bank's own codes under one word: ENABLE and the thresholds
+    function bit [3:0] bank_word_codes(lookup_t look, logic [15:0] word);
       bit [3:0] codes;
 
-      bank_off_states(look.bank, accept, may_on, may_off);
-      codes = may_on ? look.codes : 4'b0000;
-      if (may_off) begin
-        codes[0] = 1'b1;
-        if (!may_on && look.codes[0] == 1'b0) begin
-          off_masked++;
+      codes = '0;
+      for (int v = look.lo; v <= look.hi; v++) begin
+        codes[prediction_code(v, word[0], int'(word[7:4]), int'(word[11:8]))] = 1'b1;
+      end
+      return codes;
+    endfunction
+
+    // The codes at the port under one word: 0 where its BANK_OFF bit is set
+    function bit [3:0] word_codes(lookup_t look, logic [15:0] word);
+      return word[12 + look.bank] ? 4'b0001 : bank_word_codes(look, word);
+    endfunction
+
+    // Codes allowed at the port: the union of the codes under each whole word
+    // that the request may see
+    function bit [3:0] port_codes(lookup_t look, longint accept);
+      logic [15:0] words[$];
+      bit [3:0]    codes;
+      bit [3:0]    first;
+      bit          may_on;
+      bit          may_off;
+      bit          masked;
+
+      ctrl_words(accept, words);
+      codes   = '0;
+      may_on  = 1'b0;
+      may_off = 1'b0;
+      masked  = 1'b1;
+      first   = word_codes(look, words[0]);
+      foreach (words[i]) begin
+        codes |= word_codes(look, words[i]);
+        if (words[i][12 + look.bank]) begin
+          may_off = 1'b1;
+        end else begin
+          may_on = 1'b1;
+        end
+        if (bank_word_codes(look, words[i])[0]) begin
+          masked = 1'b0;
         end
       end
+      if (may_off && !may_on && masked) begin
+        off_masked++;
+      end
       if (may_on && may_off) begin
         off_either++;
       end
+      if (codes != first) begin
+        word_either++;
+      end
       return codes;
     endfunction
 
     // The bank's event counters count its own code, which a port code of 0
-    // from a bank that may be off does not tell: then any code of the lookup
+    // from a word with the bank off does not tell: then any code of the
+    // lookup under that word
     function void count_bank_code(lookup_t look, logic [1:0] port_code, longint accept, longint t);
-      bit may_on;
-      bit may_off;
-      int kinds;
-
-      bank_off_states(look.bank, accept, may_on, may_off);
-      kinds = look.codes[0] + look.codes[1] + look.codes[2];
-      if (port_code != 2'd0 || !may_off || kinds == 1) begin
-        count_code(look.bank, (port_code != 2'd0 || !may_off) ? port_code :
-                              (look.codes[2] ? 2'd2 : (look.codes[1] ? 2'd1 : 2'd0)), t);
+      logic [15:0] words[$];
+      bit [3:0]    own;
+      int          kinds;
+
+      ctrl_words(accept, words);
+      own = '0;
+      foreach (words[i]) begin
+        if (!word_codes(look, words[i])[port_code]) begin
+          continue;
+        end
+        if (words[i][12 + look.bank]) begin
+          own |= bank_word_codes(look, words[i]);
+        end else begin
+          own[port_code] = 1'b1;
+        end
+      end
+      if (own == '0) begin
+        own[port_code] = 1'b1;
+      end
+      kinds = own[0] + own[1] + own[2];
+      if (kinds == 1) begin
+        count_code(look.bank, own[2] ? 2'd2 : (own[1] ? 2'd1 : 2'd0), t);
         return;
       end
-      if (look.codes[2]) begin
+      if (own[2]) begin
         ev_hi[look.bank][EV_DEAD]++;
       end
-      if (look.codes[1]) begin
+      if (own[1]) begin
         ev_hi[look.bank][EV_LIVE]++;
       end
-      if (look.codes[0]) begin
+      if (own[0]) begin
         ev_hi[look.bank][EV_NOPRED]++;
       end
     endfunction
diff --git a/tb/dbp_model_test.sv b/tb/dbp_model_test.sv
--- a/tb/dbp_model_test.sv
+++ b/tb/dbp_model_test.sv
@@ -273,6 +273,75 @@
     check(!model.checkpoint(1, 64'h4000_0000, 64'h0000_0000, 2000, why), "a hit over bit 30 with no request is refused");
     check(model.checkpoint(1, 64'h3FFF_FFFF, 64'h0000_0000, 2000, why), "checkpoint at the deposited count");
 
+    // ------------------------------------------------------------------------
+    // CTRL window, whole words: a request accepted 2 to 17 cycles after the
+    // lookup's counter settles at 8, in bank 1; the writes end at edge 1000
+    // ------------------------------------------------------------------------
+    // ENABLE cleared with BANK_OFF bit 1 in one word: both words answer 0,
+    // the mix of the new BANK_OFF with the old ENABLE would answer dead
+    model = new();
+    addr = line_at(1, 32'h0000_0300);
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    check(look.exact && look.lo == 8, "counter 0x456 of bank 1 is exactly 8");
+    model.write_ctrl(32'h0000_2381, 10);
+    check(model.port_codes(look, 500) == 4'b0001, "bank 1 off at DEAD_THR 8 answers 0");
+    model.write_ctrl(32'h0000_0380, 1000);
+    check(model.port_codes(look, 992) == 4'b0001, "accepted 8 before the write: the old word alone, 0");
+    check(model.port_codes(look, 995) == 4'b0001,
+          "in the window, BANK_OFF cleared with ENABLE: 0 under either word, never the mixed dead");
+    model.count_bank_code(look, 2'd0, 995, 1002);
+    check(model.ev_hi[1][EV_DEAD] == 1 && model.ev_hi[1][EV_NOPRED] == 1 && model.ev_lo[1][EV_DEAD] == 0,
+          "port code 0 in the window: the bank's own code dead (old word) or no prediction (new word)");
+    check(model.port_codes(look, 1008) == 4'b0001, "accepted 8 after the write: the new word alone, 0");
+
+    // BANK_OFF bit 1 set with DEAD_THR 12 to 8: old word no prediction, new
+    // word 0; the mix of the old BANK_OFF with the new threshold would be dead
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_03C1, 10);
+    model.write_ctrl(32'h0000_2381, 1000);
+    check(model.port_codes(look, 992) == 4'b0001, "BANK_OFF set: the old word before the window");
+    check(model.port_codes(look, 1007) == 4'b0001, "BANK_OFF set with DEAD_THR 8: no dead in the window");
+    check(model.word_either == 0 && model.off_either == 1, "one request with either BANK_OFF, one code");
+
+    // DEAD_THR alone, 12 to 8, bank on: 0 or dead in the window, by word
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_03C1, 10);
+    model.write_ctrl(32'h0000_0381, 1000);
+    check(model.port_codes(look, 992) == 4'b0001, "DEAD_THR 12 before the window: no prediction");
+    check(model.port_codes(look, 1000) == 4'b0101, "DEAD_THR 12 to 8 in the window: either word's code");
+    check(model.port_codes(look, 1008) == 4'b0100, "DEAD_THR 8 from 8 cycles after the write: dead");
+    check(model.word_either == 1, "one request with two whole words' codes");
+
+    // Two writes in reach of one request: any of the three words, no mix
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_2381, 10);
+    model.write_ctrl(32'h0000_0380, 1000);
+    model.write_ctrl(32'h0000_08F1, 1004);
+    check(model.port_codes(look, 1002) == 4'b0011, "three words in reach: 0, 0 and live, never dead");
+
+    // Writes at consecutive edges, as pipelined writes end: bank 1 off at
+    // DEAD_THR 8, then ENABLE 0, then ENABLE 1 at DEAD_THR 8 with bank 1 on.
+    // The first word's fields with the second's BANK_OFF would be dead
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_03C0, 10);
+    model.write_ctrl(32'h0000_2381, 1000);
+    model.write_ctrl(32'h0000_0380, 1001);
+    check(model.port_codes(look, 998) == 4'b0001, "two writes back to back: 0 under the three words, never dead");
+    model.write_ctrl(32'h0000_0381, 1002);
+    check(model.port_codes(look, 999) == 4'b0101, "three writes back to back: 0 or the third word's dead");
+    check(model.port_codes(look, 1010) == 4'b0100, "accepted 8 after the last write: its word alone, dead");
+
+    // A write with no edge applies to every request judged after it
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_2381, 1000);
+    model.write_ctrl(32'h0000_0381);
+    check(model.port_codes(look, 995) == 4'b0100, "a write with no edge: the new word alone");
+
     $display("MODEL checks %0d, failed %0d", checks, failures);
     if (failures == 0) begin
       $display("MODEL PASS");
diff --git a/tb/lenham_dbp_probe.sv b/tb/lenham_dbp_probe.sv
--- a/tb/lenham_dbp_probe.sv
+++ b/tb/lenham_dbp_probe.sv
@@ -169,6 +169,44 @@
   end
 
   // --------------------------------------------------------------------------
+  // BANK_OFF delay flops (release 1.4): a synchronous reset clears them at
+  // its first edge, and they hold 0 up to the first edge after the release,
+  // when CTRL.BANK_OFF is 0 too. Checked in the cycle after each reset edge
+  // and after the first edge out of reset. The ports cannot show flops that
+  // miss their reset: under a reset of 4 or more cycles the line shifts in
+  // BANK_OFF's reset value and is 0 from the fourth reset edge on, before
+  // any request can reach the prediction merge.
+  // --------------------------------------------------------------------------
+  logic [2:0][3:0] off_dly;
+  longint          off_edges_q;
+  bit              off_in_reset;
+
+  assign off_dly = lenham_dbp_tb.dut.u_regs.bank_off_dly_q;
+
+  initial begin
+    off_edges_q  = 0;
+    off_in_reset = 1'b0;
+  end
+
+  always @(negedge lenham_dbp_tb.mesh_clk) begin
+    if (lenham_dbp_tb.reset_edges != off_edges_q || off_in_reset) begin
+      lenham_dbp_tb.off_reset_checks++;
+      if (off_dly !== '0) begin
+        lenham_dbp_tb.fail($sformatf("BANK_OFF delay flops 0x%03h %s, expected 0", off_dly,
+                                     off_in_reset && lenham_dbp_tb.reset_edges == off_edges_q ?
+                                     "at the first edge after a reset release" : "after a reset edge"));
+      end
+      if (lenham_dbp_tb.reset_edges == off_edges_q) begin
+        lenham_dbp_tb.off_reset_releases++;
+        off_in_reset = 1'b0;
+      end else begin
+        off_in_reset = 1'b1;
+      end
+    end
+    off_edges_q = lenham_dbp_tb.reset_edges;
+  end
+
+  // --------------------------------------------------------------------------
   // Idle windows of idle_bursts: every gate closed in the last cycle of a
   // window longer than IDLE_CLOSED cycles, unless a notice sent in the last
   // NOTICE_DRAIN cycles may still be in its bank
diff --git a/tb/lenham_dbp_tb.sv b/tb/lenham_dbp_tb.sv
--- a/tb/lenham_dbp_tb.sv
+++ b/tb/lenham_dbp_tb.sv
@@ -269,6 +269,8 @@
   // Filled in by the RTL probes where tb/bench.mk binds them
   // (tb/lenham_dbp_probe.sv, tb/dbp_bypass_probe.sv)
   bit           probe_attached;
+  longint       off_reset_checks;     // probe: cycles that the BANK_OFF delay flops were checked at 0
+  longint       off_reset_releases;   // probe: reset releases seen with the flops at 0
   longint       bypass_checks;
   longint       bypass_faults;
   longint       bypass_stale_macro;
@@ -331,6 +333,8 @@
                gate_cycles, gate_open, gate_faults, gate_split);
       $display("CHECKED counter rows used by the four counter engines (read returns, lookups, decrements) against the probe's row shadow: %0d, stale %0d; macro row stale and corrected by the buffer %0d, by an entry already written back %0d",
                bypass_checks, bypass_faults, bypass_stale_macro, bypass_clean_saves);
+      $display("CHECKED BANK_OFF delay flops at 0 from the first reset edge to the first edge after the release: %0d resets, %0d cycles",
+               off_reset_releases, off_reset_checks);
       if (windows_checked) begin
         $display("CHECKED idle windows over 10 cycles with no notice in the last 32: %0d, every gate closed at their end; every gate closed by %0d cycles after the last stimulus",
                  gate_windows, gate_close_latest);
@@ -1860,6 +1864,9 @@
   // Register file, AHB-Lite responses, notice errors
   // --------------------------------------------------------------------------
   // Write, then a read whose address phase is the write's data phase
+  // The edge that ends the data phase of the last pipelined write
+  longint pipe_write_edge;
+
   task automatic pipelined_write_read(logic [11:0] write_addr, logic [31:0] wdata, logic [11:0] read_addr,
                                       output logic [31:0] rdata);
     longint resets;
@@ -1883,6 +1890,7 @@
     end
     account_transfer(1'b1, write_addr, 3'b010, wdata, write_waits, ahb_hresp === 1'b1, 1'b0);
     ahb_transfers++;
+    pipe_write_edge = cycle + 1;
     if (ahb_hresp !== 1'b0) begin
       fail($sformatf("pipelined write of 0x%03h: ERROR", write_addr));
     end
@@ -2029,9 +2037,10 @@
     if (data !== ID_VALUE) begin
       fail($sformatf("pipelined read of ID after a write: 0x%08h", data));
     end
-    model.write_ctrl(32'h0000_0791);
+    model.write_ctrl(32'h0000_0791, pipe_write_edge);
     reg_expect(REG_CTRL, 32'h0000_0791, 32'h0000_0FF1, "CTRL written in a pipelined transfer");
     pipelined_write_read(REG_CTRL, 32'h0000_0C31, REG_CTRL, data);
+    model.write_ctrl(32'h0000_0C31, pipe_write_edge);
     register_checks++;
     if ((data & 32'h0000_0FF1) !== 32'h0000_0C31) begin
       fail($sformatf("pipelined read of CTRL after its write: 0x%08h, expected 0x00000c31", data));
@@ -2558,7 +2567,7 @@
     wait_cycles(100);
     reset_left = 4;
     first_access_after_reset(1'b1, 32'h0000_03C1, 32'd0);
-    model.write_ctrl(32'h0000_03C1);
+    model.write_ctrl(32'h0000_03C1, cycle + 1);
     reg_expect(REG_CTRL, 32'h0000_03C1, 32'h0000_0FF1, "CTRL written in the first cycle after reset");
     wait_ready();
     wait_cycles(400);
@@ -3481,11 +3490,357 @@
       end
     end
     write_bank_off(4'h0);
+    ctrl_word_cases();
     final_checks(4);
     $display("CHECKED BANK_OFF window: %0d writes around a request, the new value from %0d cycles on, the old one up to %0d cycles before",
              off_window_checks, CTRL_WINDOW, CTRL_WINDOW);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Release 1.4 (DR-R14-1): every request sees one whole CTRL word
+  // --------------------------------------------------------------------------
+  // Each case writes one CTRL word whose data phase ends at edge E, with a
+  // request to one bank accepted at every edge from E-8 to E+8, and the
+  // whole-word model judges each: the old word or the new one, never a mix
+  // of their fields. The counters looked up are trained between the old and
+  // the new threshold first. Under an ENABLE change both words answer 0, so
+  // only a mix shows; under a threshold change the two words answer
+  // different codes and the line shows which word each request saw.
+  //
+  // At the port, a case that turns a bank on (BANK_OFF bit 1 to 0) catches
+  // too little delay on BANK_OFF: a bit that reaches the prediction merge
+  // before ENABLE and the thresholds reach the bank shows the bank on under
+  // the old ENABLE or threshold, a dead code that neither word gives. Too
+  // much delay there shows the bank still off under the new fields: code 0,
+  // which the old word gives too.
+  // A case that turns a bank off (0 to 1) catches too much delay: a late bit
+  // shows the bank still on under the new ENABLE or threshold, a code that
+  // neither word gives. Too little delay there shows code 0 at the port.
+  // The bank's own event counters (its code before the mask), read by the
+  // final checks, can show the other direction of a threshold case: a
+  // request masked while the bank answered under the other word's threshold.
+  localparam int          WORD_REACH = 8;          // request offsets from E, each side
+  localparam int          WORD_LEAD  = 14;         // cycles from the plan to E
+  localparam logic [11:0] WORD_SIG10 = 12'h0D0;    // counter trained to 10 in every bank
+
+  typedef struct {
+    string       what;
+    logic [15:0] old_word;
+    logic [15:0] new_word;
+    logic [11:0] sig;
+    int          value;
+  } word_case_t;
+
+  longint word_writes;
+  longint word_requests;
+  longint word_mixed;
+  string  word_turn;      // +word_turn=on or off: only the cases that turn a bank on, or off
+
+  // CTRL bits 15:0 from its fields
+  function automatic logic [15:0] ctrl_fields(logic [3:0] off, int live, int dead, bit en);
+    return {off, 4'(live), 4'(dead), 3'd0, en};
+  endfunction
+
+  // The code of bank b at the port for counter value v under one whole word
+  function automatic logic [1:0] word_code(logic [15:0] word, int b, int v);
+    return (word[12 + b] || !word[0]) ? 2'd0 : prediction_code(v, 1'b1, int'(word[7:4]), int'(word[11:8]));
+  endfunction
+
+  // One write of the case's new word, requests to bank b at E-8 to E+8
+  task automatic word_case(int b, word_case_t c);
+    longint      e_plan;
+    logic        valid[2*WORD_REACH+1];
+    logic [1:0]  code[2*WORD_REACH+1];
+    logic [1:0]  c_old;
+    logic [1:0]  c_new;
+    logic [39:0] addr;
+    string       seen;
+    string       turn;
+    string       delay;
+    int          mixed;
+    bit          turn_on;
+
+    turn_on = c.old_word[12 + b] && !c.new_word[12 + b];
+    if ((word_turn == "on" && !turn_on) || (word_turn == "off" && turn_on)) begin
+      return;
+    end
+    write_ctrl({16'd0, c.old_word});
+    wait_drained();
+    e_plan = cycle + WORD_LEAD;
+    for (int k = -WORD_REACH; k <= WORD_REACH; k++) begin
+      addr = quiet_line(b);
+      queue_request(addr, pc_for(addr, c.sig, 4'($urandom())), e_plan + k, 1'b1);
+    end
+    fork
+      begin
+        for (int i = 0; i <= 2 * WORD_REACH; i++) begin
+          wait_until(e_plan - WORD_REACH + i + PRED_LATENCY);
+          valid[i] = pred_valid;
+          code[i]  = pred_code;
+        end
+      end
+      begin
+        wait_cycles(WORD_LEAD - 3);
+        write_ctrl({16'd0, c.new_word});
+        if (cycle + 1 != e_plan) begin
+          fail($sformatf("CTRL write ended at edge %0d, planned %0d", cycle + 1, e_plan));
+        end
+      end
+    join
+    c_old   = word_code(c.old_word, b, c.value);
+    c_new   = word_code(c.new_word, b, c.value);
+    seen    = "";
+    mixed   = 0;
+    for (int i = 0; i <= 2 * WORD_REACH; i++) begin
+      if (valid[i] !== 1'b1) begin
+        fail($sformatf("bank %0d request planned at edge %0d: no prediction 7 cycles later", b,
+                       e_plan - WORD_REACH + i));
+      end
+      if (code[i] === c_old && code[i] === c_new) begin
+        seen = {seen, "="};
+      end else if (code[i] === c_old) begin
+        seen = {seen, "o"};
+      end else if (code[i] === c_new) begin
+        seen = {seen, "n"};
+      end else begin
+        seen = {seen, "x"};
+        mixed++;
+      end
+    end
+    word_writes++;
+    word_requests += 2 * WORD_REACH + 1;
+    word_mixed    += mixed;
+    if (turn_on) begin
+      turn  = "on";
+      delay = "little";
+    end else begin
+      turn  = "off";
+      delay = "much";
+    end
+    $display("CHECKED CTRL word bank %0d turned %s, %s: requests at E%0d..E+%0d: %s (o old word, code %0d; n new word, code %0d; = both; x neither): %0d mixed, a mix here is too %s delay on BANK_OFF",
+             b, turn, c.what, -WORD_REACH, WORD_REACH, seen, c_old, c_new, mixed, delay);
+    wait_drained();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // CTRL words back to back: two or three pipelined writes whose data phases
+  // end at the consecutive edges E1, E1+1 (and E1+2), as AHB-Lite allows.
+  // Requests to bank b at every edge from E1-8 to E_last+8, each judged by
+  // the whole-word model: it sees the old word or one of the written words
+  // as a whole. A line that takes BANK_OFF from CTRL when a write's pulse
+  // has passed its stages, not the value that the write left, gives a
+  // request the fields of an early word with the BANK_OFF bit of a later
+  // one; the first write sets the bank's bit and a later one clears it, so
+  // that the mix answers a code that no word gives.
+  // --------------------------------------------------------------------------
+  longint b2b_cases;
+  longint b2b_requests;
+  longint b2b_mixed;
+
+  // Writes of words[0..] in consecutive cycles; the first data phase ends at
+  // first_edge. Every data phase must end with OKAY and no wait state.
+  task automatic write_ctrl_burst(logic [15:0] words[$], output longint first_edge);
+    wait (!xfer_go);
+    @(negedge mesh_clk);
+    ahb_address(1'b1, REG_CTRL, 3'b010);
+    foreach (words[i]) begin
+      @(negedge mesh_clk);
+      if (i + 1 < words.size()) begin
+        ahb_address(1'b1, REG_CTRL, 3'b010);
+      end else begin
+        ahb_idle();
+      end
+      ahb_hwdata = {16'd0, words[i]};
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+        fail($sformatf("CTRL write %0d of %0d back to back: hreadyout %b hresp %b", i + 1, words.size(),
+                       ahb_hreadyout, ahb_hresp));
+      end
+      account_transfer(1'b1, REG_CTRL, 3'b010, {16'd0, words[i]}, WRITE_WAITS, 1'b0, 1'b0);
+      ahb_transfers++;
+      model.write_ctrl({16'd0, words[i]}, cycle + 1);
+      if (i == 0) begin
+        first_edge = cycle + 1;
+      end
+    end
+    @(negedge mesh_clk);
+  endtask
+
+  task automatic burst_case(int b, string what, logic [15:0] old_word, logic [15:0] words[$], int value);
+    longint      e_plan;
+    longint      e_first;
+    int          n;
+    logic        valid[];
+    logic [1:0]  code[];
+    logic [1:0]  c_old;
+    logic [1:0]  c_word[];
+    logic [39:0] addr;
+    string       seen;
+    string       codes;
+    string       mark;
+    int          hits;
+    int          mixed;
+
+    write_ctrl({16'd0, old_word});
+    wait_drained();
+    n      = 2 * WORD_REACH + words.size();
+    valid  = new[n];
+    code   = new[n];
+    c_word = new[words.size()];
+    e_plan = cycle + WORD_LEAD;
+    for (int i = 0; i < n; i++) begin
+      addr = quiet_line(b);
+      queue_request(addr, pc_for(addr, WORD_SIG10, 4'($urandom())), e_plan - WORD_REACH + i, 1'b1);
+    end
+    fork
+      begin
+        for (int i = 0; i < n; i++) begin
+          wait_until(e_plan - WORD_REACH + i + PRED_LATENCY);
+          valid[i] = pred_valid;
+          code[i]  = pred_code;
+        end
+      end
+      begin
+        wait_cycles(WORD_LEAD - 3);
+        write_ctrl_burst(words, e_first);
+        if (e_first != e_plan) begin
+          fail($sformatf("first CTRL write back to back ended at edge %0d, planned %0d", e_first, e_plan));
+        end
+      end
+    join
+    c_old = word_code(old_word, b, value);
+    codes = $sformatf("o %0d", c_old);
+    foreach (words[j]) begin
+      c_word[j] = word_code(words[j], b, value);
+      codes     = {codes, $sformatf(", %0d %0d", j + 1, c_word[j])};
+    end
+    seen  = "";
+    mixed = 0;
+    for (int i = 0; i < n; i++) begin
+      if (valid[i] !== 1'b1) begin
+        fail($sformatf("bank %0d request planned at edge %0d: no prediction 7 cycles later", b,
+                       e_plan - WORD_REACH + i));
+      end
+      hits = (code[i] === c_old) ? 1 : 0;
+      mark = "o";
+      foreach (words[j]) begin
+        if (code[i] === c_word[j]) begin
+          hits++;
+          mark = $sformatf("%0d", j + 1);
+        end
+      end
+      if (hits == 0) begin
+        mark = "x";
+        mixed++;
+      end else if (hits > 1) begin
+        mark = "=";
+      end
+      seen = {seen, mark};
+    end
+    b2b_cases++;
+    b2b_requests += n;
+    b2b_mixed    += mixed;
+    $display("CHECKED CTRL burst bank %0d, %0d writes back to back, %s: requests at E1-%0d..E%0d+%0d: %s (o old word, 1 to %0d the writes, codes %s; = more than one word; x none): %0d mixed",
+             b, words.size(), what, WORD_REACH, words.size(), WORD_REACH, seen, words.size(), codes, mixed);
+    wait_drained();
+  endtask
+
+  task automatic ctrl_burst_cases();
+    logic [15:0] words[$];
+    logic [3:0]  ob;
+
+    b2b_cases    = 0;
+    b2b_requests = 0;
+    b2b_mixed    = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      ob = 4'(1 << b);
+
+      // Two writes: old word ENABLE 0 (0); bit b set at DEAD_THR 10 (0);
+      // bit b clear at DEAD_THR 12 (live). The first write's fields with the
+      // second's bit: dead
+      words = {ctrl_fields(ob, 10, 10, 1'b1), ctrl_fields(4'h0, 10, 12, 1'b1)};
+      burst_case(b, "bit b set then clear", ctrl_fields(4'h0, 10, 10, 1'b0), words, 10);
+
+      // Three writes, every word 0 for counter 10: old word ENABLE 0; bit b
+      // set at DEAD_THR 10, then at DEAD_THR 12; bit b clear at LIVE_THR 3.
+      // The first write's fields with the third's bit: dead; the second's: live
+      words = {ctrl_fields(ob, 10, 10, 1'b1), ctrl_fields(ob, 10, 12, 1'b1), ctrl_fields(4'h0, 3, 12, 1'b1)};
+      burst_case(b, "bit b set, set, clear", ctrl_fields(4'h0, 10, 10, 1'b0), words, 10);
+    end
+    $display("CHECKED CTRL words back to back: %0d cases, %0d requests from %0d cycles before the first write's data phase to %0d after the last, %0d saw a mix of two words' fields",
+             b2b_cases, b2b_requests, WORD_REACH, WORD_REACH, b2b_mixed);
+  endtask
+
+  task automatic ctrl_word_cases();
+    word_case_t c;
+    int         lo;
+    int         hi;
+    logic [3:0] ob;
+
+    watchdog_cycles = cycle + 20000;
+    if (!$value$plusargs("word_turn=%s", word_turn)) begin
+      word_turn = "both";
+    end
+    word_writes   = 0;
+    word_requests = 0;
+    word_mixed    = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      off_train_up(b, WORD_SIG10, 2, 400);
+    end
+    settle();
+    for (int b = 0; b < BANKS; b++) begin
+      model.counter_range(b * SIGNATURES + int'(WORD_SIG10), cycle, lo, hi);
+      if (lo != 10 || hi != 10) begin
+        fail($sformatf("bank %0d counter 0x%03h at %0d..%0d after training, expected 10", b, WORD_SIG10, lo, hi));
+      end
+    end
+
+    for (int b = 0; b < BANKS; b++) begin
+      ob      = 4'(1 << b);
+      c.sig   = WORD_SIG10;
+      c.value = 10;
+
+      // ENABLE with the bank's bit: both words answer 0, the mix dead (10 at DEAD_THR 10)
+      c.what     = "ENABLE 1 to 0";
+      c.old_word = ctrl_fields(ob, 10, 10, 1'b1);
+      c.new_word = ctrl_fields(4'h0, 10, 10, 1'b0);
+      word_case(b, c);
+      c.what     = "ENABLE 0 to 1";
+      c.old_word = ctrl_fields(4'h0, 10, 10, 1'b0);
+      c.new_word = ctrl_fields(ob, 10, 10, 1'b1);
+      word_case(b, c);
+
+      // DEAD_THR with the bank's bit, LIVE_THR 10: 10 is live at DEAD_THR 12
+      // and dead at DEAD_THR 10 (dead wins where the thresholds overlap)
+      c.what     = "DEAD_THR 10 to 12";
+      c.old_word = ctrl_fields(ob, 10, 10, 1'b1);
+      c.new_word = ctrl_fields(4'h0, 10, 12, 1'b1);
+      word_case(b, c);
+      c.what     = "DEAD_THR 12 to 10";
+      c.old_word = ctrl_fields(4'h0, 10, 12, 1'b1);
+      c.new_word = ctrl_fields(ob, 10, 10, 1'b1);
+      word_case(b, c);
+    end
+
+    // All four bits flipped, BANK_OFF 1010 to 0101, with DEAD_THR 10 to 12:
+    // banks 1 and 3 turn on (old word 0, new word live, the mix with the old
+    // threshold dead), banks 0 and 2 turn off (old word dead, new word 0, the
+    // mix with the new threshold live)
+    c.what     = "all four BANK_OFF bits flipped, DEAD_THR 10 to 12";
+    c.sig      = WORD_SIG10;
+    c.value    = 10;
+    c.old_word = ctrl_fields(4'b1010, 10, 10, 1'b1);
+    c.new_word = ctrl_fields(4'b0101, 10, 12, 1'b1);
+    for (int b = 0; b < BANKS; b++) begin
+      word_case(b, c);
+    end
+    if (word_turn == "both") begin
+      ctrl_burst_cases();
+    end
+    write_ctrl(CTRL_DEAD_AT_8);
+    $display("CHECKED CTRL whole words (cases turning banks %s): %0d writes, %0d requests from %0d cycles before to %0d after each write's data phase, %0d saw a mix of two words' fields",
+             word_turn, word_writes, word_requests, WORD_REACH, WORD_REACH, word_mixed);
+  endtask
+
   // Reset value, read-back, each bank's mask on both code bits, ENABLE 0, reset while set
   task automatic test_bank_off_regs();
     logic [31:0] word;
@@ -3502,7 +3857,7 @@
       reg_expect(REG_CTRL, word & 32'h0000_FFF1, 32'hFFFF_FFFF, $sformatf("CTRL with BANK_OFF %0d", v));
     end
     pipelined_write_read(REG_CTRL, 32'h0000_A381, REG_CTRL, data);
-    model.write_ctrl(32'h0000_A381, cycle);
+    model.write_ctrl(32'h0000_A381, pipe_write_edge);
     register_checks++;
     if (data !== 32'h0000_A381) begin
       fail($sformatf("pipelined read of CTRL after its write: 0x%08h, expected 0x0000a381", data));
