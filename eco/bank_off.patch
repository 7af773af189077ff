# ==============================================================================
# bank_off.patch : release 1.2 per-bank prediction disable, CTRL.BANK_OFF
# ==============================================================================
#
# RTL, reference model and bench change against release 1.1, for patch -p1
# from the project root. tools/eco.mk applies it to a copy under build/eco.

diff --git a/rtl/top/lenham_dbp.sv b/rtl/top/lenham_dbp.sv
index 661c4b8..a0fca65 100644
--- a/rtl/top/lenham_dbp.sv
+++ b/rtl/top/lenham_dbp.sv
@@ -84,6 +84,7 @@ module lenham_dbp #(
   logic [3:0][3:0]  bank_cfg_dead_thr;
   logic [3:0][3:0]  bank_cfg_live_thr;
   logic [3:0][15:0] bank_cfg_gen_size;
+  logic [3:0]       bank_off;
 
   logic [3:0]       bank_rd_valid;
   logic [3:0][4:0]  bank_rd_sel;
@@ -177,6 +178,7 @@ module lenham_dbp #(
     .bank_prd_valid (bank_prd_valid),
     .bank_prd_tag   (bank_prd_tag),
     .bank_prd_code  (bank_prd_code),
+    .bank_off       (bank_off),
     .pred_valid     (pred_valid),
     .pred_tag       (pred_tag),
     .pred_code      (pred_code)
@@ -230,6 +232,7 @@ module lenham_dbp #(
     .bank_cfg_dead_thr (bank_cfg_dead_thr),
     .bank_cfg_live_thr (bank_cfg_live_thr),
     .bank_cfg_gen_size (bank_cfg_gen_size),
+    .bank_off          (bank_off),
     .bank_rd_valid     (bank_rd_valid),
     .bank_rd_sel       (bank_rd_sel),
     .bank_rd_row       (bank_rd_row),
