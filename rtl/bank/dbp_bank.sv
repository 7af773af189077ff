// ----------------------------------------------------------------------------
// dbp_bank.sv  Bank partition: lookups, updates, sampler, memory test
// ----------------------------------------------------------------------------
module dbp_bank #(
  parameter int UPD_DEPTH = 16
) (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // requests
  input  logic        req_valid,
  input  logic [11:0] req_sig,
  input  logic [5:0]  req_tag,
  input  logic [24:0] req_key,

  // predictions
  output logic        prd_valid,
  output logic [5:0]  prd_tag,
  output logic [1:0]  prd_code,

  // notices
  input  logic        ntc_valid,
  input  logic        ntc_evict,
  input  logic [11:0] ntc_sig,
  input  logic [10:0] ntc_entry,
  input  logic [24:0] ntc_key,
  output logic        ntc_credit,

  // configuration and register reads
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_dead_thr,
  input  logic [3:0]  cfg_live_thr,
  input  logic [15:0] cfg_gen_size,
  input  logic        cfg_init_start,
  input  logic        cfg_rd_valid,
  input  logic [4:0]  cfg_rd_sel,
  input  logic [7:0]  cfg_rd_row,
  output logic        cfg_rd_done,
  output logic [63:0] cfg_rd_data,
  output logic        cfg_init_done,
  output logic        cfg_starve,

  // memory test
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_idle,
  output logic        bist_done,
  output logic [4:0]  bist_fail,

  // power
  input  logic        pwr_wake,

  // test
  input  logic        tst_scan_mode,
  input  logic        tst_scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  tst_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  tst_scan_out
);

  localparam int         NOTICE_W   = 49;
  localparam logic [7:0] LAST_ROW   = 8'hFF;
  localparam logic [1:0] CODE_NONE  = 2'd0;
  localparam logic [1:0] CODE_LIVE  = 2'd1;
  localparam logic [1:0] CODE_DEAD  = 2'd2;

  // scan chains are stitched by the flow
  assign tst_scan_out = '0;

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------
  // Every register and macro below runs on bank_clk; root_en_q alone sees
  // mesh_clk. Its enable and wake terms are at the end of the module.
  logic root_en_q;
  logic bank_clk;

  dbp_clock_gate u_root_gate (
    .clk_in      (mesh_clk),
    .enable      (root_en_q),
    .test_enable (tst_scan_en),
    .clk_out     (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The reset port is registered like every other partition port, so the path
  // from the top's reset port ends at this register beside the bank's pin and
  // the bank's own fan-out tree starts here. The bank's logic takes reset one
  // cycle after the top's, well within the 4-cycle minimum. A bank whose root
  // gate was closed misses the first reset edge and sees the other three.
  logic reset_n_q;

  always_ff @(posedge bank_clk) begin
    reset_n_q <= mesh_rst_n;
  end

  // --------------------------------------------------------------------------
  // Bank input register
  // --------------------------------------------------------------------------
  logic        req_valid_q;
  logic [11:0] req_sig_q;
  logic [5:0]  req_tag_q;
  logic [24:0] req_key_q;
  logic        ntc_valid_q;
  logic        ntc_evict_q;
  logic [11:0] ntc_sig_q;
  logic [10:0] ntc_entry_q;
  logic [24:0] ntc_key_q;
  logic        cfg_enable_q;
  logic [3:0]  cfg_dead_thr_q;
  logic [3:0]  cfg_live_thr_q;
  logic [15:0] cfg_gen_size_q;
  logic        cfg_init_start_q;
  logic        cfg_rd_valid_q;
  logic [4:0]  cfg_rd_sel_q;
  logic [7:0]  cfg_rd_row_q;
  logic        bist_mode_q;
  logic        bist_start_q;

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      req_valid_q      <= 1'b0;
      ntc_valid_q      <= 1'b0;
      cfg_init_start_q <= 1'b0;
      cfg_rd_valid_q   <= 1'b0;
      bist_mode_q      <= 1'b0;
      bist_start_q     <= 1'b0;
    end else begin
      req_valid_q      <= req_valid;
      ntc_valid_q      <= ntc_valid;
      cfg_init_start_q <= cfg_init_start;
      cfg_rd_valid_q   <= cfg_rd_valid;
      bist_mode_q      <= bist_mode;
      bist_start_q     <= bist_start;
    end
  end

  always_ff @(posedge bank_clk) begin
    req_sig_q      <= req_sig;
    req_tag_q      <= req_tag;
    req_key_q      <= req_key;
    ntc_evict_q    <= ntc_evict;
    ntc_sig_q      <= ntc_sig;
    ntc_entry_q    <= ntc_entry;
    ntc_key_q      <= ntc_key;
    cfg_enable_q   <= cfg_enable;
    cfg_dead_thr_q <= cfg_dead_thr;
    cfg_live_thr_q <= cfg_live_thr;
    cfg_gen_size_q <= cfg_gen_size;
    cfg_rd_sel_q   <= cfg_rd_sel;
    cfg_rd_row_q   <= cfg_rd_row;
  end

  // --------------------------------------------------------------------------
  // Initialisation: 256 write cycles on every macro
  // --------------------------------------------------------------------------
  logic       init_active_q;
  logic [7:0] init_row_q;
  logic       init_done_q;

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      init_active_q <= 1'b0;
      init_row_q    <= '0;
      init_done_q   <= 1'b0;
    end else if (bist_mode_q) begin
      init_active_q <= 1'b0;
      init_done_q   <= 1'b0;
    end else if (cfg_init_start_q) begin
      init_active_q <= 1'b1;
      init_row_q    <= '0;
      init_done_q   <= 1'b0;
    end else if (init_active_q) begin
      init_row_q <= init_row_q + 8'd1;
      if (init_row_q == LAST_ROW) begin
        init_active_q <= 1'b0;
        init_done_q   <= 1'b1;
      end
    end
  end

  assign cfg_init_done = init_done_q;

  // --------------------------------------------------------------------------
  // Request pipeline: macro read, read data, prediction
  // --------------------------------------------------------------------------
  logic        s2_valid_q;
  logic [5:0]  s2_tag_q;
  logic [11:0] s2_sig_q;
  logic        s3_valid_q;
  logic [5:0]  s3_tag_q;
  logic [11:0] s3_sig_q;
  logic        s2_clk;
  logic        s3_clk;

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= req_valid_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  dbp_clock_gate u_s2_gate (
    .clk_in      (bank_clk),
    .enable      (req_valid_q),
    .test_enable (tst_scan_en),
    .clk_out     (s2_clk)
  );

  dbp_clock_gate u_s3_gate (
    .clk_in      (bank_clk),
    .enable      (s2_valid_q),
    .test_enable (tst_scan_en),
    .clk_out     (s3_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_tag_q <= req_tag_q;
    s2_sig_q <= req_sig_q;
  end

  always_ff @(posedge s3_clk) begin
    s3_tag_q <= s2_tag_q;
    s3_sig_q <= s2_sig_q;
  end

  // --------------------------------------------------------------------------
  // Pending-update queue
  // --------------------------------------------------------------------------
  logic                head_valid;
  logic [NOTICE_W-1:0] head_data;
  logic                head_evict;
  logic [11:0]         head_sig;
  logic [10:0]         head_entry;
  logic [24:0]         head_key;
  logic                head_allow;
  logic                head_pop;
  logic                fill_ready;

  dbp_notice_queue #(
    .DEPTH (UPD_DEPTH),
    .WIDTH (NOTICE_W)
  ) u_notice_queue (
    .mesh_clk   (bank_clk),
    .mesh_rst_n (reset_n_q),
    .push       (ntc_valid_q),
    .push_data  ({ntc_evict_q, ntc_sig_q, ntc_entry_q, ntc_key_q}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign {head_evict, head_sig, head_entry, head_key} = head_data;

  assign head_allow = !init_active_q && !bist_mode_q && (head_evict || fill_ready);

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------
  logic        ctr_enable;
  logic        ctr_write;
  logic [7:0]  ctr_addr;
  logic [63:0] ctr_wdata;
  logic [63:0] ctr_rd_q;
  logic [1:0]  sig_enable;
  logic [1:0]  sig_write;
  logic [7:0]  sig0_addr;
  logic [7:0]  sig1_addr;
  logic [63:0] sig_wdata;
  logic [63:0] sig0_rd_q;
  logic [63:0] sig1_rd_q;
  logic [1:0]  blm_read;
  logic [6:0]  blm_raddr;
  logic [1:0]  blm_write;
  logic [6:0]  blm0_waddr;
  logic [6:0]  blm1_waddr;
  logic [63:0] blm0_wdata;
  logic [63:0] blm1_wdata;
  logic [63:0] blm0_wmask;
  logic [63:0] blm1_wmask;
  logic [63:0] blm0_rd_q;
  logic [63:0] blm1_rd_q;

  logic        inc_push;
  logic [11:0] inc_sig;
  logic [2:0]  inc_count;
  logic        evict_invalid;
  logic        probe_hit;
  logic [63:0] look_data;
  logic        dec_valid;
  logic        dec_drop;
  logic        ctr_wait_long;
  logic        blm_wait_long;
  logic        ctr_idle;
  logic        sig_idle;
  logic        blm_idle;

  logic        ctr_dbg_start;
  logic        sig_dbg_start;
  logic        blm_dbg_start;
  logic        ctr_dbg_done;
  logic        sig_dbg_done;
  logic        blm_dbg_done;
  logic [63:0] ctr_dbg_data;
  logic [63:0] sig_dbg_data;
  logic [63:0] blm_dbg_data;

  dbp_signature_engine u_signature_engine (
    .mesh_clk      (bank_clk),
    .mesh_rst_n    (reset_n_q),
    .head_valid    (head_valid),
    .head_evict    (head_evict),
    .head_sig      (head_sig),
    .head_entry    (head_entry),
    .head_allow    (head_allow),
    .head_pop      (head_pop),
    .inc_count     (inc_count),
    .inc_push      (inc_push),
    .inc_sig       (inc_sig),
    .evict_invalid (evict_invalid),
    .dbg_start     (sig_dbg_start),
    .dbg_ram       (cfg_rd_sel_q[1]),
    .dbg_row       (cfg_rd_row_q),
    .dbg_done      (sig_dbg_done),
    .dbg_data      (sig_dbg_data),
    .init_write    (init_active_q),
    .init_row      (init_row_q),
    .ram_enable    (sig_enable),
    .ram_write     (sig_write),
    .ram0_addr     (sig0_addr),
    .ram1_addr     (sig1_addr),
    .ram_wdata     (sig_wdata),
    .ram0_rd_q     (sig0_rd_q),
    .ram1_rd_q     (sig1_rd_q),
    .idle          (sig_idle)
  );

  dbp_sampler u_sampler (
    .mesh_clk    (bank_clk),
    .mesh_rst_n  (reset_n_q),
    .req_valid_q (req_valid_q),
    .req_key_q   (req_key_q),
    .probe_hit   (probe_hit),
    .fill_insert (head_pop && !head_evict),
    .fill_key    (head_key),
    .fill_ready  (fill_ready),
    .gen_size    (cfg_gen_size_q),
    .dbg_start   (blm_dbg_start),
    .dbg_gen     (cfg_rd_sel_q[2:0] == 3'd4),
    .dbg_row     (cfg_rd_row_q[6:0]),
    .dbg_done    (blm_dbg_done),
    .dbg_data    (blm_dbg_data),
    .init_write  (init_active_q),
    .init_row    (init_row_q),
    .ram_read    (blm_read),
    .ram_raddr   (blm_raddr),
    .ram_write   (blm_write),
    .ram0_waddr  (blm0_waddr),
    .ram1_waddr  (blm1_waddr),
    .ram0_wdata  (blm0_wdata),
    .ram1_wdata  (blm1_wdata),
    .ram0_wmask  (blm0_wmask),
    .ram1_wmask  (blm1_wmask),
    .ram0_rd_q   (blm0_rd_q),
    .ram1_rd_q   (blm1_rd_q),
    .wait_long   (blm_wait_long),
    .idle        (blm_idle)
  );

  dbp_counter_engine u_counter_engine (
    .mesh_clk    (bank_clk),
    .mesh_rst_n  (reset_n_q),
    .req_valid_q (req_valid_q),
    .req_row     (req_sig_q[11:4]),
    .look_valid  (s3_valid_q),
    .look_sig    (s3_sig_q),
    .look_hit    (probe_hit),
    .look_data   (look_data),
    .dec_valid   (dec_valid),
    .dec_drop    (dec_drop),
    .inc_push    (inc_push),
    .inc_sig     (inc_sig),
    .inc_count   (inc_count),
    .dbg_start   (ctr_dbg_start),
    .dbg_row     (cfg_rd_row_q),
    .dbg_done    (ctr_dbg_done),
    .dbg_data    (ctr_dbg_data),
    .init_write  (init_active_q),
    .init_row    (init_row_q),
    .ram_enable  (ctr_enable),
    .ram_write   (ctr_write),
    .ram_addr    (ctr_addr),
    .ram_wdata   (ctr_wdata),
    .ram_rd_q    (ctr_rd_q),
    .wait_long   (ctr_wait_long),
    .idle        (ctr_idle),
    .tst_scan_en (tst_scan_en)
  );

  // --------------------------------------------------------------------------
  // Prediction into the bank output register
  // --------------------------------------------------------------------------
  logic [3:0] ctr_value;
  logic [1:0] code;
  logic       prd_valid_q;
  logic [5:0] prd_tag_q;
  logic [1:0] prd_code_q;

  always_comb begin
    ctr_value = look_data[4*s3_sig_q[3:0] +: 4];
    if (!cfg_enable_q) begin
      code = CODE_NONE;
    end else if (ctr_value >= cfg_dead_thr_q) begin
      code = CODE_DEAD;
    end else if (ctr_value <= cfg_live_thr_q) begin
      code = CODE_LIVE;
    end else begin
      code = CODE_NONE;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      prd_valid_q <= 1'b0;
    end else begin
      prd_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    prd_tag_q  <= s3_tag_q;
    prd_code_q <= code;
  end

  assign prd_valid = prd_valid_q;
  assign prd_tag   = prd_tag_q;
  assign prd_code  = prd_code_q;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic        mb_ram_enable;
  logic        mb_rf_enable;
  logic        mb_write;
  logic [7:0]  mb_addr;
  logic [63:0] mb_wdata;
  logic [63:0] mb_wmask;
  logic        mb_idle;

  dbp_single_port_ram u_ctr_ram (
    .mesh_clk      (bank_clk),
    .mesh_rst_n    (reset_n_q),
    .func_enable   (ctr_enable),
    .func_write    (ctr_write),
    .func_addr     (ctr_addr),
    .func_wdata    (ctr_wdata),
    .bist_select   (bist_mode_q),
    .bist_enable   (mb_ram_enable),
    .bist_write    (mb_write),
    .bist_addr     (mb_addr),
    .bist_wdata    (mb_wdata),
    .rd_q          (ctr_rd_q),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en)
  );

  dbp_single_port_ram u_sig_ram0 (
    .mesh_clk      (bank_clk),
    .mesh_rst_n    (reset_n_q),
    .func_enable   (sig_enable[0]),
    .func_write    (sig_write[0]),
    .func_addr     (sig0_addr),
    .func_wdata    (sig_wdata),
    .bist_select   (bist_mode_q),
    .bist_enable   (mb_ram_enable),
    .bist_write    (mb_write),
    .bist_addr     (mb_addr),
    .bist_wdata    (mb_wdata),
    .rd_q          (sig0_rd_q),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en)
  );

  dbp_single_port_ram u_sig_ram1 (
    .mesh_clk      (bank_clk),
    .mesh_rst_n    (reset_n_q),
    .func_enable   (sig_enable[1]),
    .func_write    (sig_write[1]),
    .func_addr     (sig1_addr),
    .func_wdata    (sig_wdata),
    .bist_select   (bist_mode_q),
    .bist_enable   (mb_ram_enable),
    .bist_write    (mb_write),
    .bist_addr     (mb_addr),
    .bist_wdata    (mb_wdata),
    .rd_q          (sig1_rd_q),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en)
  );

  dbp_two_port_ram u_blm_ram0 (
    .mesh_clk      (bank_clk),
    .mesh_rst_n    (reset_n_q),
    .func_read     (blm_read[0]),
    .func_raddr    (blm_raddr),
    .func_write    (blm_write[0]),
    .func_waddr    (blm0_waddr),
    .func_wdata    (blm0_wdata),
    .func_wmask    (blm0_wmask),
    .bist_select   (bist_mode_q),
    .bist_enable   (mb_rf_enable),
    .bist_write    (mb_write),
    .bist_addr     (mb_addr[6:0]),
    .bist_wdata    (mb_wdata),
    .bist_wmask    (mb_wmask),
    .rd_q          (blm0_rd_q),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en)
  );

  dbp_two_port_ram u_blm_ram1 (
    .mesh_clk      (bank_clk),
    .mesh_rst_n    (reset_n_q),
    .func_read     (blm_read[1]),
    .func_raddr    (blm_raddr),
    .func_write    (blm_write[1]),
    .func_waddr    (blm1_waddr),
    .func_wdata    (blm1_wdata),
    .func_wmask    (blm1_wmask),
    .bist_select   (bist_mode_q),
    .bist_enable   (mb_rf_enable),
    .bist_write    (mb_write),
    .bist_addr     (mb_addr[6:0]),
    .bist_wdata    (mb_wdata),
    .bist_wmask    (mb_wmask),
    .rd_q          (blm1_rd_q),
    .tst_scan_mode (tst_scan_mode),
    .tst_scan_en   (tst_scan_en)
  );

  dbp_mbist u_mbist (
    .mesh_clk     (bank_clk),
    .mesh_rst_n   (reset_n_q),
    .bist_mode_q  (bist_mode_q),
    .bist_start_q (bist_start_q),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .idle         (mb_idle),
    .ram_enable   (mb_ram_enable),
    .rf_enable    (mb_rf_enable),
    .ram_write    (mb_write),
    .ram_addr     (mb_addr),
    .ram_wdata    (mb_wdata),
    .ram_wmask    (mb_wmask),
    .ctr_rd_q     (ctr_rd_q),
    .sig0_rd_q    (sig0_rd_q),
    .sig1_rd_q    (sig1_rd_q),
    .blm0_rd_q    (blm0_rd_q),
    .blm1_rd_q    (blm1_rd_q)
  );

  // --------------------------------------------------------------------------
  // Register reads: event counters and debug rows
  // --------------------------------------------------------------------------
  // During memory test a debug read makes no macro access and returns the
  // macro's read-data register.
  logic        rd_debug;
  logic [2:0]  rd_macro;
  logic        rd_now;
  logic [63:0] rd_now_data;
  logic [31:0] event_value;
  logic [63:0] macro_rd_q;
  logic        cfg_rd_done_q;
  logic [63:0] cfg_rd_data_q;

  assign rd_debug = cfg_rd_sel_q[4];
  assign rd_macro = cfg_rd_sel_q[2:0];

  always_comb begin
    case (rd_macro)
      3'd0:    macro_rd_q = ctr_rd_q;
      3'd1:    macro_rd_q = sig0_rd_q;
      3'd2:    macro_rd_q = sig1_rd_q;
      3'd3:    macro_rd_q = blm0_rd_q;
      3'd4:    macro_rd_q = blm1_rd_q;
      default: macro_rd_q = '0;
    endcase
  end

  assign ctr_dbg_start = cfg_rd_valid_q && rd_debug && !bist_mode_q && rd_macro == 3'd0;
  assign sig_dbg_start = cfg_rd_valid_q && rd_debug && !bist_mode_q &&
                         (rd_macro == 3'd1 || rd_macro == 3'd2);
  assign blm_dbg_start = cfg_rd_valid_q && rd_debug && !bist_mode_q &&
                         (rd_macro == 3'd3 || rd_macro == 3'd4);
  assign rd_now        = cfg_rd_valid_q && !ctr_dbg_start && !sig_dbg_start && !blm_dbg_start;
  assign rd_now_data   = rd_debug ? macro_rd_q : {32'd0, event_value};

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      cfg_rd_done_q <= 1'b0;
    end else begin
      cfg_rd_done_q <= rd_now || ctr_dbg_done || sig_dbg_done || blm_dbg_done;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (ctr_dbg_done) begin
      cfg_rd_data_q <= ctr_dbg_data;
    end else if (sig_dbg_done) begin
      cfg_rd_data_q <= sig_dbg_data;
    end else if (blm_dbg_done) begin
      cfg_rd_data_q <= blm_dbg_data;
    end else begin
      cfg_rd_data_q <= rd_now_data;
    end
  end

  assign cfg_rd_done = cfg_rd_done_q;
  assign cfg_rd_data = cfg_rd_data_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // k: 0 requests, 1 dead, 2 live, 3 no-prediction, 4 sampler hits, 5 fills,
  // 6 evicts, 7 invalid evicts, 8 dropped decrements
  logic       fill_pop_q;
  logic       evict_pop_q;
  logic       evict_invalid_q;
  logic       dec_drop_q;
  logic [8:0] event_pulse;

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      fill_pop_q      <= 1'b0;
      evict_pop_q     <= 1'b0;
      evict_invalid_q <= 1'b0;
      dec_drop_q      <= 1'b0;
    end else begin
      fill_pop_q      <= head_pop && !head_evict;
      evict_pop_q     <= head_pop &&  head_evict;
      evict_invalid_q <= evict_invalid;
      dec_drop_q      <= dec_drop;
    end
  end

  assign event_pulse = {dec_drop_q,
                        evict_invalid_q,
                        evict_pop_q,
                        fill_pop_q,
                        dec_valid,
                        prd_valid_q && prd_code_q == CODE_NONE,
                        prd_valid_q && prd_code_q == CODE_LIVE,
                        prd_valid_q && prd_code_q == CODE_DEAD,
                        prd_valid_q};

  dbp_event_counters #(
    .COUNT (9)
  ) u_event_counters (
    .mesh_clk    (bank_clk),
    .mesh_rst_n  (reset_n_q),
    .event_pulse (event_pulse),
    .read_sel    (cfg_rd_sel_q[3:0]),
    .read_value  (event_value)
  );

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------
  logic ntc_credit_q;
  logic cfg_starve_q;
  logic bist_idle_q;

  always_ff @(posedge bank_clk) begin
    if (!reset_n_q) begin
      ntc_credit_q <= 1'b0;
      cfg_starve_q <= 1'b0;
      bist_idle_q  <= 1'b0;
    end else begin
      ntc_credit_q <= head_pop;
      cfg_starve_q <= ctr_wait_long || blm_wait_long;
      bist_idle_q  <= !req_valid_q && !s2_valid_q && !s3_valid_q && !prd_valid_q &&
                      !ntc_valid_q && !head_valid && !init_active_q && !cfg_rd_valid_q &&
                      ctr_idle && sig_idle && blm_idle;
    end
  end

  assign ntc_credit = ntc_credit_q;
  assign cfg_starve = cfg_starve_q;
  assign bist_idle  = bist_idle_q;

  // --------------------------------------------------------------------------
  // Root gate enable
  // --------------------------------------------------------------------------
  // A gated edge k needs root_en_q set at edge k-1, so a valid pin raised at
  // edge k is taken at k+1 only if the spine raised pwr_wake at edge k-1.
  // Busy holds the gate open while any control flag of the bank is away from
  // its rest value, and the clock runs one edge past the cycle in which busy
  // falls. That edge clears the one-cycle pulses, and every control register
  // then keeps its value: with no flag set and no valid pin, D equals Q.
  // Data registers may stop anywhere, since each is read only under a valid
  // flag that is loaded at the same edge.
  logic busy;
  logic wake;

  assign busy = req_valid_q
             || ntc_valid_q
             || cfg_init_start_q
             || cfg_rd_valid_q
             || bist_mode_q
             || bist_start_q
             || s2_valid_q
             || s3_valid_q
             || prd_valid_q
             || head_valid
             || init_active_q
             || cfg_rd_done_q
             || ntc_credit_q
             || fill_pop_q
             || evict_pop_q
             || evict_invalid_q
             || dec_drop_q
             || !ctr_idle
             || ctr_wait_long
             || !sig_idle
             || !blm_idle
             || blm_wait_long
             || cfg_starve_q
             || !mb_idle
             || !bist_idle_q;

  assign wake = pwr_wake
             || req_valid
             || ntc_valid
             || cfg_rd_valid
             || cfg_init_start
             || bist_mode
             || bist_start;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      root_en_q <= 1'b1;
    end else begin
      root_en_q <= wake || busy;
    end
  end

endmodule
