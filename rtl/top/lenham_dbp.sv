// ----------------------------------------------------------------------------
// lenham_dbp.sv  Dead-block predictor top: spine, registers, memory test
// ----------------------------------------------------------------------------
module lenham_dbp #(
  parameter int NTC_CREDITS = 8,
  parameter int UPD_DEPTH   = 16
) (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // Home-node request port
  input  logic        req_valid,
  output logic        req_ready,
  // Bits 5:0 select the home node and are constant at this one.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] req_pc,
  input  logic [5:0]  req_tag,

  // Home-node prediction port
  output logic        pred_valid,
  output logic [5:0]  pred_tag,
  output logic [1:0]  pred_code,

  // Home-node notice port
  input  logic        ntc_valid,
  input  logic        ntc_evict,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] ntc_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] ntc_pc,
  input  logic [12:0] ntc_idx,
  output logic        ntc_credit,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Test access
  input  logic        tst_scan_mode,
  input  logic        tst_scan_en,
  input  logic        tst_mbist_mode,
  // Bits 7:0 feed the top's own chains once they are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] tst_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0] tst_scan_out,
  output logic        tst_mbist_done,
  output logic        tst_mbist_pass
);

  // The spine keeps UPD_DEPTH credits for each bank, so this value must match
  // the bank's own UPD_DEPTH, which the top does not override.

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [3:0]       bank_req_valid;
  logic [3:0][11:0] bank_req_sig;
  logic [3:0][5:0]  bank_req_tag;
  logic [3:0][24:0] bank_req_key;

  logic [3:0]       bank_prd_valid;
  logic [3:0][5:0]  bank_prd_tag;
  logic [3:0][1:0]  bank_prd_code;

  logic [3:0]       bank_ntc_valid;
  logic [3:0]       bank_ntc_evict;
  logic [3:0][11:0] bank_ntc_sig;
  logic [3:0][10:0] bank_ntc_entry;
  logic [3:0][24:0] bank_ntc_key;
  logic [3:0]       bank_ntc_credit;

  logic [3:0]       bank_cfg_enable;
  logic [3:0][3:0]  bank_cfg_dead_thr;
  logic [3:0][3:0]  bank_cfg_live_thr;
  logic [3:0][15:0] bank_cfg_gen_size;

  logic [3:0]       bank_rd_valid;
  logic [3:0][4:0]  bank_rd_sel;
  logic [3:0][7:0]  bank_rd_row;
  logic [3:0]       bank_rd_done;
  logic [3:0][63:0] bank_rd_data;

  logic [3:0]       bank_init_start;
  logic [3:0]       bank_init_done;
  logic [3:0]       bank_starve;
  logic [3:0]       bank_bist_mode;
  logic [3:0]       bank_bist_start;
  logic [3:0]       bank_bist_idle;
  logic [3:0]       bank_bist_done;
  logic [3:0][4:0]  bank_bist_fail;
  logic [3:0]       pwr_wake_q;
  logic             ahb_xfer;
  logic             ingress_busy;
  logic             seq_active;

  logic             traffic_open;
  logic             credit_grant;
  logic             guard_event;
  logic             mismatch_event;
  logic             overflow_event;
  logic [3:0][31:0] withheld_count;

  logic             init_done_all;
  logic             mbist_running;
  logic [19:0]      mbist_fail;
  logic [15:0]      mbist_cycles;
  logic             credits_granted;

  // ---------------------------------------------------------------------------
  // Request path
  // ---------------------------------------------------------------------------
  lenham_req_path u_req_path (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .tst_scan_en    (tst_scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr[39:6]),
    .req_pc         (req_pc),
    .req_tag        (req_tag),
    .bank_req_valid (bank_req_valid),
    .bank_req_sig   (bank_req_sig),
    .bank_req_tag   (bank_req_tag),
    .bank_req_key   (bank_req_key),
    .bank_starve    (bank_starve),
    .traffic_open   (traffic_open),
    .guard_event    (guard_event)
  );

  // ---------------------------------------------------------------------------
  // Notice path
  // ---------------------------------------------------------------------------
  lenham_ntc_path #(
    .NTC_CREDITS (NTC_CREDITS),
    .UPD_DEPTH   (UPD_DEPTH)
  ) u_ntc_path (
    .mesh_clk        (mesh_clk),
    .mesh_rst_n      (mesh_rst_n),
    .tst_scan_en     (tst_scan_en),
    .ntc_valid       (ntc_valid),
    .ntc_evict       (ntc_evict),
    .ntc_addr        (ntc_addr[39:6]),
    .ntc_pc          (ntc_pc),
    .ntc_idx         (ntc_idx),
    .ntc_credit      (ntc_credit),
    .bank_ntc_valid  (bank_ntc_valid),
    .bank_ntc_evict  (bank_ntc_evict),
    .bank_ntc_sig    (bank_ntc_sig),
    .bank_ntc_entry  (bank_ntc_entry),
    .bank_ntc_key    (bank_ntc_key),
    .bank_ntc_credit (bank_ntc_credit),
    .traffic_open    (traffic_open),
    .credit_grant    (credit_grant),
    .ingress_busy    (ingress_busy),
    .mismatch_event  (mismatch_event),
    .overflow_event  (overflow_event),
    .withheld_count  (withheld_count)
  );

  // ---------------------------------------------------------------------------
  // Prediction merge
  // ---------------------------------------------------------------------------
  lenham_pred_merge u_pred_merge (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .bank_prd_valid (bank_prd_valid),
    .bank_prd_tag   (bank_prd_tag),
    .bank_prd_code  (bank_prd_code),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_code      (pred_code)
  );

  // ---------------------------------------------------------------------------
  // Initialisation and memory test
  // ---------------------------------------------------------------------------
  lenham_mbist_ctrl u_mbist_ctrl (
    .mesh_clk        (mesh_clk),
    .mesh_rst_n      (mesh_rst_n),
    .tst_scan_en     (tst_scan_en),
    .tst_mbist_mode  (tst_mbist_mode),
    .bank_init_start (bank_init_start),
    .bank_bist_mode  (bank_bist_mode),
    .bank_bist_start (bank_bist_start),
    .bank_init_done  (bank_init_done),
    .bank_bist_idle  (bank_bist_idle),
    .bank_bist_done  (bank_bist_done),
    .bank_bist_fail  (bank_bist_fail),
    .traffic_open    (traffic_open),
    .credit_grant    (credit_grant),
    .credits_granted (credits_granted),
    .seq_active      (seq_active),
    .init_done_all   (init_done_all),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail),
    .mbist_cycles    (mbist_cycles),
    .tst_mbist_done  (tst_mbist_done),
    .tst_mbist_pass  (tst_mbist_pass)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  lenham_regs u_regs (
    .mesh_clk          (mesh_clk),
    .mesh_rst_n        (mesh_rst_n),
    .tst_scan_en       (tst_scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .bank_cfg_enable   (bank_cfg_enable),
    .bank_cfg_dead_thr (bank_cfg_dead_thr),
    .bank_cfg_live_thr (bank_cfg_live_thr),
    .bank_cfg_gen_size (bank_cfg_gen_size),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_sel       (bank_rd_sel),
    .bank_rd_row       (bank_rd_row),
    .bank_rd_done      (bank_rd_done),
    .bank_rd_data      (bank_rd_data),
    .init_done_all     (init_done_all),
    .mbist_running     (mbist_running),
    .mbist_done        (tst_mbist_done),
    .mbist_pass        (tst_mbist_pass),
    .credits_granted   (credits_granted),
    .mbist_fail        (mbist_fail),
    .mbist_cycles      (mbist_cycles),
    .withheld_count    (withheld_count),
    .mismatch_event    (mismatch_event),
    .overflow_event    (overflow_event),
    .guard_event       (guard_event)
  );

  // ---------------------------------------------------------------------------
  // Bank wake registers
  // ---------------------------------------------------------------------------
  // A bank port register that rises at edge k is taken by the bank at edge
  // k+1, whose gated edge needs pwr_wake set at edge k-1. Each term below is
  // high in the cycle before that edge: a request accepted for the bank, a
  // notice in the port register or the ingress queue, a register transfer in
  // its address phase, and the sequencer outside the function state.
  assign ahb_xfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      pwr_wake_q <= '1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pwr_wake_q[b] <= (req_valid && req_ready && req_addr[7:6] == 2'(b))
                      || ingress_busy
                      || ahb_xfer
                      || seq_active;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  dbp_bank u_bank0 (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .req_valid      (bank_req_valid[0]),
    .req_sig        (bank_req_sig[0]),
    .req_tag        (bank_req_tag[0]),
    .req_key        (bank_req_key[0]),
    .prd_valid      (bank_prd_valid[0]),
    .prd_tag        (bank_prd_tag[0]),
    .prd_code       (bank_prd_code[0]),
    .ntc_valid      (bank_ntc_valid[0]),
    .ntc_evict      (bank_ntc_evict[0]),
    .ntc_sig        (bank_ntc_sig[0]),
    .ntc_entry      (bank_ntc_entry[0]),
    .ntc_key        (bank_ntc_key[0]),
    .ntc_credit     (bank_ntc_credit[0]),
    .cfg_enable     (bank_cfg_enable[0]),
    .cfg_dead_thr   (bank_cfg_dead_thr[0]),
    .cfg_live_thr   (bank_cfg_live_thr[0]),
    .cfg_gen_size   (bank_cfg_gen_size[0]),
    .cfg_init_start (bank_init_start[0]),
    .cfg_rd_valid   (bank_rd_valid[0]),
    .cfg_rd_sel     (bank_rd_sel[0]),
    .cfg_rd_row     (bank_rd_row[0]),
    .cfg_rd_done    (bank_rd_done[0]),
    .cfg_rd_data    (bank_rd_data[0]),
    .cfg_init_done  (bank_init_done[0]),
    .cfg_starve     (bank_starve[0]),
    .bist_mode      (bank_bist_mode[0]),
    .bist_start     (bank_bist_start[0]),
    .bist_idle      (bank_bist_idle[0]),
    .bist_done      (bank_bist_done[0]),
    .bist_fail      (bank_bist_fail[0]),
    .pwr_wake       (pwr_wake_q[0]),
    .tst_scan_mode  (tst_scan_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[15:8]),
    .tst_scan_out   (tst_scan_out[15:8])
  );

  dbp_bank u_bank1 (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .req_valid      (bank_req_valid[1]),
    .req_sig        (bank_req_sig[1]),
    .req_tag        (bank_req_tag[1]),
    .req_key        (bank_req_key[1]),
    .prd_valid      (bank_prd_valid[1]),
    .prd_tag        (bank_prd_tag[1]),
    .prd_code       (bank_prd_code[1]),
    .ntc_valid      (bank_ntc_valid[1]),
    .ntc_evict      (bank_ntc_evict[1]),
    .ntc_sig        (bank_ntc_sig[1]),
    .ntc_entry      (bank_ntc_entry[1]),
    .ntc_key        (bank_ntc_key[1]),
    .ntc_credit     (bank_ntc_credit[1]),
    .cfg_enable     (bank_cfg_enable[1]),
    .cfg_dead_thr   (bank_cfg_dead_thr[1]),
    .cfg_live_thr   (bank_cfg_live_thr[1]),
    .cfg_gen_size   (bank_cfg_gen_size[1]),
    .cfg_init_start (bank_init_start[1]),
    .cfg_rd_valid   (bank_rd_valid[1]),
    .cfg_rd_sel     (bank_rd_sel[1]),
    .cfg_rd_row     (bank_rd_row[1]),
    .cfg_rd_done    (bank_rd_done[1]),
    .cfg_rd_data    (bank_rd_data[1]),
    .cfg_init_done  (bank_init_done[1]),
    .cfg_starve     (bank_starve[1]),
    .bist_mode      (bank_bist_mode[1]),
    .bist_start     (bank_bist_start[1]),
    .bist_idle      (bank_bist_idle[1]),
    .bist_done      (bank_bist_done[1]),
    .bist_fail      (bank_bist_fail[1]),
    .pwr_wake       (pwr_wake_q[1]),
    .tst_scan_mode  (tst_scan_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[23:16]),
    .tst_scan_out   (tst_scan_out[23:16])
  );

  dbp_bank u_bank2 (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .req_valid      (bank_req_valid[2]),
    .req_sig        (bank_req_sig[2]),
    .req_tag        (bank_req_tag[2]),
    .req_key        (bank_req_key[2]),
    .prd_valid      (bank_prd_valid[2]),
    .prd_tag        (bank_prd_tag[2]),
    .prd_code       (bank_prd_code[2]),
    .ntc_valid      (bank_ntc_valid[2]),
    .ntc_evict      (bank_ntc_evict[2]),
    .ntc_sig        (bank_ntc_sig[2]),
    .ntc_entry      (bank_ntc_entry[2]),
    .ntc_key        (bank_ntc_key[2]),
    .ntc_credit     (bank_ntc_credit[2]),
    .cfg_enable     (bank_cfg_enable[2]),
    .cfg_dead_thr   (bank_cfg_dead_thr[2]),
    .cfg_live_thr   (bank_cfg_live_thr[2]),
    .cfg_gen_size   (bank_cfg_gen_size[2]),
    .cfg_init_start (bank_init_start[2]),
    .cfg_rd_valid   (bank_rd_valid[2]),
    .cfg_rd_sel     (bank_rd_sel[2]),
    .cfg_rd_row     (bank_rd_row[2]),
    .cfg_rd_done    (bank_rd_done[2]),
    .cfg_rd_data    (bank_rd_data[2]),
    .cfg_init_done  (bank_init_done[2]),
    .cfg_starve     (bank_starve[2]),
    .bist_mode      (bank_bist_mode[2]),
    .bist_start     (bank_bist_start[2]),
    .bist_idle      (bank_bist_idle[2]),
    .bist_done      (bank_bist_done[2]),
    .bist_fail      (bank_bist_fail[2]),
    .pwr_wake       (pwr_wake_q[2]),
    .tst_scan_mode  (tst_scan_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[31:24]),
    .tst_scan_out   (tst_scan_out[31:24])
  );

  dbp_bank u_bank3 (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .req_valid      (bank_req_valid[3]),
    .req_sig        (bank_req_sig[3]),
    .req_tag        (bank_req_tag[3]),
    .req_key        (bank_req_key[3]),
    .prd_valid      (bank_prd_valid[3]),
    .prd_tag        (bank_prd_tag[3]),
    .prd_code       (bank_prd_code[3]),
    .ntc_valid      (bank_ntc_valid[3]),
    .ntc_evict      (bank_ntc_evict[3]),
    .ntc_sig        (bank_ntc_sig[3]),
    .ntc_entry      (bank_ntc_entry[3]),
    .ntc_key        (bank_ntc_key[3]),
    .ntc_credit     (bank_ntc_credit[3]),
    .cfg_enable     (bank_cfg_enable[3]),
    .cfg_dead_thr   (bank_cfg_dead_thr[3]),
    .cfg_live_thr   (bank_cfg_live_thr[3]),
    .cfg_gen_size   (bank_cfg_gen_size[3]),
    .cfg_init_start (bank_init_start[3]),
    .cfg_rd_valid   (bank_rd_valid[3]),
    .cfg_rd_sel     (bank_rd_sel[3]),
    .cfg_rd_row     (bank_rd_row[3]),
    .cfg_rd_done    (bank_rd_done[3]),
    .cfg_rd_data    (bank_rd_data[3]),
    .cfg_init_done  (bank_init_done[3]),
    .cfg_starve     (bank_starve[3]),
    .bist_mode      (bank_bist_mode[3]),
    .bist_start     (bank_bist_start[3]),
    .bist_idle      (bank_bist_idle[3]),
    .bist_done      (bank_bist_done[3]),
    .bist_fail      (bank_bist_fail[3]),
    .pwr_wake       (pwr_wake_q[3]),
    .tst_scan_mode  (tst_scan_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[39:32]),
    .tst_scan_out   (tst_scan_out[39:32])
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  // Tied low until the chains of the top's own logic are stitched.
  assign tst_scan_out[7:0] = 8'd0;

endmodule
