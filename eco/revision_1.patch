# ==============================================================================
# revision_1.patch : release 1.6, the first metal-only fix of release 1.5
# ==============================================================================
#
# RTL, reference model, bench and interface specification change against
# release 1.5 (release 1.1 with eco/bank_off.patch, eco/ctrl_word.patch and
# eco/revision.patch), for patch -p1 from the project root, applied after
# eco/revision.patch. tools/fix_fn.mk applies it to a copy of the grade's copy
# under build/grade for each product with release 1.6's function: release 1.6
# (build/grade/tree_r1) and release 1.7 (build/grade/tree_wide,
# tools/wide_fn.mk). Each copy also holds a copy of doc/interface.rst, which
# the patch changes; the committed sources and the grade's copy stay as they
# are.
#
# Bank: CTRL.DEAD_THR = 0 turns dead predictions off while live predictions go
# on. cfg_dead_off_q is loaded from the bank's threshold input at the edge
# that loads cfg_dead_thr_q, and takes the dead compare out of the
# prediction, so that a counter that the compare would call dead reaches the
# live test. Top: REVISION reads the product's metal revision, METAL_REVISION
# of the package lenham_rev_pkg (rtl/top/lenham_rev_pkg.sv of the copy),
# which make writes into each copy after this patch from the product's one
# setting: 1 in release 1.6, 0 in release 1.7. The model answers no dead
# prediction at DEAD_THR 0, by the whole CTRL word that a request sees, and
# reads REVISION from the package dbp_model_rev_pkg (tb/dbp_model_rev_pkg.sv
# of the copy), written from the same setting. The model's self-test compares
# the model's REVISION with +metal_revision=HH, the setting as make gives it,
# and fails without it. The protocol test's REVISION reads also compare with
# +revision=HHHHHHHH where a run's configuration writes the product's word.
# The bench adds the test dead_off (counters 0, 3, 8, 12 and 15 in every bank
# under DEAD_THR 0 and controls), and to bank_off_window words that change
# DEAD_THR between 10 and 0 around requests at E-8 to E+8, both directions,
# at counters 10 and 8 (LIVE_THR 10). The interface specification's CTRL and
# REVISION rows and field behaviour say what release 1.6 changes, and the
# REVISION row gives each product's value.

diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -600,8 +600,9 @@
    * - 0x004
      - ``CTRL``
      - RW
-     - [0] ``ENABLE``, [7:4] ``DEAD_THR``, [11:8] ``LIVE_THR``,
-       [15:12] ``BANK_OFF`` (from release 1.2)
+     - [0] ``ENABLE``, [7:4] ``DEAD_THR`` (0 turns dead predictions off,
+       from release 1.6), [11:8] ``LIVE_THR``, [15:12] ``BANK_OFF`` (from
+       release 1.2)
      - 0, 12, 3, 0
    * - 0x008
      - ``GEN_SIZE``
@@ -659,7 +660,7 @@
      - RO
      - [7:0] metal revision, set by the wiring of one tie cell pair per bit
        (from release 1.5)
-     - 0 in release 1.5
+     - 0 in release 1.5, 1 in release 1.6, 0 in release 1.7
    * - 0x100 + 0x40*b + 4*k
      - ``EVENT``
      - RO
@@ -693,6 +694,24 @@
 
 ``BANK_OFF`` applies under the same rule (section 6.4).
 