diff --git a/rtl/top/lenham_pred_merge.sv b/rtl/top/lenham_pred_merge.sv
index 42dde24..2ae3ece 100644
--- a/rtl/top/lenham_pred_merge.sv
+++ b/rtl/top/lenham_pred_merge.sv
@@ -10,6 +10,9 @@ module lenham_pred_merge (
   input  logic [3:0][5:0] bank_prd_tag,
   input  logic [3:0][1:0] bank_prd_code,
 
+  // Per-bank prediction disable (CTRL.BANK_OFF)
+  input  logic [3:0]      bank_off,
+
   // Home-node prediction port
   output logic            pred_valid,
   output logic [5:0]      pred_tag,
@@ -39,9 +42,12 @@ module lenham_pred_merge (
     end
   end
 
+  // A bank that is off answers no-prediction; its valid and tag pass as before.
   always_ff @(posedge mesh_clk) begin
-    prd_tag_q  <= bank_prd_tag;
-    prd_code_q <= bank_prd_code;
+    prd_tag_q <= bank_prd_tag;
+    for (int b = 0; b < 4; b++) begin
+      prd_code_q[b] <= bank_prd_code[b] & {2{!bank_off[b]}};
+    end
   end
 
   // ---------------------------------------------------------------------------
diff --git a/rtl/top/lenham_regs.sv b/rtl/top/lenham_regs.sv
index 9de7b1d..2c2c625 100644
--- a/rtl/top/lenham_regs.sv
+++ b/rtl/top/lenham_regs.sv
@@ -28,6 +28,7 @@ module lenham_regs (
   output logic [3:0][3:0]  bank_cfg_dead_thr,
   output logic [3:0][3:0]  bank_cfg_live_thr,
   output logic [3:0][15:0] bank_cfg_gen_size,
+  output logic [3:0]       bank_off,
 
   // Bank reads
   output logic [3:0]       bank_rd_valid,
@@ -78,6 +79,7 @@ module lenham_regs (
   logic             ctrl_enable_q;
   logic [3:0]       ctrl_dead_thr_q;
   logic [3:0]       ctrl_live_thr_q;
+  logic [3:0]       ctrl_bank_off_q;
   logic [15:0]      gen_size_q;
   logic [1:0]       err_q;
   logic [1:0]       dbg_bank_q;
@@ -213,7 +215,7 @@ module lenham_regs (
           rd_word = ID_VALUE;
         end
         WORD_CTRL: begin
-          rd_word = {20'd0, ctrl_live_thr_q, ctrl_dead_thr_q, 3'd0, ctrl_enable_q};
+          rd_word = {16'd0, ctrl_bank_off_q, ctrl_live_thr_q, ctrl_dead_thr_q, 3'd0, ctrl_enable_q};
         end
         WORD_GEN_SIZE: begin
           rd_word = {16'd0, gen_size_q};
@@ -346,6 +348,7 @@ module lenham_regs (
       ctrl_enable_q   <= 1'b0;
       ctrl_dead_thr_q <= 4'd12;
       ctrl_live_thr_q <= 4'd3;
+      ctrl_bank_off_q <= 4'd0;
       gen_size_q      <= 16'd1024;
       dbg_bank_q      <= 2'd0;
       dbg_macro_q     <= 3'd0;
@@ -355,6 +358,7 @@ module lenham_regs (
         ctrl_enable_q   <= ahb_hwdata[0];
         ctrl_dead_thr_q <= ahb_hwdata[7:4];
         ctrl_live_thr_q <= ahb_hwdata[11:8];
+        ctrl_bank_off_q <= ahb_hwdata[15:12];
       end
       if (wr_gen_size_q) begin
         gen_size_q <= ahb_hwdata[15:0];
@@ -522,4 +526,7 @@ module lenham_regs (
   assign bank_cfg_live_thr = cfg_live_thr_q;
   assign bank_cfg_gen_size = cfg_gen_size_q;
 
+  // Per-bank prediction disable, taken by the prediction merge unregistered
+  assign bank_off = ctrl_bank_off_q;
+
 endmodule
diff --git a/tb/dbp_model_pkg.sv b/tb/dbp_model_pkg.sv
index cec3076..1683a8d 100644
--- a/tb/dbp_model_pkg.sv
+++ b/tb/dbp_model_pkg.sv
@@ -15,6 +15,7 @@ package dbp_model_pkg;
   localparam longint CLEAR_CYCLES   = 128;
   localparam longint SWAP_MARGIN    = 32;
   localparam longint ORDER_SLACK    = 3;
+  localparam longint CTRL_WINDOW    = 8;     // a CTRL write applies to requests accepted this many cycles after it
 
   // Event counter numbers
   localparam int EV_REQUESTS       = 0;
@@ -132,6 +133,11 @@ package dbp_model_pkg;
     int     k;
   } event_t;
 
+  typedef struct {
+    longint      t;
+    logic [3:0]  value;
+  } bank_off_write_t;
+
   typedef struct {
     int          bank;
     logic [11:0] sig;
@@ -153,6 +159,7 @@ package dbp_model_pkg;
     int          dead_thr;
     int          live_thr;
     int          gen_size;
+    logic [3:0]  bank_off;
     bit          err_mismatch;
     bit          err_overflow;
     int          count_mismatch;
@@ -197,6 +204,13 @@ package dbp_model_pkg;
     // Notices in arrival order
     notice_t     notices[$];
 
+    // BANK_OFF: the value that every request still to be judged sees, and
+    // the writes within reach of those requests
+    logic [3:0]      bank_off_base;
+    bank_off_write_t bank_off_writes[$];
+    longint          off_masked;
+    longint          off_either;
+
     // Rows touched, for the end-of-run comparison
     bit          touched_ctr[BANKS][256];
     bit          touched_sig[BANKS][512];
@@ -213,6 +227,8 @@ package dbp_model_pkg;
       checks_trained = 0;
       checks_range   = 0;
       lanes_skipped  = 0;
+      off_masked     = 0;
+      off_either     = 0;
       reset();
     endfunction
 
@@ -224,6 +240,9 @@ package dbp_model_pkg;
       dead_thr       = 12;
       live_thr       = 3;
       gen_size       = 1024;
+      bank_off       = 4'd0;
+      bank_off_base  = 4'd0;
+      bank_off_writes.delete();
       err_mismatch   = 1'b0;
       err_overflow   = 1'b0;
       count_mismatch = 0;
@@ -287,14 +306,91 @@ package dbp_model_pkg;
     // ------------------------------------------------------------------------
     // Registers
     // ------------------------------------------------------------------------
-    function void write_ctrl(logic [31:0] data);
+    // t is the edge that ends the write's data phase
+    function void write_ctrl(logic [31:0] data, longint t = 0);
+      bank_off_write_t w;
+
       enable   = data[0];
       dead_thr = int'(data[7:4]);
       live_thr = int'(data[11:8]);
+      if (data[15:12] != bank_off) begin
+        w.t     = t;
+        w.value = data[15:12];
+        bank_off_writes.push_back(w);
+      end
+      bank_off = data[15:12];
     endfunction
 
     function logic [31:0] ctrl_word();
-      return {20'd0, 4'(live_thr), 4'(dead_thr), 3'd0, enable};
+      return {16'd0, bank_off, 4'(live_thr), 4'(dead_thr), 3'd0, enable};
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // BANK_OFF: a write applies to every request accepted CTRL_WINDOW or more
+    // cycles after the end of its data phase; a request in flight at the end
+    // of the data phase, or accepted fewer cycles after it, may see either
+    // value; a request whose prediction has left by then sees the old one.
+    // Requests are judged in acceptance order.
+    // ------------------------------------------------------------------------
+    function void bank_off_states(int b, longint accept, output bit may_on, output bit may_off);
+      while (bank_off_writes.size() > 0 && bank_off_writes[0].t <= accept - CTRL_WINDOW) begin
+        bank_off_base = bank_off_writes[0].value;
+        void'(bank_off_writes.pop_front());
+      end
+      may_on  = !bank_off_base[b];
+      may_off = bank_off_base[b];
+      foreach (bank_off_writes[i]) begin
+        if (bank_off_writes[i].t >= accept + CTRL_WINDOW) begin
+          break;
+        end
+        may_on  |= !bank_off_writes[i].value[b];
+        may_off |= bank_off_writes[i].value[b];
+      end
+    endfunction
+
+    // Codes allowed at the port: the bank's own, or 0 where the bank is off
+    function bit [3:0] port_codes(lookup_t look, longint accept);
+      bit       may_on;
+      bit       may_off;
+      bit [3:0] codes;
+
+      bank_off_states(look.bank, accept, may_on, may_off);
+      codes = may_on ? look.codes : 4'b0000;
+      if (may_off) begin
+        codes[0] = 1'b1;
+        if (!may_on && look.codes[0] == 1'b0) begin
+          off_masked++;
+        end
+      end
+      if (may_on && may_off) begin
+        off_either++;
+      end
+      return codes;
+    endfunction
+
+    // The bank's event counters count its own code, which a port code of 0
+    // from a bank that may be off does not tell: then any code of the lookup
+    function void count_bank_code(lookup_t look, logic [1:0] port_code, longint accept, longint t);
+      bit may_on;
+      bit may_off;
+      int kinds;
+
+      bank_off_states(look.bank, accept, may_on, may_off);
+      kinds = look.codes[0] + look.codes[1] + look.codes[2];
+      if (port_code != 2'd0 || !may_off || kinds == 1) begin
+        count_code(look.bank, (port_code != 2'd0 || !may_off) ? port_code :
+                              (look.codes[2] ? 2'd2 : (look.codes[1] ? 2'd1 : 2'd0)), t);
+        return;
+      end
+      if (look.codes[2]) begin
+        ev_hi[look.bank][EV_DEAD]++;
+      end
+      if (look.codes[1]) begin
+        ev_hi[look.bank][EV_LIVE]++;
+      end
+      if (look.codes[0]) begin
+        ev_hi[look.bank][EV_NOPRED]++;
+      end
     endfunction
 
     // A new size with fills already counted leaves the swap point unknown
diff --git a/tb/lenham_dbp_tb.sv b/tb/lenham_dbp_tb.sv
index d00b335..7d694b8 100644
--- a/tb/lenham_dbp_tb.sv
+++ b/tb/lenham_dbp_tb.sv
@@ -650,6 +650,7 @@ module lenham_dbp_tb;
     outstanding_t p;
     longint       latency;
     bit           waiting;
+    bit [3:0]     allowed;
 
     // Predictions in acceptance order
     if (pred_valid === 1'b1) begin
@@ -671,9 +672,10 @@ module lenham_dbp_tb;
         if (pred_tag !== p.tag) begin
           fail($sformatf("prediction tag %0d, expected %0d", pred_tag, p.tag));
         end
-        if (!p.look.codes[pred_code]) begin
-          fail($sformatf("bank %0d sig 0x%03h code %0d, counter %0d..%0d allows codes %b (accepted cycle %0d)",
-                         p.look.bank, p.look.sig, pred_code, p.look.lo, p.look.hi, p.look.codes, p.accept));
+        allowed = model.port_codes(p.look, p.accept);
+        if (!allowed[pred_code]) begin
+          fail($sformatf("bank %0d sig 0x%03h code %0d, counter %0d..%0d and BANK_OFF allow codes %b (accepted cycle %0d)",
+                         p.look.bank, p.look.sig, pred_code, p.look.lo, p.look.hi, allowed, p.accept));
         end
         if (p.req.want_exact) begin
           exact_wanted++;
@@ -682,7 +684,7 @@ module lenham_dbp_tb;
                            p.look.lo, p.look.hi));
           end
         end
-        model.count_code(p.look.bank, pred_code, cycle);
+        model.count_bank_code(p.look, pred_code, p.accept, cycle);
         code_seen[p.look.bank][pred_code]++;
         pred_checks++;
       end
@@ -1159,9 +1161,10 @@ module lenham_dbp_tb;
     end
   endtask
 
+  // The data phase ends at the edge after the negedge at which reg_write returns
   task automatic write_ctrl(logic [31:0] value);
     reg_write(REG_CTRL, value);
-    model.write_ctrl(value);
+    model.write_ctrl(value, cycle + 1);
   endtask
 
   task automatic read_event(int b, int k, output logic [31:0] value, output int waits);
@@ -3324,12 +3327,286 @@ module lenham_dbp_tb;
           "pipe_reset":  test_pipe_reset();
           "drain_sig":   test_drain_sig();
           "inop_window": test_inop_window();
+          "bank_off_traffic":  test_bank_off_traffic();
+          "bank_off_window":   test_bank_off_window();
+          "bank_off_regs":     test_bank_off_regs();
+          "bank_off_training": test_bank_off_training();
           default:       fail($sformatf("unknown test %s in +then", name));
         endcase
       end
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // CTRL.BANK_OFF: per-bank prediction disable
+  // --------------------------------------------------------------------------
+  localparam logic [31:0] CTRL_DEAD_AT_8 = 32'h0000_0381;   // counters at their initial 8 predict dead
+  localparam logic [31:0] CTRL_LIVE_AT_8 = 32'h0000_08F1;   // counters at 8 predict live
+  localparam int          OFF_REACH      = 10;              // request offsets from the write, each side
+  localparam int          OFF_LEAD       = 14;              // cycles from the plan to the end of the write
+  localparam int          OFF_PHASE      = 300;             // cycles a bank stays off in traffic
+
+  longint off_window_checks;
+  longint off_lookups;
+
+  task automatic write_bank_off(logic [3:0] off);
+    logic [31:0] word;
+
+    word        = model.ctrl_word();
+    word[15:12] = off;
+    write_ctrl(word);
+  endtask
+
+  // A request whose counter and sampler key no update has touched: its code is exact
+  function automatic void queue_quiet_request(int b, longint at);
+    logic [39:0] addr;
+
+    addr = quiet_line(b);
+    queue_request(addr, pc_for(addr, 12'h800 + 12'($urandom() % 1024), 4'($urandom())), at, 1'b1);
+    off_lookups++;
+  endfunction
+
+  // A lookup in every bank, 8 cycles after the last CTRL write
+  task automatic lookup_every_bank();
+    wait_cycles(CTRL_WINDOW);
+    for (int b = 0; b < BANKS; b++) begin
+      queue_quiet_request(b, 0);
+    end
+    wait_drained();
+  endtask
+
+  // Each bank off in turn under spread traffic, then all four, then ENABLE 0
+  task automatic test_bank_off_traffic();
+    longint masked;
+
+    watchdog_cycles = cycle + 30000;
+    start_run(8);
+    write_ctrl(CTRL_DEAD_AT_8);
+    req_mode = MODE_SPREAD;
+    ntc_mode = MODE_SPREAD;
+    wait_cycles(400);
+    for (int b = 0; b <= BANKS; b++) begin
+      masked = model.off_masked;
+      write_bank_off((b < BANKS) ? 4'(1 << b) : 4'hF);
+      wait_cycles(OFF_PHASE);
+      write_bank_off(4'h0);
+      wait_cycles(OFF_PHASE / 2);
+      $display("INFO %s off for %0d cycles in traffic: %0d predictions masked",
+               (b < BANKS) ? $sformatf("bank %0d", b) : "all banks", OFF_PHASE, model.off_masked - masked);
+      if (model.off_masked - masked < OFF_PHASE / 16) begin
+        fail($sformatf("only %0d predictions masked while BANK_OFF was set", model.off_masked - masked));
+      end
+    end
+
+    // ENABLE at 0 with BANK_OFF set: no prediction anywhere
+    req_mode = MODE_OFF;
+    wait_drained();
+    write_ctrl(32'h0000_F380);
+    req_mode = MODE_SPREAD;
+    wait_cycles(OFF_PHASE / 2);
+    req_mode = MODE_OFF;
+    wait_drained();
+    write_ctrl(32'h0000_5380);
+    lookup_every_bank();
+    write_ctrl(CTRL_DEAD_AT_8);
+    req_mode = MODE_SPREAD;
+    wait_cycles(OFF_PHASE);
+    final_checks(8);
+    $display("CHECKED BANK_OFF in traffic: %0d predictions masked, %0d in a write's window", model.off_masked,
+             model.off_either);
+  endtask
+
+  // One write of BANK_OFF bit b whose data phase ends k cycles before the
+  // acceptance of a request to bank b, beside requests to two other banks
+  task automatic off_write_around(int b, bit set, int k, output bit saw_new);
+    longint     e_plan;
+    longint     accept;
+    logic [1:0] code;
+    logic       valid;
+
+    write_bank_off(set ? 4'h0 : 4'(1 << b));
+    wait_drained();
+    e_plan = cycle + OFF_LEAD;
+    accept = e_plan + k;
+    queue_quiet_request((b + 1) % BANKS, accept - 1);
+    queue_quiet_request(b, accept);
+    queue_quiet_request((b + 3) % BANKS, accept + 1);
+    fork
+      begin
+        wait_until(accept + PRED_LATENCY);
+        valid = pred_valid;
+        code  = pred_code;
+      end
+      begin
+        wait_cycles(OFF_LEAD - 3);
+        write_bank_off(set ? 4'(1 << b) : 4'h0);
+        if (cycle + 1 != e_plan) begin
+          fail($sformatf("BANK_OFF write ended at edge %0d, planned %0d", cycle + 1, e_plan));
+        end
+      end
+    join
+    if (valid !== 1'b1 || (code !== 2'd0 && code !== 2'd2)) begin
+      fail($sformatf("bank %0d request accepted at edge %0d: pred_valid %b code %0d in cycle %0d, expected 0 or 2",
+                     b, accept, valid, code, accept + PRED_LATENCY));
+    end
+    saw_new = set ? (code == 2'd0) : (code == 2'd2);
+    off_window_checks++;
+    if (k >= CTRL_WINDOW && !saw_new) begin
+      fail($sformatf("bank %0d request accepted %0d cycles after a BANK_OFF write saw the old value", b, k));
+    end
+    if (k <= -CTRL_WINDOW && saw_new) begin
+      fail($sformatf("bank %0d request accepted %0d cycles before a BANK_OFF write, its prediction out before the write ended, saw the new value",
+                     b, -k));
+    end
+    wait_drained();
+  endtask
+
+  // A write in each cycle from OFF_REACH before to OFF_REACH after a request
+  task automatic test_bank_off_window();
+    string seen;
+    bit    saw_new;
+
+    watchdog_cycles = cycle + 30000;
+    start_run(8);
+    write_ctrl(CTRL_DEAD_AT_8);
+    for (int b = 0; b < BANKS; b++) begin
+      for (int set = 1; set >= 0; set--) begin
+        seen = "";
+        for (int k = -OFF_REACH; k <= OFF_REACH; k++) begin
+          off_write_around(b, set[0], k, saw_new);
+          seen = {seen, saw_new ? "n" : "o"};
+        end
+        $display("CHECKED BANK_OFF bank %0d %s, requests accepted %0d..%0d cycles after the write's data phase: %s (o old, n new)",
+                 b, set ? "set" : "cleared", -OFF_REACH, OFF_REACH, seen);
+      end
+    end
+    write_bank_off(4'h0);
+    final_checks(4);
+    $display("CHECKED BANK_OFF window: %0d writes around a request, the new value from %0d cycles on, the old one up to %0d cycles before",
+             off_window_checks, CTRL_WINDOW, CTRL_WINDOW);
+  endtask
+
+  // Reset value, read-back, each bank's mask on both code bits, ENABLE 0, reset while set
+  task automatic test_bank_off_regs();
+    logic [31:0] word;
+    logic [31:0] data;
+    longint      masked;
+
+    watchdog_cycles = cycle + 20000;
+    off_lookups     = 0;
+    start_run(8);
+    reg_expect(REG_CTRL, 32'h0000_03C0, 32'hFFFF_FFFF, "CTRL after reset (BANK_OFF 0)");
+    for (int v = 0; v < 16; v++) begin
+      word = {16'($urandom()), 4'(v), 4'($urandom()), 4'($urandom()), 3'($urandom()), 1'($urandom())};
+      write_ctrl(word);
+      reg_expect(REG_CTRL, word & 32'h0000_FFF1, 32'hFFFF_FFFF, $sformatf("CTRL with BANK_OFF %0d", v));
+    end
+    pipelined_write_read(REG_CTRL, 32'h0000_A381, REG_CTRL, data);
+    model.write_ctrl(32'h0000_A381, cycle);
+    register_checks++;
+    if (data !== 32'h0000_A381) begin
+      fail($sformatf("pipelined read of CTRL after its write: 0x%08h, expected 0x0000a381", data));
+    end
+
+    // Each bank off alone, at a dead and a live code; then none, all, and ENABLE 0
+    masked = model.off_masked;
+    for (int c = 0; c < 2; c++) begin
+      write_ctrl((c == 0) ? CTRL_DEAD_AT_8 : CTRL_LIVE_AT_8);
+      for (int b = 0; b < BANKS; b++) begin
+        write_bank_off(4'(1 << b));
+        lookup_every_bank();
+      end
+      write_bank_off(4'h0);
+      lookup_every_bank();
+      write_bank_off(4'hF);
+      lookup_every_bank();
+    end
+    write_ctrl(32'h0000_F380);
+    lookup_every_bank();
+    write_ctrl(32'h0000_6380);
+    lookup_every_bank();
+    if (model.off_masked - masked != 16) begin
+      fail($sformatf("%0d lookups masked, expected 16", model.off_masked - masked));
+    end
+
+    // A reset returns BANK_OFF to 0
+    write_ctrl(32'h0000_F381);
+    lookup_every_bank();
+    apply_reset(8);
+    wait_ready();
+    reg_expect(REG_CTRL, 32'h0000_03C0, 32'hFFFF_FFFF, "CTRL after a reset with BANK_OFF set");
+    write_ctrl(CTRL_DEAD_AT_8);
+    lookup_every_bank();
+    final_checks(4);
+    $display("CHECKED BANK_OFF registers: %0d exact lookups, %0d masked", off_lookups, model.off_masked);
+  endtask
+
+  // Notices and sampler hits train banks 1 and 3 while they are off
+  task automatic off_train_up(int b, logic [11:0] sig, int count, int first_entry);
+    for (int i = 0; i < count; i++) begin
+      queue_fill(b, 11'(first_entry + i), line_at(b, 32'h0003_0000 + 32'(first_entry + i)), sig, 0);
+      queue_evict(b, 11'(first_entry + i), 0);
+    end
+  endtask
+
+  task automatic off_lookups_trained(logic [11:0] dead_sig, logic [11:0] live_sig);
+    wait_cycles(CTRL_WINDOW);
+    for (int b = 0; b < BANKS; b++) begin
+      queue_lookup(b, dead_sig + 12'(b), 1'b1);
+      queue_lookup(b, live_sig + 12'(b), 1'b1);
+    end
+    wait_drained();
+  endtask
+
+  task automatic test_bank_off_training();
+    logic [39:0] hit_line[BANKS];
+    longint      masked;
+
+    watchdog_cycles = cycle + 30000;
+    start_run(8);
+    write_ctrl(32'h0000_A3C1);
+    for (int b = 0; b < BANKS; b++) begin
+      hit_line[b] = quiet_line(b);
+      queue_fill(b, 11'd900, hit_line[b], 12'h7FF, 0);
+      off_train_up(b, 12'h0E0 + 12'(b), 12, 100);
+    end
+    settle();
+    for (int i = 0; i < 10; i++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        queue_request(hit_line[b], pc_for(hit_line[b], 12'h0F0 + 12'(b), 4'h0), cycle + 4 * (i * BANKS + b), 1'b0);
+      end
+    end
+    wait_drained();
+    settle();
+    checkpoint_all();
+
+    masked = model.off_masked;
+    off_lookups_trained(12'h0E0, 12'h0F0);
+    $display("INFO banks 1 and 3 off after training: %0d of 8 trained lookups masked", model.off_masked - masked);
+    if (model.off_masked - masked != 4) begin
+      fail($sformatf("%0d trained lookups masked, expected 4", model.off_masked - masked));
+    end
+    write_bank_off(4'h0);
+    code_seen_clear();
+    off_lookups_trained(12'h0E0, 12'h0F0);
+    for (int b = 0; b < BANKS; b++) begin
+      if (code_seen[b][2] != 1 || code_seen[b][1] != 1) begin
+        fail($sformatf("bank %0d after BANK_OFF cleared: %0d dead and %0d live predictions, expected 1 and 1", b,
+                       code_seen[b][2], code_seen[b][1]));
+      end
+    end
+    final_checks(8);
+    $display("CHECKED BANK_OFF training: banks 1 and 3 trained while off (12 increments, 10 sampler hits each) predict dead and live once cleared");
+  endtask
+
+  function automatic void code_seen_clear();
+    for (int b = 0; b < BANKS; b++) begin
+      for (int c = 0; c < 4; c++) begin
+        code_seen[b][c] = 0;
+      end
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -3452,6 +3729,10 @@ module lenham_dbp_tb;
       "gen_sampler":   test_gen_sampler();
       "pipe_reset":    test_pipe_reset();
       "drain_sig":     test_drain_sig();
+      "bank_off_traffic":  test_bank_off_traffic();
+      "bank_off_window":   test_bank_off_window();
+      "bank_off_regs":     test_bank_off_regs();
+      "bank_off_training": test_bank_off_training();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     run_then_tests();
