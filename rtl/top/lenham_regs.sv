// ----------------------------------------------------------------------------
// lenham_regs.sv  AHB-Lite slave, register file and bank reads
// ----------------------------------------------------------------------------
module lenham_regs (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,
  input  logic             tst_scan_en,

  // AHB-Lite slave
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  // A sequential beat is served as a single one, and no field lies above bit 15.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]       ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic             ahb_hready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  // Bank configuration registers
  output logic [3:0]       bank_cfg_enable,
  output logic [3:0][3:0]  bank_cfg_dead_thr,
  output logic [3:0][3:0]  bank_cfg_live_thr,
  output logic [3:0][15:0] bank_cfg_gen_size,

  // Bank reads
  output logic [3:0]       bank_rd_valid,
  output logic [3:0][4:0]  bank_rd_sel,
  output logic [3:0][7:0]  bank_rd_row,
  input  logic [3:0]       bank_rd_done,
  input  logic [3:0][63:0] bank_rd_data,

  // Status and events
  input  logic             init_done_all,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_pass,
  input  logic             credits_granted,
  input  logic [19:0]      mbist_fail,
  input  logic [15:0]      mbist_cycles,
  input  logic [3:0][31:0] withheld_count,
  input  logic             mismatch_event,
  input  logic             overflow_event,
  input  logic             guard_event
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE        = 32'h4C44_4250;

  localparam logic [5:0]  WORD_ID         = 6'h00;
  localparam logic [5:0]  WORD_CTRL       = 6'h01;
  localparam logic [5:0]  WORD_GEN_SIZE   = 6'h02;
  localparam logic [5:0]  WORD_STATUS     = 6'h03;
  localparam logic [5:0]  WORD_ERR        = 6'h04;
  localparam logic [5:0]  WORD_ERR_COUNT  = 6'h05;
  localparam logic [5:0]  WORD_MBIST_FAIL = 6'h06;
  localparam logic [5:0]  WORD_MBIST_CYC  = 6'h07;
  localparam logic [5:0]  WORD_DBG_SEL    = 6'h08;
  localparam logic [5:0]  WORD_DBG_LO     = 6'h09;
  localparam logic [5:0]  WORD_DBG_HI     = 6'h0A;
  localparam logic [5:0]  WORD_GUARD      = 6'h0C;

  localparam logic [3:0]  EVENT_WITHHELD  = 4'd9;
  localparam logic [2:0]  MACRO_LAST      = 3'd4;
  localparam logic [4:0]  SEL_DEBUG       = 5'd16;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic             ctrl_enable_q;
  logic [3:0]       ctrl_dead_thr_q;
  logic [3:0]       ctrl_live_thr_q;
  logic [15:0]      gen_size_q;
  logic [1:0]       err_q;
  logic [1:0]       dbg_bank_q;
  logic [2:0]       dbg_macro_q;
  logic [7:0]       dbg_row_q;
  logic [31:0]      dbg_hi_q;

  logic             xfer;
  logic             xfer_error;
  logic             map_hit;
  logic             wr_ok;
  logic             read_q;
  logic [8:2]       addr_q;

  logic             wr_ctrl_d;
  logic             wr_gen_size_d;
  logic             wr_err_d;
  logic             wr_dbg_sel_d;
  logic             wr_ctrl_q;
  logic             wr_gen_size_q;
  logic             wr_err_q;
  logic             wr_dbg_sel_q;
  logic             wr_gate_q;
  logic             copy_gate_q;
  logic             wr_clk;
  logic             copy_clk;

  logic             mismatch_q;
  logic             overflow_q;
  logic [15:0]      mismatch_count;
  logic [15:0]      overflow_count;
  logic [31:0]      guard_count;

  logic             rd_local;
  logic             rd_fault;
  logic             rd_start;
  logic [1:0]       rd_bank;
  logic [4:0]       rd_sel;
  logic [7:0]       rd_row;
  logic [31:0]      rd_word;

  logic             hreadyout_q;
  logic             hresp_q;
  logic [31:0]      hrdata_q;
  logic             error_first;

  logic             rd_busy_q;
  logic [1:0]       rd_bank_q;
  logic             rd_debug_q;
  logic [3:0]       rd_wait_q;
  logic [3:0]       rd_done_q;
  logic [3:0][63:0] rd_data;
  logic [3:0]       rd_data_clk;
  logic             sel_clk;
  logic             rd_finish;
  logic [63:0]      rd_result;

  logic [3:0]       rd_valid_q;
  logic [3:0][4:0]  rd_sel_q;
  logic [3:0][7:0]  rd_row_q;

  logic [3:0]       cfg_enable_q;
  logic [3:0][3:0]  cfg_dead_thr_q;
  logic [3:0][3:0]  cfg_live_thr_q;
  logic [3:0][15:0] cfg_gen_size_q;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  // The map check takes the address pins alone, so that an ERROR can start
  // in the first data-phase cycle. Reads are decoded one edge later from the
  // registered address.
  assign xfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_comb begin
    map_hit = 1'b0;
    if (ahb_haddr[1:0] != 2'b00) begin
      map_hit = 1'b0;
    end else if (ahb_haddr[11:8] == 4'h1) begin
      map_hit = ahb_haddr[5:2] <= EVENT_WITHHELD;
    end else if (ahb_haddr[11:8] == 4'h0) begin
      case (ahb_haddr[7:2])
        WORD_ID, WORD_CTRL, WORD_GEN_SIZE, WORD_STATUS, WORD_ERR, WORD_ERR_COUNT,
        WORD_MBIST_FAIL, WORD_MBIST_CYC, WORD_DBG_SEL, WORD_DBG_LO, WORD_DBG_HI,
        WORD_GUARD: begin
          map_hit = 1'b1;
        end
        default: begin
          map_hit = 1'b0;
        end
      endcase
    end
  end

  assign xfer_error = (ahb_hsize != 3'b010) || !map_hit;
  assign wr_ok      = xfer && !xfer_error && ahb_hwrite;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= xfer && !xfer_error && !ahb_hwrite;
    end
  end

  // Bits 11:9 are 0 in every mapped address.
  always_ff @(posedge mesh_clk) begin
    if (xfer) begin
      addr_q <= ahb_haddr[8:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Read decode, first data-phase cycle
  // ---------------------------------------------------------------------------
  always_comb begin
    rd_local = 1'b1;
    rd_fault = 1'b0;
    rd_bank  = addr_q[7:6];
    rd_sel   = {1'b0, addr_q[5:2]};
    rd_row   = 8'd0;
    rd_word  = 32'd0;

    if (addr_q[8]) begin
      if (addr_q[5:2] == EVENT_WITHHELD) begin
        rd_word = withheld_count[addr_q[7:6]];
      end else begin
        rd_local = 1'b0;
      end
    end else begin
      case (addr_q[7:2])
        WORD_ID: begin
          rd_word = ID_VALUE;
        end
        WORD_CTRL: begin
          rd_word = {20'd0, ctrl_live_thr_q, ctrl_dead_thr_q, 3'd0, ctrl_enable_q};
        end
        WORD_GEN_SIZE: begin
          rd_word = {16'd0, gen_size_q};
        end
        WORD_STATUS: begin
          rd_word = {27'd0, credits_granted, mbist_pass, mbist_done, mbist_running, init_done_all};
        end
        WORD_ERR: begin
          rd_word = {30'd0, err_q};
        end
        WORD_ERR_COUNT: begin
          rd_word = {overflow_count, mismatch_count};
        end
        WORD_MBIST_FAIL: begin
          rd_word = {12'd0, mbist_fail};
        end
        WORD_MBIST_CYC: begin
          rd_word = {16'd0, mbist_cycles};
        end
        WORD_DBG_SEL: begin
          rd_word = {16'd0, dbg_row_q, 3'd0, dbg_macro_q, dbg_bank_q};
        end
        WORD_DBG_LO: begin
          rd_local = 1'b0;
          rd_fault = dbg_macro_q > MACRO_LAST;
          rd_bank  = dbg_bank_q;
          rd_sel   = SEL_DEBUG + {2'd0, dbg_macro_q};
          rd_row   = dbg_row_q;
        end
        WORD_DBG_HI: begin
          rd_word = dbg_hi_q;
        end
        WORD_GUARD: begin
          rd_word = guard_count;
        end
        default: begin
          rd_word = 32'd0;
        end
      endcase
    end
  end

  assign rd_start = read_q && !rd_local && !rd_fault;

  // ---------------------------------------------------------------------------
  // Transfer response
  // ---------------------------------------------------------------------------
  // Every read waits one cycle for its decode. A local word is then returned,
  // a bank read holds the wait until the bank answers, and a debug read of a
  // reserved macro number ends with the two-cycle ERROR.
  assign error_first = !hreadyout_q && hresp_q;
  assign rd_result   = rd_data[rd_bank_q];
  assign rd_finish   = rd_busy_q && rd_done_q[rd_bank_q];

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (error_first) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b1;
    end else if (rd_busy_q) begin
      hreadyout_q <= rd_finish;
      hresp_q     <= 1'b0;
    end else if (read_q) begin
      hreadyout_q <= rd_local;
      hresp_q     <= rd_fault;
    end else if (xfer && xfer_error) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b1;
    end else if (xfer && !ahb_hwrite) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b0;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (read_q && rd_local) begin
      hrdata_q <= rd_word;
    end else if (rd_finish) begin
      hrdata_q <= rd_result[31:0];
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  assign wr_ctrl_d     = wr_ok && (ahb_haddr == 12'h004);
  assign wr_gen_size_d = wr_ok && (ahb_haddr == 12'h008);
  assign wr_err_d      = wr_ok && (ahb_haddr == 12'h010);
  assign wr_dbg_sel_d  = wr_ok && (ahb_haddr == 12'h020);

  // The gate enables are open through reset, so that the gated registers
  // take their reset values.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      wr_ctrl_q     <= 1'b0;
      wr_gen_size_q <= 1'b0;
      wr_err_q      <= 1'b0;
      wr_dbg_sel_q  <= 1'b0;
      wr_gate_q     <= 1'b1;
      copy_gate_q   <= 1'b1;
    end else begin
      wr_ctrl_q     <= wr_ctrl_d;
      wr_gen_size_q <= wr_gen_size_d;
      wr_err_q      <= wr_err_d;
      wr_dbg_sel_q  <= wr_dbg_sel_d;
      wr_gate_q     <= wr_ctrl_d || wr_gen_size_d || wr_dbg_sel_d;
      copy_gate_q   <= wr_ctrl_q || wr_gen_size_q;
    end
  end

  // writable registers, in the write's data phase
  dbp_clock_gate u_wr_gate (
    .clk_in      (mesh_clk),
    .enable      (wr_gate_q),
    .test_enable (tst_scan_en),
    .clk_out     (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (!mesh_rst_n) begin
      ctrl_enable_q   <= 1'b0;
      ctrl_dead_thr_q <= 4'd12;
      ctrl_live_thr_q <= 4'd3;
      gen_size_q      <= 16'd1024;
      dbg_bank_q      <= 2'd0;
      dbg_macro_q     <= 3'd0;
      dbg_row_q       <= 8'd0;
    end else begin
      if (wr_ctrl_q) begin
        ctrl_enable_q   <= ahb_hwdata[0];
        ctrl_dead_thr_q <= ahb_hwdata[7:4];
        ctrl_live_thr_q <= ahb_hwdata[11:8];
      end
      if (wr_gen_size_q) begin
        gen_size_q <= ahb_hwdata[15:0];
      end
      if (wr_dbg_sel_q) begin
        dbg_bank_q  <= ahb_hwdata[1:0];
        dbg_macro_q <= ahb_hwdata[4:2];
        dbg_row_q   <= ahb_hwdata[15:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error flags and counts
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      mismatch_q <= 1'b0;
      overflow_q <= 1'b0;
      err_q      <= 2'b00;
    end else begin
      mismatch_q <= mismatch_event;
      overflow_q <= overflow_event;
      err_q      <= (wr_err_q ? (err_q & ~ahb_hwdata[1:0]) : err_q) | {overflow_q, mismatch_q};
    end
  end

  lenham_event_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_mismatch_count (
    .mesh_clk    (mesh_clk),
    .mesh_rst_n  (mesh_rst_n),
    .tst_scan_en (tst_scan_en),
    .count_event (mismatch_event),
    .count_value (mismatch_count)
  );

  lenham_event_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_overflow_count (
    .mesh_clk    (mesh_clk),
    .mesh_rst_n  (mesh_rst_n),
    .tst_scan_en (tst_scan_en),
    .count_event (overflow_event),
    .count_value (overflow_count)
  );

  lenham_event_counter #(
    .WIDTH    (32),
    .SATURATE (1'b0)
  ) u_guard_count (
    .mesh_clk    (mesh_clk),
    .mesh_rst_n  (mesh_rst_n),
    .tst_scan_en (tst_scan_en),
    .count_event (guard_event),
    .count_value (guard_count)
  );

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      rd_busy_q  <= 1'b0;
      rd_wait_q  <= '0;
      rd_valid_q <= '0;
      rd_done_q  <= '0;
    end else begin
      rd_done_q  <= bank_rd_done;
      rd_valid_q <= '0;
      if (rd_start) begin
        rd_busy_q           <= 1'b1;
        rd_wait_q[rd_bank]  <= 1'b1;
        rd_valid_q[rd_bank] <= 1'b1;
      end else if (rd_finish) begin
        rd_busy_q <= 1'b0;
        rd_wait_q <= '0;
      end
    end
  end

  // selection registers, clocked in the first data-phase cycle of a read
  dbp_clock_gate u_sel_gate (
    .clk_in      (mesh_clk),
    .enable      (read_q),
    .test_enable (tst_scan_en),
    .clk_out     (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    if (rd_start) begin
      rd_bank_q         <= rd_bank;
      rd_debug_q        <= !addr_q[8];
      rd_sel_q[rd_bank] <= rd_sel;
      rd_row_q[rd_bank] <= rd_row;
    end
  end

  // The capture registers of a bank are clocked only while a read of that
  // bank is outstanding.
  for (genvar b = 0; b < 4; b++) begin : g_rd_data
    logic [63:0] data_q;

    dbp_clock_gate u_rd_gate (
      .clk_in      (mesh_clk),
      .enable      (rd_wait_q[b]),
      .test_enable (tst_scan_en),
      .clk_out     (rd_data_clk[b])
    );

    always_ff @(posedge rd_data_clk[b]) begin
      if (bank_rd_done[b]) begin
        data_q <= bank_rd_data[b];
      end
    end

    assign rd_data[b] = data_q;
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      dbg_hi_q <= 32'd0;
    end else if (rd_finish && rd_debug_q) begin
      dbg_hi_q <= rd_result[63:32];
    end
  end

  assign bank_rd_valid = rd_valid_q;
  assign bank_rd_sel   = rd_sel_q;
  assign bank_rd_row   = rd_row_q;

  // ---------------------------------------------------------------------------
  // Bank configuration registers
  // ---------------------------------------------------------------------------
  // Copies taken at the edge after a write of CTRL or GEN_SIZE
  dbp_clock_gate u_copy_gate (
    .clk_in      (mesh_clk),
    .enable      (copy_gate_q),
    .test_enable (tst_scan_en),
    .clk_out     (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!mesh_rst_n) begin
      cfg_enable_q <= '0;
      for (int b = 0; b < 4; b++) begin
        cfg_dead_thr_q[b] <= 4'd12;
        cfg_live_thr_q[b] <= 4'd3;
        cfg_gen_size_q[b] <= 16'd1024;
      end
    end else begin
      cfg_enable_q <= {4{ctrl_enable_q}};
      for (int b = 0; b < 4; b++) begin
        cfg_dead_thr_q[b] <= ctrl_dead_thr_q;
        cfg_live_thr_q[b] <= ctrl_live_thr_q;
        cfg_gen_size_q[b] <= gen_size_q;
      end
    end
  end

  assign bank_cfg_enable   = cfg_enable_q;
  assign bank_cfg_dead_thr = cfg_dead_thr_q;
  assign bank_cfg_live_thr = cfg_live_thr_q;
  assign bank_cfg_gen_size = cfg_gen_size_q;

endmodule