+A request's code follows from its counter and the ``CTRL`` word that it
+sees (Lenham-DBP plan, section 2.5): dead (code 2) when the counter is at or
+over ``DEAD_THR``, else live (code 1) when it is at or under ``LIVE_THR``,
+else no-prediction (code 0). From release 1.6, ``DEAD_THR`` = 0 turns dead
+predictions off while live predictions go on: a request answers live when
+its counter is at or under ``LIVE_THR`` and no-prediction otherwise. Up to
+release 1.5, ``DEAD_THR`` = 0 makes every prediction dead. The other values
+of ``DEAD_THR`` behave as in release 1.5. A write that changes ``DEAD_THR``
+to or from 0 applies under the rule above and, as every ``CTRL`` write from
+release 1.4, as a whole word (section 6.4): a request in its window answers
+a code that the old word or the new word gives.
+
+``REVISION`` reads the metal revision in bits 7:0 and 0 in bits 31:8:
+0x0000_0000 in release 1.5, 0x0000_0001 in release 1.6, the first metal-only
+fix of the 1.2 GHz grade, and 0x0000_0000 in release 1.7, the 1.1 GHz product
+in the wide tile slot, a new base at metal revision 0. A write is ignored
+with OKAY.
+
 A read of ``DBG_DATA_LO`` reads row ``DBG_SEL.row`` of macro
 ``DBG_SEL.m`` in bank ``DBG_SEL.b``, waits for the bank's answer and returns
 bits 31:0. ``DBG_DATA_HI`` then returns bits 63:32 of that row with no wait.
diff --git a/rtl/bank/dbp_bank.sv b/rtl/bank/dbp_bank.sv
--- a/rtl/bank/dbp_bank.sv
+++ b/rtl/bank/dbp_bank.sv
@@ -111,6 +111,7 @@
   logic [24:0] ntc_key_q;
   logic        cfg_enable_q;
   logic [3:0]  cfg_dead_thr_q;
+  logic        cfg_dead_off_q;   // CTRL.DEAD_THR = 0: dead predictions off, from release 1.6
   logic [3:0]  cfg_live_thr_q;
   logic [15:0] cfg_gen_size_q;
   logic        cfg_init_start_q;
@@ -148,6 +149,7 @@
     ntc_key_q      <= ntc_key;
     cfg_enable_q   <= cfg_enable;
     cfg_dead_thr_q <= cfg_dead_thr;
