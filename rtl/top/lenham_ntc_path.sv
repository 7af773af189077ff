// ----------------------------------------------------------------------------
// lenham_ntc_path.sv  Notice ingress, bank dispatch and credit return
// ----------------------------------------------------------------------------
module lenham_ntc_path #(
  parameter int NTC_CREDITS = 8,
  parameter int UPD_DEPTH   = 16
) (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,
  input  logic             tst_scan_en,

  // Home-node notice port
  input  logic             ntc_valid,
  input  logic             ntc_evict,
  input  logic [39:6]      ntc_addr,
  input  logic [15:0]      ntc_pc,
  input  logic [12:0]      ntc_idx,
  output logic             ntc_credit,

  // Spine-side bank notice registers
  output logic [3:0]       bank_ntc_valid,
  output logic [3:0]       bank_ntc_evict,
  output logic [3:0][11:0] bank_ntc_sig,
  output logic [3:0][10:0] bank_ntc_entry,
  output logic [3:0][24:0] bank_ntc_key,
  input  logic [3:0]       bank_ntc_credit,

  // Control and events
  input  logic             traffic_open,
  input  logic             credit_grant,
  output logic             ingress_busy,
  output logic             mismatch_event,
  output logic             overflow_event,
  output logic [3:0][31:0] withheld_count
);

  localparam int OWED_WIDTH   = $clog2(NTC_CREDITS + 1);
  localparam int CREDIT_WIDTH = $clog2(UPD_DEPTH + 1);
  localparam int NOTICE_WIDTH = 52;

  logic                         in_valid_q;
  logic                         in_evict_q;
  logic [39:6]                  in_addr_q;
  logic [15:0]                  in_pc_q;
  logic [12:0]                  in_idx_q;

  logic [11:0]                  in_sig;
  logic [24:0]                  in_key;
  logic                         in_mismatch;
  logic [NOTICE_WIDTH-1:0]      push_data;

  logic                         head_valid;
  logic [NOTICE_WIDTH-1:0]      head_data;
  logic                         head_mismatch;
  logic [1:0]                   head_bank;
  logic                         head_evict;
  logic [11:0]                  head_sig;
  logic [10:0]                  head_entry;
  logic [24:0]                  head_key;

  logic [3:0][CREDIT_WIDTH-1:0] credit_q;
  logic [3:0]                   credit_in_q;
  logic [3:0]                   credit_empty;
  logic                         head_leave;
  logic [3:0]                   dispatch;
  logic [3:0]                   withheld;

  logic [3:0]                   out_valid_q;
  logic [3:0]                   out_evict_q;
  logic [3:0][11:0]             out_sig_q;
  logic [3:0][10:0]             out_entry_q;
  logic [3:0][24:0]             out_key_q;
  logic                         ntc_wake_q;
  logic                         bank_data_clk;

  logic [OWED_WIDTH-1:0]        owed_q;
  logic                         credit_out_d;
  logic                         credit_out_q;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ntc_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (ntc_valid) begin
      in_evict_q <= ntc_evict;
      in_addr_q  <= ntc_addr;
      in_pc_q    <= ntc_pc;
      in_idx_q   <= ntc_idx;
    end
  end

  // ---------------------------------------------------------------------------
  // Hash, index check and ingress queue
  // ---------------------------------------------------------------------------
  lenham_hash u_hash (
    .hash_line (in_addr_q[39:8]),
    .hash_pc   (in_pc_q),
    .hash_sig  (in_sig),
    .hash_key  (in_key)
  );

  assign in_mismatch = (in_idx_q[1:0] != in_addr_q[7:6]);

  assign push_data = {in_mismatch,
                      in_addr_q[7:6],
                      in_evict_q,
                      in_sig,
                      in_idx_q[12:2],
                      in_key};

  lenham_ntc_queue #(
    .DEPTH (NTC_CREDITS),
    .WIDTH (NOTICE_WIDTH)
  ) u_queue (
    .mesh_clk    (mesh_clk),
    .mesh_rst_n  (mesh_rst_n),
    .tst_scan_en (tst_scan_en),
    .push_valid  (in_valid_q),
    .push_data   (push_data),
    .push_drop   (overflow_event),
    .pop         (head_leave),
    .head_valid  (head_valid),
    .head_data   (head_data)
  );

  assign {head_mismatch,
          head_bank,
          head_evict,
          head_sig,
          head_entry,
          head_key} = head_data;

  // ---------------------------------------------------------------------------
  // Bank credits and dispatch
  // ---------------------------------------------------------------------------
  // A mismatched head leaves without a bank credit; every other head waits for
  // its own bank, which blocks the heads behind it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_empty[b] = (credit_q[b] == '0);
    end
  end

  assign head_leave = head_valid && traffic_open && (head_mismatch || !credit_empty[head_bank]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dispatch[b] = head_leave && !head_mismatch && (head_bank == 2'(b));
      withheld[b] = head_valid && !head_mismatch && (head_bank == 2'(b)) && credit_empty[b];
    end
  end

  assign mismatch_event = head_leave && head_mismatch;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      credit_in_q <= '0;
      for (int b = 0; b < 4; b++) begin
        credit_q[b] <= CREDIT_WIDTH'(UPD_DEPTH);
      end
    end else begin
      credit_in_q <= bank_ntc_credit;
      for (int b = 0; b < 4; b++) begin
        credit_q[b] <= credit_q[b] + CREDIT_WIDTH'(credit_in_q[b]) - CREDIT_WIDTH'(dispatch[b]);
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= dispatch;
    end
  end

  // A dispatch needs a head, which the port register or the queue held in the
  // cycle before, so the registered OR of the two opens the data gate.
  assign ingress_busy = in_valid_q || head_valid;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      ntc_wake_q <= 1'b0;
    end else begin
      ntc_wake_q <= ingress_busy;
    end
  end

  dbp_clock_gate u_data_gate (
    .clk_in      (mesh_clk),
    .enable      (ntc_wake_q),
    .test_enable (tst_scan_en),
    .clk_out     (bank_data_clk)
  );

  always_ff @(posedge bank_data_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (dispatch[b]) begin
        out_evict_q[b] <= head_evict;
        out_sig_q[b]   <= head_sig;
        out_entry_q[b] <= head_entry;
        out_key_q[b]   <= head_key;
      end
    end
  end

  assign bank_ntc_valid = out_valid_q;
  assign bank_ntc_evict = out_evict_q;
  assign bank_ntc_sig   = out_sig_q;
  assign bank_ntc_entry = out_entry_q;
  assign bank_ntc_key   = out_key_q;

  // ---------------------------------------------------------------------------
  // Credit-withheld cycle counters
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_withheld
    lenham_event_counter #(
      .WIDTH    (32),
      .SATURATE (1'b0)
    ) u_count (
      .mesh_clk    (mesh_clk),
      .mesh_rst_n  (mesh_rst_n),
      .tst_scan_en (tst_scan_en),
      .count_event (withheld[b]),
      .count_value (withheld_count[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Credit return to the sender
  // ---------------------------------------------------------------------------
  // A head leaving returns its credit in the next cycle. The initial grant
  // waits in the owed count and goes out one pulse a cycle; a leave during
  // that run adds one to the count.
  assign credit_out_d = head_leave || (owed_q != '0);

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      owed_q       <= '0;
      credit_out_q <= 1'b0;
    end else begin
      owed_q       <= owed_q
                    + (credit_grant ? OWED_WIDTH'(NTC_CREDITS) : '0)
                    + OWED_WIDTH'(head_leave)
                    - OWED_WIDTH'(credit_out_d);
      credit_out_q <= credit_out_d;
    end
  end

  assign ntc_credit = credit_out_q;

endmodule
