// ----------------------------------------------------------------------------
// dbp_signature_engine.sv  Fill signature store over two single-port macros
// ----------------------------------------------------------------------------
module dbp_signature_engine (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // head of the pending-update queue
  input  logic        head_valid,
  input  logic        head_evict,
  input  logic [11:0] head_sig,
  input  logic [10:0] head_entry,
  input  logic        head_allow,
  output logic        head_pop,

  // increments to the counter engine
  input  logic [2:0]  inc_count,
  output logic        inc_push,
  output logic [11:0] inc_sig,
  output logic        evict_invalid,

  // debug row read
  input  logic        dbg_start,
  input  logic        dbg_ram,
  input  logic [7:0]  dbg_row,
  output logic        dbg_done,
  output logic [63:0] dbg_data,

  // initialisation
  input  logic        init_write,
  input  logic [7:0]  init_row,

  // macros
  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [7:0]  ram0_addr,
  output logic [7:0]  ram1_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram0_rd_q,
  input  logic [63:0] ram1_rd_q,

  // status
  output logic        idle
);

  localparam logic [2:0] INC_DEPTH = 3'd4;

  localparam logic [1:0] KIND_FILL  = 2'd0;
  localparam logic [1:0] KIND_EVICT = 2'd1;
  localparam logic [1:0] KIND_DEBUG = 2'd2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // read stage: the row address is on the macro pins
  logic [1:0]  sr_read_q;
  logic [1:0]  sr_kind_q;
  logic [7:0]  sr_row_q;
  logic [1:0]  sr_lane_q;
  logic [11:0] sr_sig_q;

  // access stage: the macro has sampled the row address
  logic        sa_valid_q;
  logic        sa_ram_q;
  logic [1:0]  sa_kind_q;
  logic [7:0]  sa_row_q;
  logic [1:0]  sa_lane_q;
  logic [11:0] sa_sig_q;

  // merge stage: the row is in the read-data register
  logic        sm_valid_q;
  logic        sm_ram_q;
  logic [1:0]  sm_kind_q;
  logic [7:0]  sm_row_q;
  logic [1:0]  sm_lane_q;
  logic [11:0] sm_sig_q;

  // write stage: the merged row is on the macro pins
  logic [1:0]  sw_write_q;
  logic [7:0]  sw_row_q;
  logic [63:0] sw_data_q;

  // the write that landed at the last edge
  logic [1:0]  sl_write_q;
  logic [7:0]  sl_row_q;
  logic [63:0] sl_data_q;

  logic        dbg_pend_q;
  logic        dbg_ram_q;
  logic [7:0]  dbg_row_q;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------
  assign ram_enable = sr_read_q | sw_write_q;
  assign ram_write  = sw_write_q;
  assign ram0_addr  = sw_write_q[0] ? sw_row_q : sr_row_q;
  assign ram1_addr  = sw_write_q[1] ? sw_row_q : sr_row_q;
  assign ram_wdata  = sw_data_q;

  // --------------------------------------------------------------------------
  // Issue: one read a cycle; a read never meets the write of its macro
  // --------------------------------------------------------------------------
  // The notice in the merge stage writes in the next cycle, so a read of the
  // same macro waits one cycle. The two notices just before a read write
  // after it; the merge takes their rows from the write and landed stages.
  logic       head_ram;
  logic       inc_room;
  logic       issue_dbg;
  logic [2:0] evicts_in_flight;

  assign head_ram         = head_entry[10];
  assign evicts_in_flight = {2'b00, |sr_read_q && sr_kind_q == KIND_EVICT} +
                            {2'b00, sa_valid_q && sa_kind_q == KIND_EVICT} +
                            {2'b00, sm_valid_q && sm_kind_q == KIND_EVICT};
  assign inc_room         = inc_count + evicts_in_flight < INC_DEPTH;

  assign issue_dbg = dbg_pend_q && !init_write && !(sm_valid_q && sm_ram_q == dbg_ram_q);
  assign head_pop  = head_valid && head_allow && !init_write && !dbg_pend_q &&
                     !(sm_valid_q && sm_ram_q == head_ram) && (!head_evict || inc_room);

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      sr_read_q  <= '0;
      sa_valid_q <= 1'b0;
      sm_valid_q <= 1'b0;
      dbg_pend_q <= 1'b0;
    end else begin
      sr_read_q <= '0;
      if (issue_dbg) begin
        sr_read_q[dbg_ram_q] <= 1'b1;
      end else if (head_pop) begin
        sr_read_q[head_ram] <= 1'b1;
      end
      sa_valid_q <= |sr_read_q && !init_write;
      sm_valid_q <= sa_valid_q && !init_write;
      if (dbg_start) begin
        dbg_pend_q <= 1'b1;
      end else if (issue_dbg) begin
        dbg_pend_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (issue_dbg) begin
      sr_kind_q <= KIND_DEBUG;
      sr_row_q  <= dbg_row_q;
    end else begin
      sr_kind_q <= head_evict ? KIND_EVICT : KIND_FILL;
      sr_row_q  <= head_entry[9:2];
      sr_lane_q <= head_entry[1:0];
      sr_sig_q  <= head_sig;
    end
    sa_ram_q  <= sr_read_q[1];
    sa_kind_q <= sr_kind_q;
    sa_row_q  <= sr_row_q;
    sa_lane_q <= sr_lane_q;
    sa_sig_q  <= sr_sig_q;
    sm_ram_q  <= sa_ram_q;
    sm_kind_q <= sa_kind_q;
    sm_row_q  <= sa_row_q;
    sm_lane_q <= sa_lane_q;
    sm_sig_q  <= sa_sig_q;
    if (dbg_start) begin
      dbg_ram_q <= dbg_ram;
      dbg_row_q <= dbg_row;
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  logic [63:0] sm_base;
  logic        sm_lane_valid;
  logic [11:0] sm_lane_sig;
  logic [63:0] sm_merged;
  logic        sm_write;

  always_comb begin
    sm_base = sm_ram_q ? ram1_rd_q : ram0_rd_q;
    if (sw_write_q[sm_ram_q] && sw_row_q == sm_row_q) begin
      sm_base = sw_data_q;
    end else if (sl_write_q[sm_ram_q] && sl_row_q == sm_row_q) begin
      sm_base = sl_data_q;
    end
    sm_lane_valid = sm_base[16*sm_lane_q + 15];
    sm_lane_sig   = sm_base[16*sm_lane_q +: 12];
    sm_merged = sm_base;
    sm_write  = 1'b0;

    // Constant lane slices. A write at a variable offset becomes a
    // negative-offset part-select in the netlist that Yosys writes, and a
    // build of that netlist in Verilator takes the offset as 0.
    for (int i = 0; i < 4; i++) begin
      if (sm_lane_q == 2'(i)) begin
        if (sm_valid_q && sm_kind_q == KIND_FILL) begin
          sm_merged[16*i +: 16] = {1'b1, 3'b000, sm_sig_q};
        end
        if (sm_valid_q && sm_kind_q == KIND_EVICT && sm_lane_valid) begin
          sm_merged[16*i + 15] = 1'b0;
        end
      end
    end

    if (sm_valid_q && sm_kind_q == KIND_FILL) begin
      sm_write = 1'b1;
    end
    if (sm_valid_q && sm_kind_q == KIND_EVICT && sm_lane_valid) begin
      sm_write = 1'b1;
    end
  end

  assign inc_push      = sm_valid_q && sm_kind_q == KIND_EVICT &&  sm_lane_valid;
  assign evict_invalid = sm_valid_q && sm_kind_q == KIND_EVICT && !sm_lane_valid;
  assign inc_sig       = sm_lane_sig;
  assign dbg_done      = sm_valid_q && sm_kind_q == KIND_DEBUG;
  assign dbg_data      = sm_base;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      sw_write_q <= '0;
      sl_write_q <= '0;
    end else if (init_write) begin
      sw_write_q <= 2'b11;
      sl_write_q <= '0;
    end else begin
      sw_write_q <= '0;
      if (sm_write) begin
        sw_write_q[sm_ram_q] <= 1'b1;
      end
      sl_write_q <= sw_write_q;
    end
  end

  always_ff @(posedge mesh_clk) begin
    sl_row_q  <= sw_row_q;
    sl_data_q <= sw_data_q;
  end

  always_ff @(posedge mesh_clk) begin
    if (init_write) begin
      sw_row_q  <= init_row;
      sw_data_q <= '0;
    end else begin
      sw_row_q  <= sm_row_q;
      sw_data_q <= sm_merged;
    end
  end

  assign idle = !(|sr_read_q) && !sa_valid_q && !sm_valid_q && !(|sw_write_q) && !dbg_pend_q;

endmodule
