// ----------------------------------------------------------------------------
// dbp_counter_engine.sv  Counter table port, write buffer and bypass
// ----------------------------------------------------------------------------
module dbp_counter_engine #(
  parameter int WB_DEPTH = 8
) (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // request read, from the bank input register
  input  logic        req_valid_q,
  input  logic [7:0]  req_row,

  // lookup at the read-data stage
  input  logic        look_valid,
  input  logic [11:0] look_sig,
  input  logic        look_hit,
  output logic [63:0] look_data,
  output logic        dec_valid,
  output logic        dec_drop,

  // increments from evicts
  input  logic        inc_push,
  input  logic [11:0] inc_sig,
  output logic [2:0]  inc_count,

  // debug row read
  input  logic        dbg_start,
  input  logic [7:0]  dbg_row,
  output logic        dbg_done,
  output logic [63:0] dbg_data,

  // initialisation
  input  logic        init_write,
  input  logic [7:0]  init_row,

  // macro
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rd_q,

  // status
  output logic        wait_long,
  output logic        idle,

  // test
  input  logic        tst_scan_en
);

  localparam int          SLOT_W    = $clog2(WB_DEPTH);
  localparam int          INC_DEPTH = 4;
  localparam logic [4:0]  WAIT_MAX  = 5'd16;
  localparam logic [63:0] INIT_DATA = 64'h8888_8888_8888_8888;

  localparam logic [1:0]  OP_INC    = 2'd0;
  localparam logic [1:0]  OP_DEBUG  = 2'd1;
  localparam logic [1:0]  OP_WRITE  = 2'd2;
  localparam logic [1:0]  OP_INIT   = 2'd3;

  // --------------------------------------------------------------------------
  // Saturating nibble updates
  // --------------------------------------------------------------------------
  // The nibble is written through constant slices. A write at a variable
  // offset becomes a negative-offset part-select in the netlist that Yosys
  // writes, and a build of that netlist in Verilator takes the offset as 0.
  function automatic logic [63:0] add_one(input logic [63:0] row, input logic [3:0] nibble);
    logic [63:0] result;
    logic [3:0]  value;

    result = row;
    value  = row[4*nibble +: 4];
    for (int i = 0; i < 16; i++) begin
      if (nibble == 4'(i) && value != 4'hF) begin
        result[4*i +: 4] = value + 4'd1;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] sub_one(input logic [63:0] row, input logic [3:0] nibble);
    logic [63:0] result;
    logic [3:0]  value;

    result = row;
    value  = row[4*nibble +: 4];
    for (int i = 0; i < 16; i++) begin
      if (nibble == 4'(i) && value != 4'h0) begin
        result[4*i +: 4] = value - 4'd1;
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // write buffer
  logic [WB_DEPTH-1:0] wb_valid_q;
  logic [WB_DEPTH-1:0] wb_dirty_q;
  logic [WB_DEPTH-1:0] wb_inop_q;
  logic [WB_DEPTH-1:0] wb_resv_q;
  logic [7:0]          wb_row_q  [WB_DEPTH];
  logic [63:0]         wb_data_q [WB_DEPTH];

  // increment queue
  logic [11:0]         incq_sig_q [INC_DEPTH];
  logic [1:0]          incq_head_q;
  logic [1:0]          incq_tail_q;
  logic [2:0]          incq_count_q;

  // prepared macro access
  logic                op_valid_q;
  logic [1:0]          op_kind_q;
  logic [7:0]          op_row_q;
  logic [3:0]          op_nibble_q;
  logic [SLOT_W-1:0]   op_slot_q;
  logic [63:0]         op_wdata_q;

  // read return, at the macro edge and at the read-data register
  logic                rt1_valid_q;
  logic [1:0]          rt1_kind_q;
  logic [7:0]          rt1_row_q;
  logic [3:0]          rt1_nibble_q;
  logic [SLOT_W-1:0]   rt1_slot_q;
  logic                rt2_valid_q;
  logic [1:0]          rt2_kind_q;
  logic [7:0]          rt2_row_q;
  logic [3:0]          rt2_nibble_q;
  logic [SLOT_W-1:0]   rt2_slot_q;

  // decrement stage
  logic                dec_valid_q;
  logic [7:0]          dec_row_q;
  logic [3:0]          dec_nibble_q;
  logic [63:0]         dec_data_q;

  // debug and arbitration
  logic                dbg_pend_q;
  logic [7:0]          dbg_row_q;
  logic                turn_read_q;
  logic [4:0]          wait_count_q;

  // --------------------------------------------------------------------------
  // Macro pins: the request read wins, else the prepared access
  // --------------------------------------------------------------------------
  logic op_fire;
  logic op_is_write;

  assign op_is_write = op_kind_q == OP_WRITE || op_kind_q == OP_INIT;
  assign op_fire     = op_valid_q & ~req_valid_q;

  assign ram_enable  = req_valid_q | op_valid_q;
  assign ram_write   = ~req_valid_q & op_valid_q & op_is_write;
  assign ram_addr    = req_valid_q ? req_row : op_row_q;
  assign ram_wdata   = op_wdata_q;

  // --------------------------------------------------------------------------
  // Write-buffer lookups
  // --------------------------------------------------------------------------
  logic [WB_DEPTH-1:0] look_match;
  logic [WB_DEPTH-1:0] rt_match;
  logic [WB_DEPTH-1:0] dec_match;
  logic [63:0]         look_wb;
  logic [63:0]         rt_wb;
  logic [63:0]         dec_wb;

  always_comb begin
    look_wb = '0;
    rt_wb   = '0;
    dec_wb  = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      look_match[i] = wb_valid_q[i] && wb_row_q[i] == look_sig[11:4];
      rt_match[i]   = wb_valid_q[i] && wb_row_q[i] == rt2_row_q;
      dec_match[i]  = wb_valid_q[i] && wb_row_q[i] == dec_row_q;
      if (look_match[i]) begin
        look_wb = look_wb | wb_data_q[i];
      end
      if (rt_match[i]) begin
        rt_wb = rt_wb | wb_data_q[i];
      end
      if (dec_match[i]) begin
        dec_wb = dec_wb | wb_data_q[i];
      end
    end
  end

  // a read sees the write buffer over the macro
  assign look_data = |look_match ? look_wb : ram_rd_q;

  logic [63:0] rt_base;

  assign rt_base  = |rt_match ? rt_wb : ram_rd_q;
  assign dbg_done = rt2_valid_q && rt2_kind_q == OP_DEBUG;
  assign dbg_data = rt_base;

  // --------------------------------------------------------------------------
  // Free slots
  // --------------------------------------------------------------------------
  // A clean entry is free from the cycle after its write lands. A read of its
  // row sampled before that write compares against the buffer no later than
  // that cycle, while the entry still holds the row (plan, section 5).
  logic [WB_DEPTH-1:0] wb_free;

  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      wb_free[i] = !wb_resv_q[i] &&
                   (!wb_valid_q[i] || (!wb_dirty_q[i] && !wb_inop_q[i]));
    end
  end

  // --------------------------------------------------------------------------
  // Merge of the increment (read return) and the decrement (lookup reuse)
  // --------------------------------------------------------------------------
  logic                inc_merge;
  logic [WB_DEPTH-1:0] inc_target;
  logic [63:0]         inc_row;
  logic                dec_same;
  logic [WB_DEPTH-1:0] dec_free;
  logic [WB_DEPTH-1:0] dec_alloc;
  logic [WB_DEPTH-1:0] dec_target;
  logic [63:0]         dec_base;
  logic [63:0]         dec_row;
  logic [63:0]         both_row;

  always_comb begin
    inc_merge  = rt2_valid_q && rt2_kind_q == OP_INC;
    inc_target = '0;
    if (inc_merge) begin
      if (|rt_match) begin
        inc_target = rt_match;
      end else begin
        inc_target[rt2_slot_q] = 1'b1;
      end
    end
    inc_row = add_one(rt_base, rt2_nibble_q);

    dec_same = inc_merge && dec_row_q == rt2_row_q;
    dec_free = wb_free & ~inc_target;
    dec_alloc = '0;
    for (int i = WB_DEPTH - 1; i >= 0; i--) begin
      if (dec_free[i]) begin
        dec_alloc    = '0;
        dec_alloc[i] = 1'b1;
      end
    end

    dec_target = '0;
    dec_drop   = 1'b0;
    if (dec_valid_q) begin
      if (|dec_match) begin
        dec_target = dec_match;
      end else if (dec_same) begin
        dec_target = inc_target;
      end else if (|dec_alloc) begin
        dec_target = dec_alloc;
      end else begin
        dec_drop = 1'b1;
      end
    end
    dec_base = |dec_match ? dec_wb : dec_data_q;
    dec_row  = sub_one(dec_base, dec_nibble_q);
    both_row = sub_one(inc_row, dec_nibble_q);
  end

  assign dec_valid = dec_valid_q;

  // --------------------------------------------------------------------------
  // Next access: write-backs and reads take turns
  // --------------------------------------------------------------------------
  logic                op_open;
  logic [WB_DEPTH-1:0] wb_pending;
  logic [WB_DEPTH-1:0] wb_pick;
  logic [SLOT_W-1:0]   wb_pick_slot;
  logic [WB_DEPTH-1:0] res_free;
  logic [WB_DEPTH-1:0] res_pick;
  logic [SLOT_W-1:0]   res_pick_slot;
  logic                want_wb;
  logic                want_dbg;
  logic                want_inc;
  logic                pick_wb;
  logic                pick_dbg;
  logic                pick_inc;

  always_comb begin
    op_open    = !op_valid_q || op_fire;
    wb_pending = wb_dirty_q & ~wb_inop_q;
    res_free   = wb_free & ~inc_target & ~dec_target;

    wb_pick      = '0;
    wb_pick_slot = '0;
    res_pick      = '0;
    res_pick_slot = '0;
    for (int i = WB_DEPTH - 1; i >= 0; i--) begin
      if (wb_pending[i]) begin
        wb_pick      = '0;
        wb_pick[i]   = 1'b1;
        wb_pick_slot = SLOT_W'(i);
      end
      if (res_free[i]) begin
        res_pick      = '0;
        res_pick[i]   = 1'b1;
        res_pick_slot = SLOT_W'(i);
      end
    end

    want_wb  = |wb_pending;
    want_dbg = dbg_pend_q;
    want_inc = incq_count_q != 3'd0 && |res_free;

    pick_wb  = op_open && !init_write && want_wb && (!(want_dbg || want_inc) || !turn_read_q);
    pick_dbg = op_open && !init_write && !pick_wb && want_dbg;
    pick_inc = op_open && !init_write && !pick_wb && !want_dbg && want_inc;
  end

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------
  logic [WB_DEPTH-1:0] wb_valid_d;
  logic [WB_DEPTH-1:0] wb_dirty_d;
  logic [WB_DEPTH-1:0] wb_inop_d;
  logic [WB_DEPTH-1:0] wb_resv_d;
  logic [WB_DEPTH-1:0] wb_load;
  logic [7:0]          wb_row_d  [WB_DEPTH];
  logic [63:0]         wb_data_d [WB_DEPTH];

  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      wb_valid_d[i] = wb_valid_q[i];
      wb_dirty_d[i] = wb_dirty_q[i];
      wb_inop_d[i]  = wb_inop_q[i];
      wb_resv_d[i]  = wb_resv_q[i];
      wb_load[i]    = inc_target[i] || dec_target[i];
      wb_row_d[i]   = inc_target[i] ? rt2_row_q : dec_row_q;
      wb_data_d[i]  = dec_row;

      if (inc_target[i] && dec_target[i]) begin
        wb_data_d[i] = both_row;
      end else if (inc_target[i]) begin
        wb_data_d[i] = inc_row;
      end

      // reservation empties the slot for an increment in flight
      if (pick_inc && res_pick[i]) begin
        wb_valid_d[i] = 1'b0;
        wb_resv_d[i]  = 1'b1;
      end
      if (inc_merge && rt2_slot_q == SLOT_W'(i)) begin
        wb_resv_d[i] = 1'b0;
      end

      if (pick_wb && wb_pick[i]) begin
        wb_dirty_d[i] = 1'b0;
        wb_inop_d[i]  = 1'b1;
      end
      if (op_fire && op_kind_q == OP_WRITE && op_slot_q == SLOT_W'(i)) begin
        wb_inop_d[i] = 1'b0;
      end

      // a merge after the write-back snapshot leaves the entry dirty
      if (wb_load[i]) begin
        wb_valid_d[i] = 1'b1;
        wb_dirty_d[i] = 1'b1;
      end

      if (init_write) begin
        wb_valid_d[i] = 1'b0;
        wb_dirty_d[i] = 1'b0;
        wb_inop_d[i]  = 1'b0;
        wb_resv_d[i]  = 1'b0;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      wb_valid_q <= '0;
      wb_dirty_q <= '0;
      wb_inop_q  <= '0;
      wb_resv_q  <= '0;
    end else begin
      wb_valid_q <= wb_valid_d;
      wb_dirty_q <= wb_dirty_d;
      wb_inop_q  <= wb_inop_d;
      wb_resv_q  <= wb_resv_d;
    end
  end

  always_ff @(posedge mesh_clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_load[i]) begin
        wb_row_q[i]  <= wb_row_d[i];
        wb_data_q[i] <= wb_data_d[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Increment queue
  // --------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      incq_head_q  <= '0;
      incq_tail_q  <= '0;
      incq_count_q <= '0;
    end else if (init_write) begin
      incq_head_q  <= '0;
      incq_tail_q  <= '0;
      incq_count_q <= '0;
    end else begin
      if (inc_push) begin
        incq_tail_q <= incq_tail_q + 2'd1;
      end
      if (pick_inc) begin
        incq_head_q <= incq_head_q + 2'd1;
      end
      incq_count_q <= incq_count_q + {2'b00, inc_push} - {2'b00, pick_inc};
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (inc_push) begin
      incq_sig_q[incq_tail_q] <= inc_sig;
    end
  end

  assign inc_count = incq_count_q;

  // --------------------------------------------------------------------------
  // Prepared access register
  // --------------------------------------------------------------------------
  logic [11:0] incq_head_sig;

  assign incq_head_sig = incq_sig_q[incq_head_q];

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      op_valid_q  <= 1'b0;
      turn_read_q <= 1'b0;
    end else begin
      if (init_write || pick_wb || pick_dbg || pick_inc) begin
        op_valid_q <= 1'b1;
      end else if (op_fire) begin
        op_valid_q <= 1'b0;
      end
      if (pick_wb) begin
        turn_read_q <= 1'b1;
      end else if (pick_dbg || pick_inc) begin
        turn_read_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (init_write) begin
      op_kind_q  <= OP_INIT;
      op_row_q   <= init_row;
      op_wdata_q <= INIT_DATA;
    end else if (pick_wb) begin
      op_kind_q  <= OP_WRITE;
      op_row_q   <= wb_row_q[wb_pick_slot];
      op_slot_q  <= wb_pick_slot;
      op_wdata_q <= wb_data_q[wb_pick_slot];
    end else if (pick_dbg) begin
      op_kind_q  <= OP_DEBUG;
      op_row_q   <= dbg_row_q;
    end else if (pick_inc) begin
      op_kind_q   <= OP_INC;
      op_row_q    <= incq_head_sig[11:4];
      op_nibble_q <= incq_head_sig[3:0];
      op_slot_q   <= res_pick_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Read return pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      rt1_valid_q <= 1'b0;
      rt2_valid_q <= 1'b0;
    end else begin
      rt1_valid_q <= op_fire && !op_is_write && !init_write;
      rt2_valid_q <= rt1_valid_q && !init_write;
    end
  end

  always_ff @(posedge mesh_clk) begin
    rt1_kind_q   <= op_kind_q;
    rt1_row_q    <= op_row_q;
    rt1_nibble_q <= op_nibble_q;
    rt1_slot_q   <= op_slot_q;
    rt2_kind_q   <= rt1_kind_q;
    rt2_row_q    <= rt1_row_q;
    rt2_nibble_q <= rt1_nibble_q;
    rt2_slot_q   <= rt1_slot_q;
  end

  // --------------------------------------------------------------------------
  // Decrement stage: the lookup's corrected row, one cycle later
  // --------------------------------------------------------------------------
  logic dec_clk;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= look_valid && look_hit && !init_write;
    end
  end

  dbp_clock_gate u_dec_gate (
    .clk_in      (mesh_clk),
    .enable      (look_valid),
    .test_enable (tst_scan_en),
    .clk_out     (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_row_q    <= look_sig[11:4];
    dec_nibble_q <= look_sig[3:0];
    dec_data_q   <= look_data;
  end

  // --------------------------------------------------------------------------
  // Debug request and starvation count
  // --------------------------------------------------------------------------
  logic need_port;

  assign need_port = incq_count_q != 3'd0 || dbg_pend_q || (op_valid_q && op_kind_q != OP_WRITE);

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      dbg_pend_q   <= 1'b0;
      wait_count_q <= '0;
    end else begin
      if (dbg_start) begin
        dbg_pend_q <= 1'b1;
      end else if (pick_dbg) begin
        dbg_pend_q <= 1'b0;
      end
      if (!need_port || op_fire) begin
        wait_count_q <= '0;
      end else if (wait_count_q != WAIT_MAX) begin
        wait_count_q <= wait_count_q + 5'd1;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (dbg_start) begin
      dbg_row_q <= dbg_row;
    end
  end

  assign wait_long = wait_count_q == WAIT_MAX;

  assign idle = !op_valid_q && !rt1_valid_q && !rt2_valid_q && !dec_valid_q && !dbg_pend_q &&
                incq_count_q == 3'd0 && !(|wb_dirty_q) && !(|wb_inop_q) && !(|wb_resv_q);

endmodule
