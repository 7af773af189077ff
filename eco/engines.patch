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
