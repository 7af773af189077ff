// ----------------------------------------------------------------------------
// lenham_mbist_ctrl.sv  Initialisation and memory-test sequencer
// ----------------------------------------------------------------------------
module lenham_mbist_ctrl (
  input  logic            mesh_clk,
  input  logic            mesh_rst_n,
  input  logic            tst_scan_en,
  input  logic            tst_mbist_mode,

  // Bank control registers
  output logic [3:0]      bank_init_start,
  output logic [3:0]      bank_bist_mode,
  output logic [3:0]      bank_bist_start,

  // Bank status
  input  logic [3:0]      bank_init_done,
  input  logic [3:0]      bank_bist_idle,
  input  logic [3:0]      bank_bist_done,
  input  logic [3:0][4:0] bank_bist_fail,

  // Spine control
  output logic            traffic_open,
  output logic            credit_grant,
  output logic            credits_granted,
  output logic            seq_active,

  // Status for the register file
  output logic            init_done_all,
  output logic            mbist_running,
  output logic [19:0]     mbist_fail,
  output logic [15:0]     mbist_cycles,

  // Test access port
  output logic            tst_mbist_done,
  output logic            tst_mbist_pass
);

  typedef enum logic [3:0] {
    S_BOOT       = 4'd0,
    S_INIT_START = 4'd1,
    S_INIT_WAIT  = 4'd2,
    S_FUNC       = 4'd3,
    S_STOP       = 4'd4,
    S_MODE       = 4'd5,
    S_START      = 4'd6,
    S_RUN        = 4'd7,
    S_DONE       = 4'd8,
    S_EXIT       = 4'd9
  } state_t;

  // Cycles spent in a state before its exit condition is read: the pin
  // synchroniser settles in BOOT, bank status registers refresh in INIT_WAIT
  // and RUN, and STOP keeps the stop in force for eight cycles.
  localparam logic [3:0] BOOT_CYCLES   = 4'd3;
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;
  localparam logic [3:0] STOP_CYCLES   = 4'd8;

  state_t          state_q;
  state_t          state_d;
  logic [3:0]      wait_q;

  logic            pin_sync;
  logic            finished_q;
  logic            test_wanted;
  logic            granted_q;

  logic [3:0]      init_done_q;
  logic [3:0]      idle_q;
  logic [3:0]      done_q;
  logic [3:0][4:0] fail_in_q;
  logic [3:0]      done_seen_q;
  logic [3:0][4:0] fail_q;
  logic            all_done_seen;
  logic            status_gate_q;
  logic            status_clk;

  logic [3:0]      init_start_q;
  logic [3:0]      bist_mode_q;
  logic [3:0]      bist_start_q;
  logic            bist_mode_d;

  logic            cycles_gate_q;
  logic            cycles_clk;
  logic [15:0]     cycles_q;

  logic            mbist_done_q;
  logic            mbist_pass_q;

  // ---------------------------------------------------------------------------
  // Pin synchroniser and test request
  // ---------------------------------------------------------------------------
  dbp_sync u_mbist_sync (
    .mesh_clk   (mesh_clk),
    .mesh_rst_n (mesh_rst_n),
    .async_in   (tst_mbist_mode),
    .sync_out   (pin_sync)
  );

  assign test_wanted = pin_sync && !finished_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      finished_q <= 1'b0;
    end else if (!pin_sync) begin
      finished_q <= 1'b0;
    end else if (state_q == S_RUN && state_d != S_RUN) begin
      finished_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank status registers
  // ---------------------------------------------------------------------------
  // The status and result registers are clocked outside the function state
  // alone, and through reset. In function the banks' status stays as it was
  // when the state was entered: initialised, no test result changing.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      status_gate_q <= 1'b1;
    end else begin
      status_gate_q <= seq_active;
    end
  end

  dbp_clock_gate u_status_gate (
    .clk_in      (mesh_clk),
    .enable      (status_gate_q),
    .test_enable (tst_scan_en),
    .clk_out     (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!mesh_rst_n) begin
      init_done_q <= '0;
      idle_q      <= '0;
      done_q      <= '0;
    end else begin
      init_done_q <= bank_init_done;
      idle_q      <= bank_bist_idle;
      done_q      <= bank_bist_done;
    end
  end

  always_ff @(posedge status_clk) begin
    fail_in_q <= bank_bist_fail;
  end

  assign all_done_seen = &done_seen_q;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_comb begin
    state_d = state_q;
    case (state_q)
      S_BOOT: begin
        if (wait_q >= BOOT_CYCLES) begin
          state_d = test_wanted ? S_STOP : S_INIT_START;
        end
      end
      S_INIT_START: begin
        state_d = S_INIT_WAIT;
      end
      S_INIT_WAIT: begin
        if (wait_q >= SETTLE_CYCLES && (&init_done_q)) begin
          state_d = S_FUNC;
        end
      end
      S_FUNC: begin
        if (test_wanted) begin
          state_d = S_STOP;
        end
      end
      S_STOP: begin
        // A test withdrawn before it starts returns to function, through an
        // initialisation if the banks have none yet (pin high through reset).
        if (!pin_sync) begin
          state_d = (&init_done_q) ? S_FUNC : S_INIT_START;
        end else if (wait_q >= STOP_CYCLES && (&idle_q)) begin
          state_d = S_MODE;
        end
      end
      S_MODE: begin
        state_d = S_START;
      end
      S_START: begin
        state_d = S_RUN;
      end
      S_RUN: begin
        if (all_done_seen) begin
          state_d = pin_sync ? S_DONE : S_EXIT;
        end
      end
      S_DONE: begin
        if (!pin_sync) begin
          state_d = S_EXIT;
        end
      end
      S_EXIT: begin
        state_d = S_INIT_START;
      end
      default: begin
        state_d = S_BOOT;
      end
    endcase
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      state_q <= S_BOOT;
      wait_q  <= 4'd0;
    end else begin
      state_q <= state_d;
      if (state_d != state_q) begin
        wait_q <= 4'd0;
      end else if (wait_q != 4'hF) begin
        wait_q <= wait_q + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit grant after the first initialisation
  // ---------------------------------------------------------------------------
  assign credit_grant = (state_q == S_INIT_WAIT) && (state_d == S_FUNC) && !granted_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      granted_q <= 1'b0;
    end else if (credit_grant) begin
      granted_q <= 1'b1;
    end
  end

  assign credits_granted = granted_q;

  // ---------------------------------------------------------------------------
  // Bank control registers
  // ---------------------------------------------------------------------------
  assign bist_mode_d = (state_d == S_MODE)
                    || (state_d == S_START)
                    || (state_d == S_RUN)
                    || (state_d == S_DONE);

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      init_start_q <= '0;
      bist_mode_q  <= '0;
      bist_start_q <= '0;
    end else begin
      init_start_q <= {4{state_d == S_INIT_START}};
      bist_mode_q  <= {4{bist_mode_d}};
      bist_start_q <= {4{state_d == S_START}};
    end
  end

  assign bank_init_start = init_start_q;
  assign bank_bist_mode  = bist_mode_q;
  assign bank_bist_start = bist_start_q;

  // ---------------------------------------------------------------------------
  // Result collection
  // ---------------------------------------------------------------------------
  // Done flags are read only after the settle cycles of RUN, so that a done
  // left high from an earlier test is not taken for this one.
  always_ff @(posedge status_clk) begin
    if (!mesh_rst_n) begin
      done_seen_q <= '0;
      fail_q      <= '0;
    end else if (state_q == S_START) begin
      done_seen_q <= '0;
      fail_q      <= '0;
    end else if (state_q == S_RUN && wait_q >= SETTLE_CYCLES) begin
      for (int b = 0; b < 4; b++) begin
        if (done_q[b] && !done_seen_q[b]) begin
          done_seen_q[b] <= 1'b1;
          fail_q[b]      <= fail_in_q[b];
        end
      end
    end
  end

  assign mbist_fail = fail_q;

  // ---------------------------------------------------------------------------
  // Test cycle counter
  // ---------------------------------------------------------------------------
  // The gate is open through reset so that the counter clears.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      cycles_gate_q <= 1'b1;
    end else begin
      cycles_gate_q <= (state_d == S_START) || (state_d == S_RUN);
    end
  end

  dbp_clock_gate u_cycles_gate (
    .clk_in      (mesh_clk),
    .enable      (cycles_gate_q),
    .test_enable (tst_scan_en),
    .clk_out     (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (!mesh_rst_n || state_q == S_START) begin
      cycles_q <= 16'd0;
    end else if (state_q == S_RUN && cycles_q != 16'hFFFF) begin
      cycles_q <= cycles_q + 16'd1;
    end
  end

  assign mbist_cycles = cycles_q;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      mbist_done_q <= 1'b0;
      mbist_pass_q <= 1'b0;
    end else begin
      mbist_done_q <= (state_d == S_DONE);
      mbist_pass_q <= (state_d == S_DONE) && (fail_q == '0);
    end
  end

  assign tst_mbist_done = mbist_done_q;
  assign tst_mbist_pass = mbist_pass_q;

  assign traffic_open  = (state_q == S_FUNC);
  assign seq_active    = (state_d != S_FUNC);
  assign init_done_all = &init_done_q;
  assign mbist_running = (state_q == S_STOP)
                      || (state_q == S_MODE)
                      || (state_q == S_START)
                      || (state_q == S_RUN);

endmodule
