# ==============================================================================
# engines.patch : mend of the bank's counter and signature engines
# ==============================================================================
#
# For patch -p1 from the project root: tools/eco.mk applies it to the copy
# build/eco/tree right after eco/bank_off.patch, so every product's copy
# carries it (plan section 24).
#
# rtl/bank/dbp_counter_engine.sv, rtl/bank/dbp_signature_engine.sv: a debug
# read that an initialisation cancels while it is in flight (picked or
# issued, before dbg_done) is pending again and is issued after the
# initialisation, so the AHB-Lite read completes (plan section 11).
#
# rtl/bank/dbp_counter_engine.sv: the starvation guard's wait is counted by
# each read that can't be dropped, an increment from its entry into the
# increment queue and a debug read from dbg_start, until its macro read is
# issued; decrements and write-backs no longer restart it. While the oldest
# such read has waited 16 cycles, a decrement takes no free write-buffer slot
# and reopens no slot whose write-back is in flight (plan section 6).
#
# tb/lenham_dbp_tb.sv: the bench tests dbg_init and stream_visible (test
# note section 7.17).

--- a/rtl/bank/dbp_counter_engine.sv
+++ b/rtl/bank/dbp_counter_engine.sv
@@ -138,9 +138,16 @@
 
   // debug and arbitration
   logic                dbg_pend_q;
+  logic                dbg_fly_q;
   logic [7:0]          dbg_row_q;
   logic                turn_read_q;
-  logic [4:0]          wait_count_q;
+
+  // starvation: the wait of each increment, the debug read and the prepared
+  // read, in cycles, saturating at WAIT_MAX
+  logic [4:0]          incq_age_q [INC_DEPTH];
+  logic [4:0]          dbg_age_q;
+  logic [4:0]          op_age_q;
+  logic                wait_hold;
 
   // --------------------------------------------------------------------------
   // Macro pins: the request read wins, else the prepared access
@@ -246,14 +253,23 @@
       end
     end
 
+    // While a read that can't be dropped starves (wait_hold), a decrement
+    // takes no free slot and reopens no slot whose write-back is in flight:
+    // it merges only into an entry that is dirty and not being written, or
+    // into the increment that merges in the same cycle, and is dropped
+    // otherwise. Every write-back then frees its slot for the increments.
     dec_target = '0;
     dec_drop   = 1'b0;
     if (dec_valid_q) begin
       if (|dec_match) begin
-        dec_target = dec_match;
+        if (wait_hold && |(dec_match & (wb_free | wb_inop_q) & ~inc_target)) begin
+          dec_drop = 1'b1;
+        end else begin
+          dec_target = dec_match;
+        end
       end else if (dec_same) begin
         dec_target = inc_target;
-      end else if (|dec_alloc) begin
+      end else if (!wait_hold && |dec_alloc) begin
         dec_target = dec_alloc;
       end else begin
         dec_drop = 1'b1;
@@ -524,26 +540,29 @@
   end
 
   // --------------------------------------------------------------------------
-  // Debug request and starvation count
+  // Debug request
   // --------------------------------------------------------------------------
-  logic need_port;
-
-  assign need_port = incq_count_q != 3'd0 || dbg_pend_q || (op_valid_q && op_kind_q != OP_WRITE);
-
+  // A debug read is pending from dbg_start until it is picked, and in flight
+  // from the pick until dbg_done. An initialisation that begins while it is
+  // in flight overwrites the prepared access and empties the read return
+  // pipeline, so the read is pending again and is picked after the
+  // initialisation.
   always_ff @(posedge mesh_clk) begin
     if (!mesh_rst_n) begin
-      dbg_pend_q   <= 1'b0;
-      wait_count_q <= '0;
+      dbg_pend_q <= 1'b0;
+      dbg_fly_q  <= 1'b0;
     end else begin
       if (dbg_start) begin
         dbg_pend_q <= 1'b1;
       end else if (pick_dbg) begin
         dbg_pend_q <= 1'b0;
+      end else if (dbg_fly_q && init_write && !dbg_done) begin
+        dbg_pend_q <= 1'b1;
       end
-      if (!need_port || op_fire) begin
-        wait_count_q <= '0;
-      end else if (wait_count_q != WAIT_MAX) begin
-        wait_count_q <= wait_count_q + 5'd1;
+      if (pick_dbg) begin
+        dbg_fly_q <= 1'b1;
+      end else if (dbg_done || init_write) begin
+        dbg_fly_q <= 1'b0;
       end
     end
   end
@@ -554,7 +573,55 @@
     end
   end
 