+    cfg_dead_off_q <= (cfg_dead_thr == 4'd0);
     cfg_live_thr_q <= cfg_live_thr;
     cfg_gen_size_q <= cfg_gen_size;
     cfg_rd_sel_q   <= cfg_rd_sel;
@@ -416,7 +418,7 @@
     ctr_value = look_data[4*s3_sig_q[3:0] +: 4];
     if (!cfg_enable_q) begin
       code = CODE_NONE;
-    end else if (ctr_value >= cfg_dead_thr_q) begin
+    end else if (!cfg_dead_off_q && (ctr_value >= cfg_dead_thr_q)) begin
       code = CODE_DEAD;
     end else if (ctr_value <= cfg_live_thr_q) begin
       code = CODE_LIVE;
diff --git a/rtl/top/lenham_regs.sv b/rtl/top/lenham_regs.sv
--- a/rtl/top/lenham_regs.sv
+++ b/rtl/top/lenham_regs.sv
@@ -55,7 +55,7 @@
   // Register map
   // ---------------------------------------------------------------------------
   localparam logic [31:0] ID_VALUE        = 32'h4C44_4250;
-  localparam logic [7:0]  METAL_REVISION  = 8'h00;   // release 1.5
+  localparam logic [7:0]  METAL_REVISION  = lenham_rev_pkg::METAL_REVISION;   // the product's setting (8'h00 in release 1.5)
 
   localparam logic [5:0]  WORD_ID         = 6'h00;
   localparam logic [5:0]  WORD_CTRL       = 6'h01;
diff --git a/tb/dbp_model_pkg.sv b/tb/dbp_model_pkg.sv
--- a/tb/dbp_model_pkg.sv
+++ b/tb/dbp_model_pkg.sv
@@ -18,7 +18,7 @@
   localparam longint CTRL_WINDOW    = 8;     // a CTRL write applies to requests accepted this many cycles after it
   localparam logic [15:0] CTRL_FIELDS = 16'hFFF1;   // BANK_OFF, LIVE_THR, DEAD_THR, ENABLE
   localparam logic [15:0] CTRL_RESET  = 16'h03C0;
-  localparam logic [7:0]  METAL_REVISION = 8'h00;   // REVISION bits 7:0 of release 1.5
+  localparam logic [7:0]  METAL_REVISION = dbp_model_rev_pkg::METAL_REVISION;   // REVISION bits 7:0, the product's setting
 
   // Event counter numbers
   localparam int EV_REQUESTS       = 0;
@@ -71,11 +71,14 @@
     return mask;
   endfunction
 
+  // DEAD_THR 0 turns dead predictions off (from release 1.6): the value is
+  // then live at or under LIVE_THR and no prediction above it. The model
+  // takes it from the whole CTRL word that a request sees, as every field.
   function automatic logic [1:0] prediction_code(int value, bit enable, int dead_thr, int live_thr);
     if (!enable) begin
       return 2'd0;
     end
-    if (value >= dead_thr) begin
+    if (dead_thr != 0 && value >= dead_thr) begin
       return 2'd2;
     end
     if (value <= live_thr) begin
diff --git a/tb/dbp_model_test.sv b/tb/dbp_model_test.sv
--- a/tb/dbp_model_test.sv
+++ b/tb/dbp_model_test.sv
@@ -82,6 +82,7 @@
     logic [39:0] fill_addr;
     int          lo;
     int          hi;
+    logic [7:0]  setting;
 
     checks   = 0;
     failures = 0;
@@ -114,7 +115,14 @@
     check(prediction_code(8, 1, 8, 8) == 2'd2, "dead wins when DEAD_THR equals LIVE_THR");
     check(prediction_code(5, 1, 3, 12) == 2'd2, "dead wins when DEAD_THR is below LIVE_THR");
     check(prediction_code(2, 1, 3, 12) == 2'd1, "live below DEAD_THR when DEAD_THR is below LIVE_THR");
-    check(prediction_code(0, 1, 0, 15) == 2'd2, "DEAD_THR 0 makes every value dead");
+    check(prediction_code(0, 1, 0, 15) == 2'd1, "DEAD_THR 0 turns dead off: 0 at live 15 is live (release 1.6)");
+    check(prediction_code(15, 1, 0, 15) == 2'd1, "DEAD_THR 0: 15 at live 15 is live");
+    check(prediction_code(8, 1, 0, 8) == 2'd1, "DEAD_THR 0: 8 at live 8 is live");
+    check(prediction_code(9, 1, 0, 8) == 2'd0, "DEAD_THR 0: 9 over live 8 is no prediction");
+    check(prediction_code(1, 1, 0, 0) == 2'd0, "DEAD_THR 0: 1 over live 0 is no prediction");
+    check(prediction_code(1, 1, 1, 15) == 2'd2, "DEAD_THR 1 keeps dead on: 1 is dead");
+    check(prediction_code(0, 1, 1, 15) == 2'd1, "DEAD_THR 1: 0 is live");
+    check(prediction_code(5, 0, 0, 15) == 2'd0, "ENABLE 0 with DEAD_THR 0 answers no prediction");
     check(prediction_code(14, 1, 15, 15) == 2'd1, "LIVE_THR 15 makes 14 live");
     check(prediction_code(15, 1, 15, 0) == 2'd2, "15 at dead 15");
     check(prediction_code(0, 1, 15, 0) == 2'd1, "0 at live 0");
@@ -342,6 +350,40 @@
     model.write_ctrl(32'h0000_0381);
     check(model.port_codes(look, 995) == 4'b0100, "a write with no edge: the new word alone");
 
+    // DEAD_THR 0 (release 1.6) under the whole-word rule: counter 8 of bank 1
+    // at LIVE_THR 8 is dead at DEAD_THR 8 and live at DEAD_THR 0
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_0881, 10);
+    model.write_ctrl(32'h0000_0801, 1000);
+    check(model.port_codes(look, 992) == 4'b0100, "DEAD_THR 8 before the window: dead");
+    check(model.port_codes(look, 1000) == 4'b0110, "DEAD_THR 8 to 0 in the window: dead or live, by word");
+    check(model.port_codes(look, 1008) == 4'b0010, "DEAD_THR 0 from 8 cycles after the write: live");
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_0801, 10);
+    model.write_ctrl(32'h0000_0881, 1000);
+    check(model.port_codes(look, 992) == 4'b0010, "DEAD_THR 0 before the window: live");
+    check(model.port_codes(look, 1000) == 4'b0110, "DEAD_THR 0 to 8 in the window: live or dead, by word");
+    check(model.port_codes(look, 1008) == 4'b0100, "DEAD_THR 8 from 8 cycles after the write: dead");
+    // LIVE_THR 3: counter 8 is dead at DEAD_THR 8 and no prediction at 0
+    model = new();
+    look = model.request(10, addr, pc_for(addr, 12'h456, 4'h0));
+    model.write_ctrl(32'h0000_0381, 10);
+    model.write_ctrl(32'h0000_0301, 1000);
+    check(model.port_codes(look, 1000) == 4'b0101, "DEAD_THR 8 to 0 at LIVE_THR 3: dead or no prediction");
+    check(model.port_codes(look, 1008) == 4'b0001, "DEAD_THR 0 at LIVE_THR 3: 8 is no prediction, never dead");
+
+    // REVISION (release 1.6): the product's metal revision, which the make
+    // recipe that runs this test gives as +metal_revision=HH from the
+    // product's setting; a run without it fails
+    if ($value$plusargs("metal_revision=%h", setting)) begin
+      check(model.revision_word() == {24'd0, setting},
+            $sformatf("REVISION reads 0x%08h, the setting's metal revision 0x%02h", model.revision_word(), setting));
+    end else begin
+      check(1'b0, "REVISION: no +metal_revision=HH, the product's setting, was given");
+    end
+
     $display("MODEL checks %0d, failed %0d", checks, failures);
     if (failures == 0) begin
       $display("MODEL PASS");
diff --git a/tb/lenham_dbp_tb.sv b/tb/lenham_dbp_tb.sv
--- a/tb/lenham_dbp_tb.sv
+++ b/tb/lenham_dbp_tb.sv
@@ -1936,9 +1936,13 @@
     end
   endtask
 
-  // REVISION (release 1.5) read against the model
+  // REVISION (release 1.5) read against the model. From release 1.6, a run
+  // that gives +revision=HHHHHHHH, the product's REVISION word as its
+  // configuration writes it, also holds the read to that word, which comes
+  // from neither the RTL nor the model.
   task automatic check_revision(string when);
     logic [31:0] data;
+    logic [31:0] written;
     int          waits;
 
     reg_read(REG_REVISION, data, waits);
@@ -1948,6 +1952,13 @@
     end
     $display("CHECKED REVISION 0x%08h %s, the model's 0x%08h (metal revision bits 7:0, bits 31:8 zero)",
              data, when, model.revision_word());
+    if ($value$plusargs("revision=%h", written)) begin
+      register_checks++;
+      if (data !== written) begin
+        fail($sformatf("written REVISION %s: read 0x%08h, the run's +revision gives 0x%08h", when, data, written));
+      end
+      $display("CHECKED written REVISION %s: read 0x%08h, the run's +revision 0x%08h", when, data, written);
+    end
   endtask
 
   // A read of the stated class; reg_read holds it to the class's wait states
@@ -3070,6 +3081,141 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Release 1.6: CTRL.DEAD_THR = 0 turns dead predictions off
+  // --------------------------------------------------------------------------
+  // In every bank, counters 0x0C0 to 0x0C4 are trained to 0, 3, 8, 12 and 15.
+  // Each setting is written, and 8 cycles later each counter of each bank is
+  // looked up once, at consecutive edges; the model judges every prediction.
+  // Under DEAD_THR 0 a counter at or under LIVE_THR answers live and one over
+  // it no prediction, so LIVE_THR 0, 3, 8, 12 and 15 put the counters on both
+  // sides of it; release 1.5's bank answers dead to all of them. The settings
+  // with ENABLE 0, DEAD_THR 1 and DEAD_THR 12 are controls: only 0 turns dead
+  // predictions off.
+  localparam logic [11:0] DEAD_OFF_SIG    = 12'h0C0;    // counters 0x0C0 to 0x0C4 of every bank
+  localparam int          DEAD_OFF_COUNTS = 5;
+  localparam int          DEAD_OFF_LEAD   = 8;          // cycles from the plan to the first lookup
+
+  longint dead_off_lookups;
+  longint dead_off_refused;
+
+  // The counter values of DEAD_OFF_SIG + i
+  function automatic int dead_off_value(int i);
+    case (i)
+      0:       return 0;
+      1:       return 3;
+      2:       return 8;
+      3:       return 12;
+      default: return 15;
+    endcase
+  endfunction
+
+  // One setting: every counter of every bank looked up at consecutive edges
+  task automatic dead_off_lookups_at(logic [15:0] word);
+    longint      e_plan;
+    int          n;
+    int          errors_before;
+    logic        valid[BANKS*DEAD_OFF_COUNTS];
+    logic [1:0]  code[BANKS*DEAD_OFF_COUNTS];
+    logic [39:0] addr;
+    string       seen;
+    string       want;
+    string       kind;
+    bit          dead_off_on;
+
+    write_ctrl({16'd0, word});
+    wait_cycles(CTRL_WINDOW);
+    errors_before = errors;
+    n             = BANKS * DEAD_OFF_COUNTS;
+    e_plan        = cycle + DEAD_OFF_LEAD;
+    for (int i = 0; i < n; i++) begin
+      addr = quiet_line(i / DEAD_OFF_COUNTS);
+      queue_request(addr, pc_for(addr, DEAD_OFF_SIG + 12'(i % DEAD_OFF_COUNTS), 4'($urandom())), e_plan + i, 1'b1);
+    end
+    for (int i = 0; i < n; i++) begin
+      wait_until(e_plan + i + PRED_LATENCY);
+      valid[i] = pred_valid;
+      code[i]  = pred_code;
+    end
+    wait_drained();
+    seen        = "";
+    want        = "";
+    dead_off_on = 1'b0;
+    for (int i = 0; i < n; i++) begin
+      if (valid[i] !== 1'b1) begin
+        fail($sformatf("DEAD_THR setting 0x%04h: no prediction 7 cycles after the request planned at edge %0d",
+                       word, e_plan + i));
+      end
+      if (i > 0 && i % DEAD_OFF_COUNTS == 0) begin
+        seen = {seen, " "};
+        want = {want, " "};
+      end
+      seen = {seen, $sformatf("%0d", code[i])};
+      want = {want, $sformatf("%0d", word_code(word, i / DEAD_OFF_COUNTS, dead_off_value(i % DEAD_OFF_COUNTS)))};
+      if (word[7:4] == 4'd0 && word[0] && !word[12 + i / DEAD_OFF_COUNTS]) begin
+        dead_off_on = 1'b1;
+      end
+    end
+    kind = dead_off_on ? "0 case" : "control";
+    dead_off_lookups += n;
+    dead_off_refused += errors - errors_before;
+    $display("CHECKED DEAD_THR %s: CTRL 0x%04h (ENABLE %0d, DEAD_THR %0d, LIVE_THR %0d, BANK_OFF %b): codes of counters 0, 3, 8, 12, 15 in banks 0 to 3: %s, the model's %s: %0d refused by the model",
+             kind, word, word[0], word[7:4], word[11:8], word[15:12], seen, want, errors - errors_before);
+  endtask
+
+  task automatic test_dead_off();
+    logic [39:0] hit_line[BANKS];
+    int          lo;
+    int          hi;
+    logic [15:0] settings[$];
+
+    watchdog_cycles = cycle + 30000;
+    start_run(8);
+    write_ctrl(32'h0000_03C1);
+    dead_off_lookups = 0;
+    dead_off_refused = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      hit_line[b] = quiet_line(b);
+      queue_fill(b, 11'd900, hit_line[b], 12'h7FF, 0);
+      off_train_up(b, DEAD_OFF_SIG + 12'd3, 4, 100);
+      off_train_up(b, DEAD_OFF_SIG + 12'd4, 8, 200);
+    end
+    settle();
+    for (int i = 0; i < 10; i++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        queue_request(hit_line[b], pc_for(hit_line[b], DEAD_OFF_SIG, 4'h0), cycle + 4 * (i * BANKS + b), 1'b0);
+      end
+    end
+    wait_drained();
+    for (int i = 0; i < 5; i++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        queue_request(hit_line[b], pc_for(hit_line[b], DEAD_OFF_SIG + 12'd1, 4'h0), cycle + 4 * (i * BANKS + b), 1'b0);
+      end
+    end
+    wait_drained();
+    settle();
+    checkpoint_all();
+    for (int b = 0; b < BANKS; b++) begin
+      for (int i = 0; i < DEAD_OFF_COUNTS; i++) begin
+        model.counter_range(b * SIGNATURES + int'(DEAD_OFF_SIG) + i, cycle, lo, hi);
+        if (lo != dead_off_value(i) || hi != dead_off_value(i)) begin
+          fail($sformatf("bank %0d counter 0x%03h at %0d..%0d after training, expected %0d", b,
+                         DEAD_OFF_SIG + 12'(i), lo, hi, dead_off_value(i)));
+        end
+      end
+    end
+
+    settings = {16'h0001, 16'h0301, 16'h0801, 16'h0C01, 16'h0F01, 16'h5801,
+                16'h0F00, 16'h0811, 16'h03C1};
+    foreach (settings[i]) begin
+      dead_off_lookups_at(settings[i]);
+    end
+    check_counter_row(1, int'(DEAD_OFF_SIG[11:4]));
+    final_checks(4);
+    $display("CHECKED DEAD_THR 0 lookups: %0d settings, %0d lookups of counters 0, 3, 8, 12 and 15 in every bank, %0d refused by the model",
+             settings.size(), dead_off_lookups, dead_off_refused);
+  endtask
+
+  // --------------------------------------------------------------------------
   // DR-14: registers written, then reset, then read back over AHB-Lite
   // --------------------------------------------------------------------------
   // CTRL, GEN_SIZE and DBG_SEL are written away from their reset values, a
@@ -3356,6 +3502,7 @@
           "pipe_reset":  test_pipe_reset();
           "drain_sig":   test_drain_sig();
           "inop_window": test_inop_window();
+          "dead_off":    test_dead_off();
           "bank_off_traffic":  test_bank_off_traffic();
           "bank_off_window":   test_bank_off_window();
           "bank_off_regs":     test_bank_off_regs();
@@ -3511,6 +3658,7 @@
     end
     write_bank_off(4'h0);
     ctrl_word_cases();
+    dead_off_cases();
     final_checks(4);
     $display("CHECKED BANK_OFF window: %0d writes around a request, the new value from %0d cycles on, the old one up to %0d cycles before",
              off_window_checks, CTRL_WINDOW, CTRL_WINDOW);
@@ -3861,6 +4009,127 @@
              word_turn, word_writes, word_requests, WORD_REACH, WORD_REACH, word_mixed);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Release 1.6: CTRL words that change DEAD_THR between 10 and 0
+  // --------------------------------------------------------------------------
+  // As in word_case, one write whose data phase ends at edge E, with a
+  // request to bank b accepted at every edge from E-8 to E+8; the model
+  // judges each by whole words, and the line counts the requests that it
+  // refused. LIVE_THR is 10 in both words and the bank on. Counter 10 answers
+  // dead at DEAD_THR 10 and live at 0, so the line shows which word each
+  // request saw; release 1.5's bank answers dead under both. Counter 8
+  // answers live under both words; a bank that takes the new DEAD_THR 0 a
+  // cycle before its flag answers dead, which neither word gives.
+  localparam logic [11:0] DEAD_OFF_SIG8 = 12'h0D8;    // counter left at its initial 8 in every bank
+
+  longint dead_off_writes;
+  longint dead_off_requests;
+  longint dead_off_mixed;
+  longint dead_off_window_refused;
+
+  task automatic dead_off_case(int b, word_case_t c);
+    longint      e_plan;
+    logic        valid[2*WORD_REACH+1];
+    logic [1:0]  code[2*WORD_REACH+1];
+    logic [1:0]  c_old;
+    logic [1:0]  c_new;
+    logic [39:0] addr;
+    string       seen;
+    int          mixed;
+    int          errors_before;
+
+    write_ctrl({16'd0, c.old_word});
+    wait_drained();
+    errors_before = errors;
+    e_plan        = cycle + WORD_LEAD;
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
+    wait_drained();
+    c_old = word_code(c.old_word, b, c.value);
+    c_new = word_code(c.new_word, b, c.value);
+    seen  = "";
+    mixed = 0;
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
+    dead_off_writes++;
+    dead_off_requests       += 2 * WORD_REACH + 1;
+    dead_off_mixed          += mixed;
+    dead_off_window_refused += errors - errors_before;
+    $display("CHECKED DEAD_THR word bank %0d, %s, counter %0d: requests at E%0d..E+%0d: %s (o old word, code %0d; n new word, code %0d; = both; x neither): %0d mixed, %0d refused by the model",
+             b, c.what, c.value, -WORD_REACH, WORD_REACH, seen, c_old, c_new, mixed, errors - errors_before);
+  endtask
+
+  task automatic dead_off_cases();
+    word_case_t c;
+    int         lo;
+    int         hi;
+
+    watchdog_cycles         = cycle + 20000;
+    dead_off_writes         = 0;
+    dead_off_requests       = 0;
+    dead_off_mixed          = 0;
+    dead_off_window_refused = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      model.counter_range(b * SIGNATURES + int'(WORD_SIG10), cycle, lo, hi);
+      if (lo != 10 || hi != 10) begin
+        fail($sformatf("bank %0d counter 0x%03h at %0d..%0d, expected 10", b, WORD_SIG10, lo, hi));
+      end
+      model.counter_range(b * SIGNATURES + int'(DEAD_OFF_SIG8), cycle, lo, hi);
+      if (lo != 8 || hi != 8) begin
+        fail($sformatf("bank %0d counter 0x%03h at %0d..%0d, expected 8", b, DEAD_OFF_SIG8, lo, hi));
+      end
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      for (int v = 0; v < 2; v++) begin
+        c.sig      = (v == 0) ? WORD_SIG10 : DEAD_OFF_SIG8;
+        c.value    = (v == 0) ? 10 : 8;
+        c.what     = "DEAD_THR 10 to 0";
+        c.old_word = ctrl_fields(4'h0, 10, 10, 1'b1);
+        c.new_word = ctrl_fields(4'h0, 10, 0, 1'b1);
+        dead_off_case(b, c);
+        c.what     = "DEAD_THR 0 to 10";
+        c.old_word = ctrl_fields(4'h0, 10, 0, 1'b1);
+        c.new_word = ctrl_fields(4'h0, 10, 10, 1'b1);
+        dead_off_case(b, c);
+      end
+    end
+    write_ctrl(CTRL_DEAD_AT_8);
+    $display("CHECKED DEAD_THR words between 10 and 0: %0d writes, %0d requests from %0d cycles before to %0d after each write's data phase, %0d saw a mix of two words' fields, %0d refused by the model",
+             dead_off_writes, dead_off_requests, WORD_REACH, WORD_REACH, dead_off_mixed, dead_off_window_refused);
+  endtask
+
   // Reset value, read-back, each bank's mask on both code bits, ENABLE 0, reset while set
   task automatic test_bank_off_regs();
     logic [31:0] word;
@@ -4098,6 +4367,7 @@
       "mbist_stuck":   test_mbist_boot(stuck_fail_bits());
       "resets":        test_resets();
       "thresholds":    test_thresholds();
+      "dead_off":      test_dead_off();
       "idle_bursts":   test_idle_bursts();
       "counter_carry": test_counter_carry();
       "reg_reset":     test_reg_reset();
