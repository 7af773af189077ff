// ----------------------------------------------------------------------------
// dbp_sampler.sv  Two-generation Bloom sampler of recent fills
// ----------------------------------------------------------------------------
module dbp_sampler (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // probe, from the bank input register; hit at the read-data stage
  input  logic        req_valid_q,
  input  logic [24:0] req_key_q,
  output logic        probe_hit,

  // fill insert
  input  logic        fill_insert,
  input  logic [24:0] fill_key,
  output logic        fill_ready,
  input  logic [15:0] gen_size,

  // debug row read
  input  logic        dbg_start,
  input  logic        dbg_gen,
  input  logic [6:0]  dbg_row,
  output logic        dbg_done,
  output logic [63:0] dbg_data,

  // initialisation
  input  logic        init_write,
  input  logic [7:0]  init_row,

  // macros: one read port and one write port per generation
  output logic [1:0]  ram_read,
  output logic [6:0]  ram_raddr,
  output logic [1:0]  ram_write,
  output logic [6:0]  ram0_waddr,
  output logic [6:0]  ram1_waddr,
  output logic [63:0] ram0_wdata,
  output logic [63:0] ram1_wdata,
  output logic [63:0] ram0_wmask,
  output logic [63:0] ram1_wmask,
  input  logic [63:0] ram0_rd_q,
  input  logic [63:0] ram1_rd_q,

  // status
  output logic        wait_long,
  output logic        idle
);

  localparam logic [7:0] CLEAR_ROWS = 8'd128;
  localparam logic [4:0] WAIT_MAX   = 5'd16;

  // --------------------------------------------------------------------------
  // Key mask
  // --------------------------------------------------------------------------
  function automatic logic [63:0] key_mask(input logic [17:0] pos);
    logic [63:0] mask;

    mask             = '0;
    mask[pos[5:0]]   = 1'b1;
    mask[pos[11:6]]  = 1'b1;
    mask[pos[17:12]] = 1'b1;
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // generations
  logic        cur_gen_q;
  logic        clearing_q;
  logic [7:0]  clear_row_q;
  logic [15:0] fill_count_q;

  // prepared writes, one per generation; data is all ones or all zeros
  logic [1:0]  w_valid_q;
  logic [1:0]  w_set_q;
  logic [6:0]  w_row_q  [2];
  logic [63:0] w_mask_q [2];

  // probe stages
  logic        p2_valid_q;
  logic [17:0] p2_pos_q;
  logic        p2_cur_q;
  logic        p2_clearing_q;
  logic [1:0]  p2_clear_q;
  logic [2:0]  p2_set_q [2];
  logic        p3_valid_q;
  logic [17:0] p3_pos_q;
  logic        p3_cur_q;
  logic        p3_clearing_q;
  logic [1:0]  p3_clear_q;
  logic [2:0]  p3_set_q [2];

  // debug
  logic        dbg_pend_q;
  logic [1:0]  dbg_read_q;
  logic [6:0]  dbg_row_q;
  logic        dbg_rt1_q;
  logic        dbg_rt2_q;
  logic        dbg_gen_q;
  logic [4:0]  wait_count_q;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------
  assign ram_read   = {req_valid_q, req_valid_q} | dbg_read_q;
  assign ram_raddr  = req_valid_q ? req_key_q[6:0] : dbg_row_q;
  assign ram_write  = w_valid_q;
  assign ram0_waddr = w_row_q[0];
  assign ram1_waddr = w_row_q[1];
  assign ram0_wdata = {64{w_set_q[0]}};
  assign ram1_wdata = {64{w_set_q[1]}};
  assign ram0_wmask = w_mask_q[0];
  assign ram1_wmask = w_mask_q[1];

  // --------------------------------------------------------------------------
  // Writes: fills to the current generation, clear of the older one
  // --------------------------------------------------------------------------
  // A pending debug read holds both write ports idle, so that its read never
  // meets a write of the same row.
  logic        write_hold;
  logic        clear_step;
  logic        clear_end;
  logic        fill_counted;
  logic [15:0] fill_count_next;

  assign write_hold      = dbg_pend_q || |dbg_read_q;
  assign fill_ready      = !write_hold;
  assign clear_step      = clearing_q && clear_row_q != CLEAR_ROWS && !write_hold;
  assign clear_end       = clearing_q && clear_row_q == CLEAR_ROWS;
  assign fill_counted    = fill_insert && !clearing_q;
  assign fill_count_next = fill_count_q + 16'd1;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      w_valid_q <= '0;
    end else if (init_write) begin
      w_valid_q <= {2{init_row < CLEAR_ROWS}};
    end else begin
      w_valid_q <= '0;
      if (fill_insert) begin
        w_valid_q[cur_gen_q] <= 1'b1;
      end
      if (clear_step) begin
        w_valid_q[~cur_gen_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (init_write) begin
      for (int g = 0; g < 2; g++) begin
        w_set_q[g]  <= 1'b0;
        w_row_q[g]  <= init_row[6:0];
        w_mask_q[g] <= '1;
      end
    end else begin
      if (fill_insert) begin
        w_set_q[cur_gen_q]  <= 1'b1;
        w_row_q[cur_gen_q]  <= fill_key[6:0];
        w_mask_q[cur_gen_q] <= key_mask(fill_key[24:7]);
      end
      if (clear_step) begin
        w_set_q[~cur_gen_q]  <= 1'b0;
        w_row_q[~cur_gen_q]  <= clear_row_q[6:0];
        w_mask_q[~cur_gen_q] <= '1;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      cur_gen_q    <= 1'b0;
      clearing_q   <= 1'b0;
      clear_row_q  <= '0;
      fill_count_q <= '0;
    end else if (init_write) begin
      cur_gen_q    <= 1'b0;
      clearing_q   <= 1'b0;
      clear_row_q  <= '0;
      fill_count_q <= '0;
    end else if (clear_end) begin
      cur_gen_q    <= ~cur_gen_q;
      clearing_q   <= 1'b0;
      fill_count_q <= '0;
    end else begin
      if (fill_counted) begin
        fill_count_q <= fill_count_next;
        if (gen_size != 16'd0 && fill_count_next >= gen_size) begin
          clearing_q  <= 1'b1;
          clear_row_q <= '0;
        end
      end
      if (clear_step) begin
        clear_row_q <= clear_row_q + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Probe: read at the bank input register, hit at the read-data stage
  // --------------------------------------------------------------------------
  // A write that lands at the read's own edge is not in the read data; the
  // probe takes its effect on the three probed bits from the write register.
  logic [1:0] byp_row;
  logic [2:0] byp_set [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      byp_row[g]    = w_valid_q[g] && w_row_q[g] == req_key_q[6:0];
      byp_set[g][0] = byp_row[g] && w_set_q[g] && w_mask_q[g][req_key_q[12:7]];
      byp_set[g][1] = byp_row[g] && w_set_q[g] && w_mask_q[g][req_key_q[18:13]];
      byp_set[g][2] = byp_row[g] && w_set_q[g] && w_mask_q[g][req_key_q[24:19]];
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= req_valid_q;
      p3_valid_q <= p2_valid_q;
    end
  end

  always_ff @(posedge mesh_clk) begin
    p2_pos_q      <= req_key_q[24:7];
    p2_cur_q      <= cur_gen_q;
    p2_clearing_q <= clearing_q;
    for (int g = 0; g < 2; g++) begin
      p2_clear_q[g] <= byp_row[g] && !w_set_q[g];
      p2_set_q[g]   <= byp_set[g];
    end
    p3_pos_q      <= p2_pos_q;
    p3_cur_q      <= p2_cur_q;
    p3_clearing_q <= p2_clearing_q;
    p3_clear_q    <= p2_clear_q;
    p3_set_q      <= p2_set_q;
  end

  logic [1:0] gen_hit;

  always_comb begin
    logic [63:0] row;
    logic [2:0]  bits;

    for (int g = 0; g < 2; g++) begin
      row     = g == 0 ? ram0_rd_q : ram1_rd_q;
      bits[0] = row[p3_pos_q[5:0]];
      bits[1] = row[p3_pos_q[11:6]];
      bits[2] = row[p3_pos_q[17:12]];
      gen_hit[g] = !p3_clear_q[g] && &(bits | p3_set_q[g]);
    end
  end

  // the older generation does not count while it is being cleared
  assign probe_hit = p3_valid_q &&
                     (gen_hit[p3_cur_q] || (gen_hit[~p3_cur_q] && !p3_clearing_q));

  // --------------------------------------------------------------------------
  // Debug read: waits for idle write ports, then for a free read cycle
  // --------------------------------------------------------------------------
  logic dbg_fire;

  assign dbg_fire = |dbg_read_q && !req_valid_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      dbg_pend_q   <= 1'b0;
      dbg_read_q   <= '0;
      dbg_rt1_q    <= 1'b0;
      dbg_rt2_q    <= 1'b0;
      wait_count_q <= '0;
    end else begin
      if (dbg_start) begin
        dbg_pend_q <= 1'b1;
      end else if (dbg_pend_q && w_valid_q == 2'b00) begin
        dbg_pend_q            <= 1'b0;
        dbg_read_q[dbg_gen_q] <= 1'b1;
      end
      if (dbg_fire) begin
        dbg_read_q <= '0;
      end
      dbg_rt1_q <= dbg_fire;
      dbg_rt2_q <= dbg_rt1_q;
      if (!(dbg_pend_q || |dbg_read_q) || dbg_fire) begin
        wait_count_q <= '0;
      end else if (wait_count_q != WAIT_MAX) begin
        wait_count_q <= wait_count_q + 5'd1;
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (dbg_start) begin
      dbg_gen_q <= dbg_gen;
      dbg_row_q <= dbg_row;
    end
  end

  assign dbg_done  = dbg_rt2_q;
  assign dbg_data  = dbg_gen_q ? ram1_rd_q : ram0_rd_q;
  assign wait_long = wait_count_q == WAIT_MAX;

  assign idle = !clearing_q && w_valid_q == 2'b00 && !dbg_pend_q && dbg_read_q == 2'b00 &&
                !dbg_rt1_q && !dbg_rt2_q;

endmodule