-  assign wait_long = wait_count_q == WAIT_MAX;
+  // --------------------------------------------------------------------------
+  // Starvation wait
+  // --------------------------------------------------------------------------
+  // Each read that can't be dropped counts its own wait: an increment from
+  // the cycle after it enters the increment queue, a debug read from the
+  // cycle after dbg_start, through the prepared access register, until the
+  // cycle in which its macro read is issued. Decrements and write-backs
+  // neither count nor restart a wait. An initialisation holds every wait at
+  // 0. wait_long is high while the oldest such read has waited WAIT_MAX
+  // cycles or more, which is while any has.
+  function automatic logic [4:0] age_step(input logic [4:0] age);
+    return (age == WAIT_MAX) ? WAIT_MAX : age + 5'd1;
+  endfunction
+
+  always_ff @(posedge mesh_clk) begin
+    if (!mesh_rst_n || init_write) begin
+      for (int i = 0; i < INC_DEPTH; i++) begin
+        incq_age_q[i] <= '0;
+      end
+      dbg_age_q <= '0;
+      op_age_q  <= '0;
+    end else begin
+      for (int i = 0; i < INC_DEPTH; i++) begin
+        if (inc_push && incq_tail_q == 2'(i)) begin
+          incq_age_q[i] <= '0;
+        end else begin
+          incq_age_q[i] <= age_step(incq_age_q[i]);
+        end
+      end
+      if (dbg_start) begin
+        dbg_age_q <= '0;
+      end else if (dbg_pend_q) begin
+        dbg_age_q <= age_step(dbg_age_q);
+      end
+      if (pick_inc) begin
+        op_age_q <= age_step(incq_age_q[incq_head_q]);
+      end else if (pick_dbg) begin
+        op_age_q <= age_step(dbg_age_q);
+      end else if (op_valid_q && !op_fire) begin
+        op_age_q <= age_step(op_age_q);
+      end
+    end
+  end
+
+  assign wait_hold = (op_valid_q && (op_kind_q == OP_INC || op_kind_q == OP_DEBUG) && op_age_q == WAIT_MAX) ||
+                     (incq_count_q != 3'd0 && incq_age_q[incq_head_q] == WAIT_MAX) ||
+                     (dbg_pend_q && dbg_age_q == WAIT_MAX);
+
+  assign wait_long = wait_hold;
 
   assign idle = !op_valid_q && !rt1_valid_q && !rt2_valid_q && !dec_valid_q && !dbg_pend_q &&
                 incq_count_q == 3'd0 && !(|wb_dirty_q) && !(|wb_inop_q) && !(|wb_resv_q);
--- a/rtl/bank/dbp_signature_engine.sv
+++ b/rtl/bank/dbp_signature_engine.sv
@@ -86,6 +86,7 @@
   logic [63:0] sl_data_q;
 
   logic        dbg_pend_q;
+  logic        dbg_fly_q;
   logic        dbg_ram_q;
   logic [7:0]  dbg_row_q;
 
@@ -125,6 +126,7 @@
       sa_valid_q <= 1'b0;
       sm_valid_q <= 1'b0;
       dbg_pend_q <= 1'b0;
+      dbg_fly_q  <= 1'b0;
     end else begin
       sr_read_q <= '0;
       if (issue_dbg) begin
@@ -134,10 +136,21 @@
       end
       sa_valid_q <= |sr_read_q && !init_write;
       sm_valid_q <= sa_valid_q && !init_write;
+      // A debug read is in flight from its issue until dbg_done. An
+      // initialisation that begins while it is in flight empties the read
+      // pipeline, so the read is pending again and is issued after the
+      // initialisation.
       if (dbg_start) begin
         dbg_pend_q <= 1'b1;
       end else if (issue_dbg) begin
         dbg_pend_q <= 1'b0;
+      end else if (dbg_fly_q && init_write && !dbg_done) begin
+        dbg_pend_q <= 1'b1;
+      end
+      if (issue_dbg) begin
+        dbg_fly_q <= 1'b1;
+      end else if (dbg_done || init_write) begin
+        dbg_fly_q <= 1'b0;
       end
     end
   end
--- a/tb/lenham_dbp_tb.sv
+++ b/tb/lenham_dbp_tb.sv
@@ -3331,6 +3331,8 @@
           "bank_off_window":   test_bank_off_window();
           "bank_off_regs":     test_bank_off_regs();
           "bank_off_training": test_bank_off_training();
+          "dbg_init":          test_dbg_init();
+          "stream_visible":    test_stream_visible();
           default:       fail($sformatf("unknown test %s in +then", name));
         endcase
       end
@@ -3608,6 +3610,626 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Debug reads at the start of an initialisation (Lenham-DBP plan, section
+  // 11, AHB-Lite row; interface specification, section 8.2)
+  // --------------------------------------------------------------------------
+  // Edge R is the first edge at which mesh_rst_n is sampled high after a reset
+  // of the minimum 4 edges; edge P is the first edge at which the port samples
+  // tst_mbist_mode low after a memory test run from function. A read of
+  // DBG_DATA_LO sampled at R (DBG_SEL at its reset value), at R+1 (DBG_SEL
+  // written at R) or at P+1, P+2 or P+3 meets the initialisation that follows.
+  // Each must complete within DBG_INIT_WAITS wait states with the row as the
+  // macro holds it. The test sends no notice, so before each reset every row
+  // holds its initial value and a read returns that value, whether it is
+  // served before or after the initialisation writes its row. After a memory
+  // test, row 255 of the 256-row macros holds the last row that the March
+  // test read, which is also the macro's read-data register: a read served
+  // before the initialisation writes the row returns it.
+  localparam int          DBG_INIT_WAITS     = 300;                      // a read that meets an initialisation waits for its end
+  localparam int          DBG_INIT_RESET     = 4;                        // reset edges, the interface minimum
+  localparam logic [63:0] INIT_COUNTER_ROW   = 64'h8888_8888_8888_8888;  // every counter at 4'd8
+  localparam logic [63:0] INIT_SIGNATURE_ROW = 64'd0;                    // every lane invalid
+  localparam int          DBG_TEST_ROW       = 255;                      // the March test's last row read
+
+  // Reads sampled at R+1: bank, macro and row written into DBG_SEL at R
+  localparam int DBG_SELECTS = 6;
+  localparam int DBG_SEL_BANK [DBG_SELECTS] = '{1, 2, 3, 0, 3, 2};
+  localparam int DBG_SEL_MACRO[DBG_SELECTS] = '{0, 1, 2, 1, 0, 2};
+  localparam int DBG_SEL_ROW  [DBG_SELECTS] = '{17, 200, 255, 0, 128, 64};
+
+  // Reads after a memory test: bank, macro and edge P+k of the read
+  localparam int DBG_TESTS = 6;
+  localparam int DBG_TEST_BANK [DBG_TESTS] = '{1, 2, 3, 0, 1, 2};
+  localparam int DBG_TEST_MACRO[DBG_TESTS] = '{0, 1, 2, 0, 2, 1};
+  localparam int DBG_TEST_EDGE [DBG_TESTS] = '{2, 2, 2, 1, 1, 3};
+
+  int     dbg_init_reads;
+  int     dbg_init_complete;
+  int     dbg_init_rows;
+  int     dbg_init_held;
+  int     dbg_init_waits_min;
+  int     dbg_init_waits_max;
+
+  // Data phase of a DBG_DATA_LO read, from the negedge after its address
+  // edge: bounded at DBG_INIT_WAITS wait states. From cycle release_at on,
+  // credits and req_ready may rise again after a memory test.
+  task automatic dbg_init_data(longint release_at, output logic [31:0] low, output int waits, output bit complete);
+    ahb_idle();
+    ahb_in_data = 1'b1;
+    waits       = 0;
+    complete    = 1'b0;
+    low         = '0;
+    forever begin
+      if (cycle >= release_at) begin
+        credit_forbidden    = 1'b0;
+        req_ready_forbidden = 1'b0;
+      end
+      if (ahb_hreadyout === 1'b1) begin
+        low      = ahb_hrdata;
+        complete = ahb_hresp === 1'b0;
+        break;
+      end
+      if (ahb_hreadyout !== 1'b0) begin
+        fail($sformatf("debug read data phase: hreadyout %b", ahb_hreadyout));
+      end
+      if (waits == DBG_INIT_WAITS) begin
+        break;
+      end
+      waits++;
+      @(negedge mesh_clk);
+    end
+    ahb_in_data = 1'b0;
+    ahb_transfers++;
+  endtask
+
+  // Completion, wait states and the row of one read; held is the row that
+  // the macro held before the initialisation, model 1 where the model holds
+  // the row
+  task automatic dbg_init_judge(string edge_name, int b, int m, int row, logic [31:0] low, int waits, bit complete,
+                                int waits_min, logic [63:0] held, bit model_rows);
+    logic [31:0] high;
+    logic [63:0] value;
+    logic [63:0] initial_row;
+    int          high_waits;
+    string       what;
+    string       why;
+
+    what = $sformatf("debug read of bank %0d macro %0d row %0d sampled at %s", b, m, row, edge_name);
+    dbg_init_reads++;
+    if (!complete) begin
+      if (ahb_hreadyout !== 1'b1) begin
+        $display("INFO %s: no response within %0d wait states", what, DBG_INIT_WAITS);
+        fail($sformatf("%s: ahb_hreadyout still low after %0d wait states", what, DBG_INIT_WAITS));
+      end else begin
+        $display("INFO %s: ERROR response after %0d wait states", what, waits);
+        fail($sformatf("%s: ERROR response after %0d wait states", what, waits));
+      end
+      return;
+    end
+    dbg_init_complete++;
+    read_count[CLASS_DEBUG]++;
+    if (waits < read_waits_min[CLASS_DEBUG]) begin
+      read_waits_min[CLASS_DEBUG] = waits;
+    end
+    if (waits > read_waits_max[CLASS_DEBUG]) begin
+      read_waits_max[CLASS_DEBUG] = waits;
+    end
+    if (waits < dbg_init_waits_min) begin
+      dbg_init_waits_min = waits;
+    end
+    if (waits > dbg_init_waits_max) begin
+      dbg_init_waits_max = waits;
+    end
+    if (waits < waits_min) begin
+      fail($sformatf("%s: %0d wait states, expected at least %0d", what, waits, waits_min));
+    end
+
+    reg_read(REG_DBG_DATA_HI, high, high_waits);
+    value       = {high, low};
+    initial_row = (m == 0) ? INIT_COUNTER_ROW : INIT_SIGNATURE_ROW;
+    row_checks++;
+    $display("INFO %s: %0d wait states, row 0x%016h", what, waits, value);
+    if (value === initial_row || value === held) begin
+      dbg_init_rows++;
+      if (value !== initial_row) begin
+        dbg_init_held++;
+      end
+    end else begin
+      fail($sformatf("%s read 0x%016h, expected 0x%016h (initialised) or 0x%016h (held before)", what, value,
+                     initial_row, held));
+    end
+    if (model_rows) begin
+      if (m == 0 && !model.check_counter_row(b, row, value, cycle, why)) begin
+        fail({what, ": ", why});
+      end
+      if (m != 0 && !model.check_signature_row(b, m - 1, row, value, cycle, why)) begin
+        fail({what, ": ", why});
+      end
+    end
+  endtask
+
+  // A read that never ended holds the bus: a reset of its own abandons it
+  task automatic dbg_init_recover();
+    reset_left = DBG_INIT_RESET;
+    @(posedge mesh_rst_n);
+    wait_ready();
+  endtask
+
+  // Read sampled at R, DBG_SEL at its reset value: bank 0's counter row 0
+  task automatic dbg_read_at_reset();
+    logic [31:0] low;
+    int          waits;
+    bit          complete;
+
+    wait (!xfer_go);
+    reset_left = DBG_INIT_RESET;
+    @(posedge mesh_rst_n);
+    ahb_address(1'b0, REG_DBG_DATA_LO, 3'b010);           // sampled at R
+    @(negedge mesh_clk);
+    dbg_init_data(0, low, waits, complete);
+    dbg_init_judge("R", 0, 0, 0, low, waits, complete, DEBUG_READ_WAITS_MIN, INIT_COUNTER_ROW, 1'b1);
+    if (complete) begin
+      wait_ready();
+    end else begin
+      dbg_init_recover();
+    end
+  endtask
+
+  // DBG_SEL written at R, read sampled at R+1, in the write's data phase
+  task automatic dbg_read_after_select(int b, int m, int row);
+    logic [31:0] sel;
+    logic [31:0] low;
+    int          waits;
+    bit          complete;
+
+    sel = {16'd0, 8'(row), 3'd0, 3'(m), 2'(b)};
+    wait (!xfer_go);
+    reset_left = DBG_INIT_RESET;
+    @(posedge mesh_rst_n);
+    ahb_address(1'b1, REG_DBG_SEL, 3'b010);               // sampled at R
+    @(negedge mesh_clk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+      fail($sformatf("DBG_SEL write sampled at R: hreadyout %b hresp %b in its data phase", ahb_hreadyout,
+                     ahb_hresp));
+    end
+    account_transfer(1'b1, REG_DBG_SEL, 3'b010, sel, WRITE_WAITS, 1'b0, 1'b0);
+    ahb_transfers++;
+    ahb_hwdata = sel;
+    ahb_address(1'b0, REG_DBG_DATA_LO, 3'b010);           // sampled at R+1
+    @(negedge mesh_clk);
+    dbg_init_data(0, low, waits, complete);
+    dbg_init_judge("R+1", b, m, row, low, waits, complete, DEBUG_READ_WAITS_MIN,
+                   (m == 0) ? INIT_COUNTER_ROW : INIT_SIGNATURE_ROW, 1'b1);
+    if (complete) begin
+      wait_ready();
+    end else begin
+      dbg_init_recover();
+    end
+  endtask
+
+  // A memory test from function, DBG_SEL written, the pin lowered so that
+  // edge P samples it low, and a read sampled at P+k
+  task automatic dbg_read_after_test(int b, int m, int k);
+    logic [31:0] sel;
+    logic [31:0] low;
+    int          waits;
+    bit          complete;
+    longint      release_at;
+    longint      start;
+
+    sel            = {16'd0, 8'(DBG_TEST_ROW), 3'd0, 3'(m), 2'(b)};
+    tst_mbist_mode = 1'b1;
+    wait_cycles(16);
+    req_ready_forbidden = 1'b1;
+    credit_forbidden    = 1'b1;
+    wait_mbist_done();
+    if (tst_mbist_pass !== 1'b1) begin
+      fail("tst_mbist_pass low after a memory test with no fault");
+    end
+    reg_write(REG_DBG_SEL, sel);
+    @(negedge mesh_clk);
+    wipe_armed     = 1'b1;
+    tst_mbist_mode = 1'b0;                                // edge P samples it low
+    release_at     = cycle + 8;
+    repeat (k) @(negedge mesh_clk);
+    ahb_address(1'b0, REG_DBG_DATA_LO, 3'b010);           // sampled at P+k
+    @(negedge mesh_clk);
+    dbg_init_data(release_at, low, waits, complete);
+    dbg_init_judge($sformatf("P+%0d", k), b, m, DBG_TEST_ROW, low, waits, complete, DEBUG_TEST_WAITS_MIN,
+                   MARCH_LAST_ROW, 1'b0);
+    wait_until(release_at);
+    credit_forbidden    = 1'b0;
+    req_ready_forbidden = 1'b0;
+    if (!complete) begin
+      dbg_init_recover();
+      return;
+    end
+    start = cycle;
+    while (wipe_armed) begin
+      @(negedge mesh_clk);
+      if (cycle - start == READY_LIMIT) begin
+        fail($sformatf("req_ready not high within %0d cycles of the read after the memory test", READY_LIMIT));
+        dbg_init_recover();
+        return;
+      end
+    end
+  endtask
+
+  task automatic test_dbg_init();
+    watchdog_cycles    = cycle + 10000 + DBG_TESTS * 8000;
+    dbg_init_reads     = 0;
+    dbg_init_complete  = 0;
+    dbg_init_rows      = 0;
+    dbg_init_held      = 0;
+    dbg_init_waits_min = DBG_INIT_WAITS;
+    dbg_init_waits_max = 0;
+    start_run(DBG_INIT_RESET);
+    dbg_read_at_reset();
+    for (int i = 0; i < DBG_SELECTS; i++) begin
+      dbg_read_after_select(DBG_SEL_BANK[i], DBG_SEL_MACRO[i], DBG_SEL_ROW[i]);
+    end
+    for (int i = 0; i < DBG_TESTS; i++) begin
+      dbg_read_after_test(DBG_TEST_BANK[i], DBG_TEST_MACRO[i], DBG_TEST_EDGE[i]);
+    end
+    $display("CHECKED debug reads at the start of an initialisation: %0d (1 at R, %0d at R+1, %0d after a memory test at P+1 to P+3), %0d completed within %0d wait states (%0d..%0d), %0d with the row as the macro holds it (%0d the row held before the initialisation)",
+             dbg_init_reads, DBG_SELECTS, DBG_TESTS, dbg_init_complete, DBG_INIT_WAITS, dbg_init_waits_min,
+             dbg_init_waits_max, dbg_init_rows, dbg_init_held);
+    final_checks(4);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Notices under a request stream to one bank (interface specification,
+  // sections 4.1, 8.1 and 8.2)
+  // --------------------------------------------------------------------------
+  // GEN_SIZE 0; ENABLE 1, DEAD_THR 9, LIVE_THR 7. Entries 0 to N-1 of bank b
+  // are filled, entry e with signature {e / 8, 1'b0, e % 8}: counters 0 to 7
+  // of counter row e / 8, at 8. STREAM_OTHER_FILLS entries of every other
+  // bank are filled too, so that every sampler holds keys. Then a request to
+  // bank b is offered in the cycles of the rate's pattern, and an evict of the
+  // next valid entry of bank b whenever the sender holds a credit. Each
+  // request picks a filled entry and takes a signature among counters 8 to 15
+  // of its counter row, so that decrements and the evicts' increments write
+  // the same rows; a request that hits takes the entry's line, one that
+  // misses a line whose key no fill set. From 512 to about 530 cycles after
+  // each evict's acceptance a probe, a request with the evicted signature and
+  // a key that misses the sampler, must answer dead: counter 9 at DEAD_THR 9.
+  // The model judges every prediction as well.
+  //   +stream_hits=0      requests miss the sampler (default 1: all hit)
+  //   +stream_rate=P      percent of cycles with a request offered, at random: 100, 75, 50
+  //   +stream_cycles=N    cycles of the stream (default STREAM_CYCLES)
+  //   +stream_entries=N   valid entries of bank b to evict (default STREAM_ENTRIES)
+  //   +stream_bank=B      the bank of the stream (default STREAM_BANK)
+  localparam logic [31:0] STREAM_CTRL        = 32'h0000_0791;  // ENABLE 1, DEAD_THR 9, LIVE_THR 7
+  localparam logic [11:0] STREAM_OTHER_SIG   = 12'h300;        // fills of the other banks
+  localparam int          STREAM_OTHER_FILLS = 32;
+  localparam int          STREAM_QUIET_LINES = 64;             // lines that miss, for requests that miss
+  localparam int          STREAM_PROBE_SPAN  = 15;             // probes planned 512 to 526 cycles after the evict
+  localparam int          STREAM_PROBE_LATE  = 530;            // probes accepted up to here count as at the bound
+  localparam int          STREAM_AHEAD       = 2;              // requests and notices queued ahead of the port
+  localparam int          STREAM_TAIL        = 600;            // stream cycles after the last evict is sent
+  localparam int          STREAM_CYCLES      = 3000;
+  localparam int          STREAM_ENTRIES     = 512;
+  localparam int          STREAM_BANK        = 2;
+
+  typedef struct {
+    int     entry;
+    longint at;
+  } stream_evict_t;
+
+  typedef struct {
+    bit     probe;
+    int     entry;
+    longint evict_at;
+    longint at;
+  } stream_req_t;
+
+  bit            stream_on;
+  bit            stream_window;
+  longint        stream_edge_next;
+  int            stream_b;
+  longint        stream_edges;
+  longint        stream_offered;
+  longint        stream_accepted;
+  longint        stream_notices;
+  longint        stream_ingress_max;
+  longint        stream_ntc_at[$];
+  stream_evict_t stream_evicts[$];
+  stream_req_t   stream_reqs[$];
+  stream_req_t   stream_probe_at[logic [39:0]];
+  longint        stream_probes;
+  longint        stream_probes_seen;
+  longint        stream_probes_late;
+  longint        stream_dist_min;
+  longint        stream_dist_max;
+
+  initial begin
+    stream_on     = 1'b0;
+    stream_window = 1'b0;
+  end
+
+  // The edge that follows each negedge
+  always @(negedge mesh_clk) begin
+    stream_edge_next = cycle + 1;
+  end
+
+  // What each edge of the stream samples at the ports
+  always @(posedge mesh_clk) begin
+    if (stream_on && mesh_rst_n === 1'b1) begin
+      stream_sample(stream_edge_next);
+    end
+  end
+
+  function automatic void stream_judge_probe(stream_req_t r, logic [1:0] code);
+    longint distance;
+
+    distance = r.at - r.evict_at;
+    stream_probes++;
+    if (stream_probes == 1 || distance < stream_dist_min) begin
+      stream_dist_min = distance;
+    end
+    if (distance > stream_dist_max) begin
+      stream_dist_max = distance;
+    end
+    if (distance > STREAM_PROBE_LATE) begin
+      stream_probes_late++;
+    end
+    if (code === 2'd2) begin
+      stream_probes_seen++;
+    end else begin
+      fail($sformatf("stream_visible: probe of bank %0d entry %0d (signature 0x%03h) accepted %0d cycles after its evict answered code %0d, expected 2 (counter 9 at DEAD_THR 9)",
+                     stream_b, r.entry, stream_entry_sig(r.entry), distance, code));
+    end
+  endfunction
+
+  // Edge t: credit returns, notices, probe predictions, offers and acceptances
+  function automatic void stream_sample(longint t);
+    stream_evict_t e;
+    stream_req_t   r;
+    longint        held;
+
+    if (stream_window) begin
+      stream_edges++;
+    end
+    if (ntc_credit === 1'b1 && stream_ntc_at.size() > 0) begin
+      held = t - 1 - stream_ntc_at.pop_front();
+      if (held > stream_ingress_max) begin
+        stream_ingress_max = held;
+      end
+    end
+    if (ntc_valid === 1'b1) begin
+      stream_notices++;
+      stream_ntc_at.push_back(t);
+      if (ntc_evict === 1'b1) begin
+        e.entry = int'(ntc_idx[12:2]);
+        e.at    = t;
+        stream_evicts.push_back(e);
+      end
+    end
+    if (pred_valid === 1'b1 && stream_reqs.size() > 0) begin
+      r = stream_reqs.pop_front();
+      if (r.probe) begin
+        stream_judge_probe(r, pred_code);
+      end
+    end
+    if (req_valid === 1'b1) begin
+      if (stream_window) begin
+        stream_offered++;
+      end
+      if (req_ready === 1'b1) begin
+        if (stream_window) begin
+          stream_accepted++;
+        end
+        r.probe    = 1'b0;
+        r.entry    = 0;
+        r.evict_at = 0;
+        if (stream_probe_at.exists(req_addr)) begin
+          r = stream_probe_at[req_addr];
+          stream_probe_at.delete(req_addr);
+        end
+        r.at = t;
+        stream_reqs.push_back(r);
+      end
+    end
+  endfunction
+
+  // Entry e's fill signature: counter e % 8 of counter row e / 8
+  function automatic logic [11:0] stream_entry_sig(int e);
+    return {8'(e / 8), 1'b0, 3'(e % 8)};
+  endfunction
+
+  // A stream request's signature: one of counters 8 to 15 of entry e's row
+  function automatic logic [11:0] stream_req_sig(int e);
+    return {8'(e / 8), 1'b1, 3'($urandom())};
+  endfunction
+
+  // A request is offered in a cycle with a probability of rate percent
+  function automatic bit stream_slot(int rate);
+    return rate >= 100 || int'($urandom() % 100) < rate;
+  endfunction
+
+  // The oldest evict without a probe has its probe planned at or before edge
+  // t: VISIBLE_CYCLES after the evict, plus 0 to STREAM_PROBE_SPAN - 1 by turn
+  function automatic bit stream_probe_due(longint t, int planned);
+    return stream_evicts.size() > 0 &&
+           stream_evicts[0].at + VISIBLE_CYCLES + longint'(planned % STREAM_PROBE_SPAN) <= t;
+  endfunction
+
+  task automatic test_stream_visible();
+    logic [39:0] entry_line[];
+    logic [39:0] quiet[STREAM_QUIET_LINES];
+    logic [39:0] addr;
+    stream_req_t probe;
+    logic [31:0] guard_count;
+    logic [31:0] drops;
+    int          waits;
+    int          hits;
+    int          rate;
+    int          cycles;
+    int          entries;
+    int          next_entry;
+    int          planned;
+    int          skips;
+    longint      last_at;
+    longint      at;
+    longint      notice_end;
+    longint      stream_end;
+    bit          ran_out;
+    bit          slot;
+    int          pick;
+    string       kind;
+
+    if (!$value$plusargs("stream_hits=%d", hits)) begin
+      hits = 1;
+    end
+    if (!$value$plusargs("stream_rate=%d", rate)) begin
+      rate = 100;
+    end
+    if (!$value$plusargs("stream_cycles=%d", cycles)) begin
+      cycles = STREAM_CYCLES;
+    end
+    if (!$value$plusargs("stream_entries=%d", entries)) begin
+      entries = STREAM_ENTRIES;
+    end
+    if (!$value$plusargs("stream_bank=%d", stream_b)) begin
+      stream_b = STREAM_BANK;
+    end
+    if (!(rate == 100 || rate == 75 || rate == 50) || entries < STREAM_OTHER_FILLS || entries > ENTRIES ||
+        cycles <= STREAM_TAIL || stream_b < 0 || stream_b >= BANKS) begin
+      fail($sformatf("stream_visible: +stream_rate=%0d +stream_entries=%0d +stream_cycles=%0d +stream_bank=%0d not supported",
+                     rate, entries, cycles, stream_b));
+      return;
+    end
+    watchdog_cycles = cycle + 8 * entries + cycles + 12000;
+
+    start_run(8);
+    reg_write(REG_GEN_SIZE, 32'd0);
+    model.write_gen_size(32'd0);
+    write_ctrl(STREAM_CTRL);
+
+    // Entries of bank b, and of every other bank, each with a line of its own
+    entry_line = new[entries];
+    for (int e = 0; e < entries; e++) begin
+      entry_line[e] = line_at(stream_b, $urandom());
+      queue_fill(stream_b, 11'(e), entry_line[e], stream_entry_sig(e), 0);
+      for (int ob = 0; ob < BANKS; ob++) begin
+        if (ob != stream_b && e < STREAM_OTHER_FILLS) begin
+          queue_fill(ob, 11'(e), line_at(ob, $urandom()), STREAM_OTHER_SIG + 12'(e), 0);
+        end
+      end
+    end
+    settle();
+    $display("INFO stream_visible: %0d fills in bank %0d and %0d in each other bank applied by cycle %0d", entries, stream_b,
+             STREAM_OTHER_FILLS, cycle);
+    foreach (quiet[i]) begin
+      quiet[i] = quiet_line(stream_b);
+    end
+
+    // The stream, from an idle port: the edge monitor sees every acceptance
+    stream_edges       = 0;
+    stream_offered     = 0;
+    stream_accepted    = 0;
+    stream_notices     = 0;
+    stream_ingress_max = 0;
+    stream_probes      = 0;
+    stream_probes_seen = 0;
+    stream_probes_late = 0;
+    stream_dist_min    = 0;
+    stream_dist_max    = 0;
+    stream_ntc_at.delete();
+    stream_evicts.delete();
+    stream_reqs.delete();
+    stream_probe_at.delete();
+    next_entry = 0;
+    planned    = 0;
+    skips      = 0;
+    ran_out    = 1'b0;
+    last_at    = cycle;
+    notice_end = cycle + cycles - STREAM_TAIL;
+    stream_end = cycle + cycles;
+    stream_on     = 1'b1;
+    stream_window = 1'b1;
+    while (cycle < stream_end) begin
+      // Requests in the cycles of the rate's pattern. A probe takes the first
+      // cycle from its planned edge on; where that cycle is not one of the
+      // pattern's, the pattern gives up its next one in return.
+      while (req_queue.size() < STREAM_AHEAD) begin
+        at = (last_at + 1 > cycle + 1) ? last_at + 1 : cycle + 1;
+        forever begin
+          slot = stream_slot(rate);
+          if (stream_probe_due(at, planned)) begin
+            skips += slot ? 0 : 1;
+            break;
+          end
+          if (slot) begin
+            if (skips == 0) begin
+              break;
+            end
+            skips--;
+          end
+          at++;
+        end
+        last_at = at;
+        if (stream_probe_due(at, planned)) begin
+          probe.probe    = 1'b1;
+          probe.entry    = stream_evicts[0].entry;
+          probe.evict_at = stream_evicts[0].at;
+          probe.at       = 0;
+          planned++;
+          void'(stream_evicts.pop_front());
+          do begin
+            addr = quiet_line(stream_b);
+          end while (stream_probe_at.exists(addr) || addr inside {quiet});
+          stream_probe_at[addr] = probe;
+          queue_request(addr, pc_for(addr, stream_entry_sig(probe.entry), 4'($urandom())), at, 1'b1);
+        end else begin
+          pick = int'($urandom() % entries);
+          addr = (hits != 0) ? entry_line[pick] : quiet[$urandom() % STREAM_QUIET_LINES];
+          queue_request(addr, pc_for(addr, stream_req_sig(pick), 4'($urandom())), at, 1'b0);
+        end
+      end
+      // Evicts of valid entries, sent whenever the sender holds a credit
+      if (cycle + 1 < notice_end) begin
+        while (ntc_queue.size() < STREAM_AHEAD) begin
+          if (next_entry == entries) begin
+            ran_out = 1'b1;
+            break;
+          end
+          queue_evict(stream_b, 11'(next_entry), 0);
+          next_entry++;
+        end
+      end else begin
+        ntc_queue.delete();
+      end
+      @(negedge mesh_clk);
+    end
+    stream_window = 1'b0;
+    wait_drained();
+    stream_on = 1'b0;
+
+    if (ran_out) begin
+      fail($sformatf("stream_visible: all %0d entries of bank %0d evicted before the stream's evicts ended; raise +stream_entries",
+                     entries, stream_b));
+    end
+    if (stream_probe_at.size() > 0) begin
+      fail($sformatf("stream_visible: %0d probes queued but not accepted", stream_probe_at.size()));
+    end
+    if (stream_probes == 0) begin
+      fail("stream_visible: no probe was made");
+    end
+    final_checks(8);
+    reg_read(REG_GUARD_COUNT, guard_count, waits);
+    read_event(stream_b, EV_DROPPED_DECS, drops, waits);
+    kind = (hits != 0) ? "hit" : "miss";
+    $display("CHECKED stream_visible, bank %0d, requests that %s the sampler at %0d%% of cycles, %0d cycles: per 1,000 cycles %0d with req_valid high and %0d requests accepted; notices accepted %0d (%0d per 1,000 cycles), evicts of valid entries; longest ingress wait %0d cycles (acceptance to credit return)",
+             stream_b, kind, rate, stream_edges, stream_offered * 1000 / stream_edges,
+             stream_accepted * 1000 / stream_edges, stream_notices, stream_notices * 1000 / stream_edges,
+             stream_ingress_max);
+    $display("CHECKED stream_visible probes %0d, %0d saw the increment, accepted %0d..%0d cycles after their evict (%0d after %0d cycles); GUARD_COUNT %0d; DROPPED_DECS of bank %0d %0d",
+             stream_probes, stream_probes_seen, stream_dist_min, stream_dist_max, stream_probes_late,
+             STREAM_PROBE_LATE, guard_count, stream_b, drops);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
   initial begin
@@ -3733,6 +4355,8 @@
       "bank_off_window":   test_bank_off_window();
       "bank_off_regs":     test_bank_off_regs();
       "bank_off_training": test_bank_off_training();
+      "dbg_init":          test_dbg_init();
+      "stream_visible":    test_stream_visible();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     run_then_tests();
