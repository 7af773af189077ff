// ----------------------------------------------------------------------------
// lenham_dbp_probe.sv  Bank root-gate assertions and counter deposits
// ----------------------------------------------------------------------------
// Bound into lenham_dbp_tb by tb/bench.mk for the bench's own RTL runs. It
// names registers inside dut, so the sign-off runs build the bench without it.
module lenham_dbp_probe;

  localparam int UPD_DEPTH    = 16;     // spine credits per bank, checked at reset
  localparam int RECENT       = 5;      // cycles a request keeps its bank open
  localparam int IDLE_CLOSED  = 10;     // windows longer than this end with every gate closed,
  localparam int NOTICE_DRAIN = 32;     // once the last notice is this many cycles old
  localparam int BREAK_AFTER  = 1000;   // cycles before a forced wake loss

  // --------------------------------------------------------------------------
  // Bank pins and gate enables
  // --------------------------------------------------------------------------
  logic [3:0] root_en;
  logic [3:0] wake;
  logic [3:0] rst_n;
  logic [3:0] port_valid;
  logic [3:0] req_pin;
  logic [3:0] rd_pin;
  logic [3:0] rd_done_pin;
  logic [3:0] init_pin;
  logic [3:0] init_done_pin;
  logic [3:0] owed;

  assign root_en = {lenham_dbp_tb.dut.u_bank3.root_en_q, lenham_dbp_tb.dut.u_bank2.root_en_q,
                    lenham_dbp_tb.dut.u_bank1.root_en_q, lenham_dbp_tb.dut.u_bank0.root_en_q};
  assign wake    = {lenham_dbp_tb.dut.u_bank3.pwr_wake, lenham_dbp_tb.dut.u_bank2.pwr_wake,
                    lenham_dbp_tb.dut.u_bank1.pwr_wake, lenham_dbp_tb.dut.u_bank0.pwr_wake};
  assign rst_n   = {lenham_dbp_tb.dut.u_bank3.mesh_rst_n, lenham_dbp_tb.dut.u_bank2.mesh_rst_n,
                    lenham_dbp_tb.dut.u_bank1.mesh_rst_n, lenham_dbp_tb.dut.u_bank0.mesh_rst_n};

  assign req_pin       = {lenham_dbp_tb.dut.u_bank3.req_valid, lenham_dbp_tb.dut.u_bank2.req_valid,
                          lenham_dbp_tb.dut.u_bank1.req_valid, lenham_dbp_tb.dut.u_bank0.req_valid};
  assign rd_pin        = {lenham_dbp_tb.dut.u_bank3.cfg_rd_valid, lenham_dbp_tb.dut.u_bank2.cfg_rd_valid,
                          lenham_dbp_tb.dut.u_bank1.cfg_rd_valid, lenham_dbp_tb.dut.u_bank0.cfg_rd_valid};
  assign rd_done_pin   = {lenham_dbp_tb.dut.u_bank3.cfg_rd_done, lenham_dbp_tb.dut.u_bank2.cfg_rd_done,
                          lenham_dbp_tb.dut.u_bank1.cfg_rd_done, lenham_dbp_tb.dut.u_bank0.cfg_rd_done};
  assign init_pin      = {lenham_dbp_tb.dut.u_bank3.cfg_init_start, lenham_dbp_tb.dut.u_bank2.cfg_init_start,
                          lenham_dbp_tb.dut.u_bank1.cfg_init_start, lenham_dbp_tb.dut.u_bank0.cfg_init_start};
  assign init_done_pin = {lenham_dbp_tb.dut.u_bank3.cfg_init_done, lenham_dbp_tb.dut.u_bank2.cfg_init_done,
                          lenham_dbp_tb.dut.u_bank1.cfg_init_done, lenham_dbp_tb.dut.u_bank0.cfg_init_done};

  // Valid and control pins: request, notice, read, initialisation, memory test
  assign port_valid[0] = lenham_dbp_tb.dut.u_bank0.req_valid | lenham_dbp_tb.dut.u_bank0.ntc_valid |
                         lenham_dbp_tb.dut.u_bank0.cfg_rd_valid | lenham_dbp_tb.dut.u_bank0.cfg_init_start |
                         lenham_dbp_tb.dut.u_bank0.bist_mode | lenham_dbp_tb.dut.u_bank0.bist_start;
  assign port_valid[1] = lenham_dbp_tb.dut.u_bank1.req_valid | lenham_dbp_tb.dut.u_bank1.ntc_valid |
                         lenham_dbp_tb.dut.u_bank1.cfg_rd_valid | lenham_dbp_tb.dut.u_bank1.cfg_init_start |
                         lenham_dbp_tb.dut.u_bank1.bist_mode | lenham_dbp_tb.dut.u_bank1.bist_start;
  assign port_valid[2] = lenham_dbp_tb.dut.u_bank2.req_valid | lenham_dbp_tb.dut.u_bank2.ntc_valid |
                         lenham_dbp_tb.dut.u_bank2.cfg_rd_valid | lenham_dbp_tb.dut.u_bank2.cfg_init_start |
                         lenham_dbp_tb.dut.u_bank2.bist_mode | lenham_dbp_tb.dut.u_bank2.bist_start;
  assign port_valid[3] = lenham_dbp_tb.dut.u_bank3.req_valid | lenham_dbp_tb.dut.u_bank3.ntc_valid |
                         lenham_dbp_tb.dut.u_bank3.cfg_rd_valid | lenham_dbp_tb.dut.u_bank3.cfg_init_start |
                         lenham_dbp_tb.dut.u_bank3.bist_mode | lenham_dbp_tb.dut.u_bank3.bist_start;

  // Updates owed by a bank: the spine holds fewer than UPD_DEPTH of its credits
  for (genvar b = 0; b < 4; b++) begin : g_owed
    assign owed[b] = lenham_dbp_tb.dut.u_ntc_path.credit_q[b] != UPD_DEPTH;
  end

  // Busy flag of the plan (section 12.2) read at its register: a signature
  // write pending. The gate must be open in the cycle after it is set.
  logic [3:0] pending;

  assign pending[0] = |lenham_dbp_tb.dut.u_bank0.u_signature_engine.sw_write_q;
  assign pending[1] = |lenham_dbp_tb.dut.u_bank1.u_signature_engine.sw_write_q;
  assign pending[2] = |lenham_dbp_tb.dut.u_bank2.u_signature_engine.sw_write_q;
  assign pending[3] = |lenham_dbp_tb.dut.u_bank3.u_signature_engine.sw_write_q;

  // --------------------------------------------------------------------------
  // Work in flight and the gate-open assertion, sampled mid-cycle
  // --------------------------------------------------------------------------
  int     recent[4];
  bit     rd_out[4];
  bit     init_run[4];
  bit     rst_q[4];
  bit     closed_q[4];
  bit     pending_q[4];
  longint stim_q;
  bit     all_closed_seen;

  initial begin
    lenham_dbp_tb.probe_attached = 1'b1;
    all_closed_seen = 1'b0;
    stim_q          = 0;
    for (int b = 0; b < 4; b++) begin
      recent[b]   = 0;
      rd_out[b]   = 1'b0;
      init_run[b] = 1'b0;
      rst_q[b]    = 1'b0;
      closed_q[b] = 1'b0;
    end
  end

  function automatic void gate_fault(int b, string why);
    lenham_dbp_tb.gate_faults++;
    lenham_dbp_tb.fail($sformatf("bank %0d root gate closed with %s", b, why));
  endfunction

  always @(negedge lenham_dbp_tb.mesh_clk) begin
    if (lenham_dbp_tb.reset_edges > 0) begin
      lenham_dbp_tb.gate_cycles++;
      for (int b = 0; b < 4; b++) begin
        if (req_pin[b] === 1'b1) begin
          recent[b] = RECENT;
        end
        if (rd_pin[b] === 1'b1) begin
          rd_out[b] = 1'b1;
        end
        if (init_pin[b] === 1'b1) begin
          init_run[b] = 1'b1;
        end
        if (root_en[b] === 1'b1) begin
          lenham_dbp_tb.gate_open++;
        end
        if (root_en[b] !== 1'b1) begin
          if (port_valid[b] !== 1'b0) begin
            gate_fault(b, "a valid pin from the spine");
          end else if (owed[b] !== 1'b0) begin
            gate_fault(b, "a credit owed");
          end else if (rd_out[b]) begin
            gate_fault(b, "a bank read outstanding");
          end else if (recent[b] > 0) begin
            gate_fault(b, $sformatf("a request sent %0d cycles before", RECENT - recent[b]));
          end else if (init_run[b]) begin
            gate_fault(b, "initialisation running");
          end else if (rst_n[b] === 1'b0 && rst_q[b]) begin
            gate_fault(b, "reset held");
          end else if (pending_q[b] && rst_n[b] !== 1'b0) begin
            gate_fault(b, "a macro write pending in the cycle before");
          end
        end
        if (rd_done_pin[b] === 1'b1) begin
          rd_out[b] = 1'b0;
        end
        if (init_done_pin[b] === 1'b1) begin
          init_run[b] = 1'b0;
        end
        if (recent[b] > 0) begin
          recent[b]--;
        end
        rst_q[b]     = rst_n[b] === 1'b0;
        pending_q[b] = pending[b] === 1'b1 && root_en[b] === 1'b1;
        if (rst_n[b] === 1'b0) begin
          recent[b]   = 0;
          rd_out[b]   = 1'b0;
          init_run[b] = 1'b0;
        end
      end
      if (root_en !== 4'b0000 && root_en !== 4'b1111) begin
        lenham_dbp_tb.gate_split++;
      end
      check_idle_window();
    end
  end

  // The spine's credit counts take UPD_DEPTH in reset
  bit reset_q;

  always @(negedge lenham_dbp_tb.mesh_clk) begin
    if (reset_q && lenham_dbp_tb.mesh_rst_n === 1'b0 && owed !== 4'b0000) begin
      lenham_dbp_tb.fail($sformatf("spine credit counts in reset differ from the probe's UPD_DEPTH %0d", UPD_DEPTH));
    end
    reset_q = lenham_dbp_tb.mesh_rst_n === 1'b0;
  end

  // --------------------------------------------------------------------------
  // Idle windows of idle_bursts: every gate closed in the last cycle of a
  // window longer than IDLE_CLOSED cycles, unless a notice sent in the last
  // NOTICE_DRAIN cycles may still be in its bank
  // --------------------------------------------------------------------------
  function automatic void check_idle_window();
    longint length;

    if (lenham_dbp_tb.last_stim_edge != stim_q) begin
      length = lenham_dbp_tb.last_stim_edge - stim_q - 1;
      if (lenham_dbp_tb.windows_on && length > IDLE_CLOSED &&
          lenham_dbp_tb.last_stim_edge - 1 - lenham_dbp_tb.last_ntc_edge >= NOTICE_DRAIN) begin
        lenham_dbp_tb.gate_windows++;
        for (int b = 0; b < 4; b++) begin
          if (!closed_q[b]) begin
            lenham_dbp_tb.fail($sformatf("bank %0d root gate still open at the end of a %0d-cycle idle window", b,
                                         length));
          end
        end
      end
      stim_q          = lenham_dbp_tb.last_stim_edge;
      all_closed_seen = 1'b0;
    end else if (lenham_dbp_tb.windows_on && !all_closed_seen && root_en === 4'b0000) begin
      all_closed_seen = 1'b1;
      if (lenham_dbp_tb.cycle - stim_q > lenham_dbp_tb.gate_close_latest) begin
        lenham_dbp_tb.gate_close_latest = lenham_dbp_tb.cycle - stim_q;
      end
    end
    for (int b = 0; b < 4; b++) begin
      closed_q[b] = root_en[b] === 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bad input: +gate_break=B loses the wake-up of a request to sleeping bank B
  // --------------------------------------------------------------------------
  int break_bank;
  bit break_armed;
  bit break_held;
  bit accepted;

  initial begin
    break_armed = $value$plusargs("gate_break=%d", break_bank);
    break_held  = 1'b0;
  end

  always @(negedge lenham_dbp_tb.mesh_clk) begin
    accepted = lenham_dbp_tb.dut.u_req_path.in_valid_q === 1'b1 &&
               lenham_dbp_tb.dut.u_req_path.in_addr_q[7:6] == 2'(break_bank);
    if (break_held) begin
      case (break_bank)
        0:       release lenham_dbp_tb.dut.u_bank0.pwr_wake;
        1:       release lenham_dbp_tb.dut.u_bank1.pwr_wake;
        2:       release lenham_dbp_tb.dut.u_bank2.pwr_wake;
        default: release lenham_dbp_tb.dut.u_bank3.pwr_wake;
      endcase
      break_held = 1'b0;
    end else if (break_armed && lenham_dbp_tb.cycle > BREAK_AFTER && accepted && wake[break_bank & 3] === 1'b1 &&
                 root_en[break_bank & 3] === 1'b0) begin
      $display("INFO gate_break: bank %0d pwr_wake forced low in cycle %0d, ahead of a request", break_bank & 3,
               lenham_dbp_tb.cycle);
      case (break_bank)
        0:       force lenham_dbp_tb.dut.u_bank0.pwr_wake = 1'b0;
        1:       force lenham_dbp_tb.dut.u_bank1.pwr_wake = 1'b0;
        2:       force lenham_dbp_tb.dut.u_bank2.pwr_wake = 1'b0;
        default: force lenham_dbp_tb.dut.u_bank3.pwr_wake = 1'b0;
      endcase
      break_armed = 1'b0;
      break_held  = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Counter deposits asked for by the bench (counter_carry)
  // --------------------------------------------------------------------------
  always @(negedge lenham_dbp_tb.mesh_clk) begin
    if (lenham_dbp_tb.deposit_go) begin
      deposit(lenham_dbp_tb.deposit_target, lenham_dbp_tb.deposit_k, lenham_dbp_tb.deposit_value);
      lenham_dbp_tb.deposit_go = 1'b0;
    end
  end

  function automatic void deposit(int target, int k, logic [31:0] value);
    case (target)
      0:       lenham_dbp_tb.dut.u_bank0.u_event_counters.count_q[k] = value;
      1:       lenham_dbp_tb.dut.u_bank1.u_event_counters.count_q[k] = value;
      2:       lenham_dbp_tb.dut.u_bank2.u_event_counters.count_q[k] = value;
      3:       lenham_dbp_tb.dut.u_bank3.u_event_counters.count_q[k] = value;
      4:       lenham_dbp_tb.dut.u_regs.u_mismatch_count.count_q = value[15:0];
      5:       lenham_dbp_tb.dut.u_regs.u_overflow_count.count_q = value[15:0];
      default: lenham_dbp_tb.fail($sformatf("deposit target %0d unknown", target));
    endcase
  endfunction

endmodule

bind lenham_dbp_tb lenham_dbp_probe u_probe ();
