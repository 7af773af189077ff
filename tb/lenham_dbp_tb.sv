// ----------------------------------------------------------------------------
// lenham_dbp_tb.sv  Self-checking top-level testbench against the model
// ----------------------------------------------------------------------------
module lenham_dbp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dbp_model_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int         PRED_LATENCY      = 7;
  localparam int         NTC_CREDITS       = 8;
  localparam logic [5:0] HOME              = 6'd5;
  localparam int         HOT               = 64;
  localparam int         AHB_LIMIT         = 512;
  localparam int         CREDIT_GAP_LIMIT  = 64;      // one guard window per retired update, with margin
  localparam int         DEBUG_WAIT_LIMIT  = 64;
  localparam int         CREDIT_DELAY      = 2;       // port register, ingress queue, credit register
  localparam int         STARVE_CYCLES     = 16;
  localparam int         GUARD_PATH_CYCLES = 8;       // starve register, ready register, request path, margin
  localparam int         SETTLE_CYCLES     = 600;     // visibility bound of 512 plus margin
  localparam int         INIT_CYCLES       = 250;     // req_ready stays low while the banks initialise
  localparam int         READY_LIMIT       = 2000;
  localparam int         MBIST_LIMIT       = 20000;
  localparam int         MBIST_PLAN_MIN    = 5200;    // test length planned in cycles (plan, section 10.3)
  localparam int         MBIST_PLAN_MAX    = 6000;
  localparam int         ERROR_PRINTS      = 30;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_GEN_SIZE     = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_ERR          = 12'h010;
  localparam logic [11:0] REG_ERR_COUNT    = 12'h014;
  localparam logic [11:0] REG_MBIST_FAIL   = 12'h018;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h01C;
  localparam logic [11:0] REG_DBG_SEL      = 12'h020;
  localparam logic [11:0] REG_DBG_DATA_LO  = 12'h024;
  localparam logic [11:0] REG_DBG_DATA_HI  = 12'h028;
  localparam logic [11:0] REG_GUARD_COUNT  = 12'h030;
  localparam logic [31:0] ID_VALUE         = 32'h4C44_4250;

  // AHB-Lite wait states by transfer class (interface, section 6.1)
  localparam int CLASS_LOCAL          = 0;     // registers held in the top
  localparam int CLASS_EVENT          = 1;     // EVENT k = 0 to 8, read from the bank
  localparam int CLASS_DEBUG          = 2;     // DBG_DATA_LO, a macro row of the bank
  localparam int CLASSES              = 3;
  localparam int WRITE_WAITS          = 0;
  localparam int LOCAL_READ_WAITS     = 1;
  localparam int EVENT_READ_WAITS     = 5;
  localparam int DEBUG_READ_WAITS_MIN = 9;     // idle bank; more while its macro is busy
  localparam int DEBUG_TEST_WAITS_MIN = 5;     // memory test: the row as the macro holds it, no macro cycle
  localparam int DEBUG_ERROR_WAITS    = 1;     // DBG_DATA_LO with a reserved macro number
  localparam int MAP_ERROR_WAITS      = 0;     // size or address outside the map

  localparam int MODE_OFF      = 0;
  localparam int MODE_SPREAD   = 1;
  localparam int MODE_ONE_BANK = 2;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  typedef struct {
    logic [39:0] addr;
    logic [15:0] pc;
    longint      at;
    bit          want_exact;
  } request_t;

  typedef struct {
    bit          evict;
    logic [39:0] addr;
    logic [15:0] pc;
    logic [12:0] idx;
    longint      at;
    bit          forced;
    bit          overflow;
  } notice_in_t;

  typedef struct {
    longint      accept;
    logic [5:0]  tag;
    request_t    req;
    bit          evaluated;
    lookup_t     look;
  } outstanding_t;

  typedef struct {
    logic [10:0] entry;
    logic [39:0] addr;
  } filled_t;

  typedef struct {
    logic [39:0] addr;
    longint      t;
  } history_t;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        mesh_clk;
  logic        mesh_rst_n;

  logic        req_valid;
  logic        req_ready;
  logic [39:0] req_addr;
  logic [15:0] req_pc;
  logic [5:0]  req_tag;
  logic        pred_valid;
  logic [5:0]  pred_tag;
  logic [1:0]  pred_code;
  logic        ntc_valid;
  logic        ntc_evict;
  logic [39:0] ntc_addr;
  logic [15:0] ntc_pc;
  logic [12:0] ntc_idx;
  logic        ntc_credit;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        tst_scan_mode;
  logic        tst_scan_en;
  logic        tst_mbist_mode;
  logic [39:0] tst_scan_in;
  logic [39:0] tst_scan_out;
  logic        tst_mbist_done;
  logic        tst_mbist_pass;

  assign ahb_hready = ahb_hreadyout;

  lenham_dbp dut (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_pc         (req_pc),
    .req_tag        (req_tag),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_code      (pred_code),
    .ntc_valid      (ntc_valid),
    .ntc_evict      (ntc_evict),
    .ntc_addr       (ntc_addr),
    .ntc_pc         (ntc_pc),
    .ntc_idx        (ntc_idx),
    .ntc_credit     (ntc_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .tst_scan_mode  (tst_scan_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_mbist_mode (tst_mbist_mode),
    .tst_scan_in    (tst_scan_in),
    .tst_scan_out   (tst_scan_out),
    .tst_mbist_done (tst_mbist_done),
    .tst_mbist_pass (tst_mbist_pass)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  dbp_model     model;
  string        test_name;
  longint       cycle;
  longint       watchdog_cycles;
  int           errors;

  // Reset
  int           reset_left;
  longint       reset_edges;
  longint       assert_edges;
  longint       release_cycle;

  // Stimulus
  request_t     req_queue[$];
  notice_in_t   ntc_queue[$];
  int           req_mode;
  int           ntc_mode;
  bit           offer_valid;
  bit           offer_queued;
  request_t     offer;
  logic [5:0]   tag_next;
  int           req_rr;
  int           one_bank_target;
  int           ntc_rr;
  logic [11:0]  hot[BANKS][HOT];
  filled_t      filled[BANKS][$];
  history_t     history[BANKS][$];

  // Predictions
  outstanding_t preds[$];
  int           max_latency;
  longint       pred_checks;
  longint       exact_wanted;
  longint       code_seen[BANKS][4];

  // Credits
  int           credits;
  longint       pulses;
  longint       accepted_ntc;
  longint       sends;
  longint       last_pulse;
  longint       wait_since;
  bit           waiting_q;
  longint       gap_max;
  bit           credit_check_on;
  bit           gap_check_on;
  bit           credit_forbidden;
  int           final_credits;
  longint       ntc_sent_at[$];
  bit           delay_check_on;
  longint       delay_checks;
  longint       delay_min;
  longint       delay_max;

  // Throughput window
  bit           window_on;
  longint       window_cycles;
  longint       window_reqs;
  longint       window_ntcs;

  // Memory test
  bit           req_ready_forbidden;
  bit           done_q;
  longint       done_cycle;
  longint       returns_at_done;
  bit           wipe_armed;

  // AHB
  longint       ahb_transfers;
  bit           ahb_in_data;
  longint       read_count[3];
  int           read_waits_min[3];
  int           read_waits_max[3];
  longint       write_count;
  logic [31:0]  dbg_sel_shadow;
  longint       error_count;

  // Idle windows between stimulus edges
  localparam int WINDOW_BINS = 42;
  bit           ahb_pending;
  longint       last_stim_edge;
  longint       last_ntc_edge;
  bit           windows_on;
  bit           windows_checked;
  longint       windows_seen[WINDOW_BINS];
  int           window_longest;

  // Filled in by the RTL probes where tb/bench.mk binds them
  // (tb/lenham_dbp_probe.sv, tb/dbp_bypass_probe.sv)
  bit           probe_attached;
  longint       bypass_checks;
  longint       bypass_faults;
  longint       bypass_stale_macro;
  longint       bypass_clean_saves;
  longint       gate_cycles;
  longint       gate_open;
  longint       gate_faults;
  longint       gate_windows;
  longint       gate_split;
  longint       gate_close_latest;
  bit           deposit_go;
  int           deposit_target;
  int           deposit_k;
  logic [31:0]  deposit_value;

  // Check tallies
  longint       event_checks;
  longint       row_checks;
  longint       register_checks;
  longint       reset_checks;
  longint       press_episodes;
  longint       press_hits;
  longint       press_drops;
  longint       guarded_reads;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic longint returns();
    return (pulses > NTC_CREDITS) ? pulses - NTC_CREDITS : 0;
  endfunction

  task automatic finish_bench();
    $display("CHECKED predictions %0d (exact %0d, of which trained away from 8 %0d; range %0d; exact wanted %0d)",
             pred_checks, model.checks_exact, model.checks_trained, model.checks_range, exact_wanted);
    $display("CHECKED credit pulses %0d, notices sent %0d, largest credit gap %0d cycles", pulses, sends, gap_max);
    $display("CHECKED event counters %0d, debug rows %0d (lanes skipped %0d), registers %0d, reset cycles %0d",
             event_checks, row_checks, model.lanes_skipped, register_checks, reset_checks);
    $display("CHECKED AHB transfers %0d: writes %0d, errors %0d; reads local %0d (%0d..%0d wait states), event %0d (%0d..%0d), debug %0d (%0d..%0d)",
             ahb_transfers, write_count, error_count, read_count[CLASS_LOCAL], read_waits_min[CLASS_LOCAL],
             read_waits_max[CLASS_LOCAL], read_count[CLASS_EVENT], read_waits_min[CLASS_EVENT],
             read_waits_max[CLASS_EVENT], read_count[CLASS_DEBUG], read_waits_min[CLASS_DEBUG],
             read_waits_max[CLASS_DEBUG]);
    if (press_episodes > 0) begin
      $display("CHECKED write-buffer pressure episodes %0d: sampler hits %0d, dropped %0d, counter sums exact",
               press_episodes, press_hits, press_drops);
    end
    if (guarded_reads > 0) begin
      $display("CHECKED debug reads freed by the starvation guard %0d", guarded_reads);
    end
    if (probe_attached) begin
      $display("CHECKED root gates over %0d cycles: open %0d bank-cycles, closed with work in flight %0d, cycles with some banks asleep beside working ones %0d",
               gate_cycles, gate_open, gate_faults, gate_split);
      $display("CHECKED counter rows used by the four counter engines (read returns, lookups, decrements) against the probe's row shadow: %0d, stale %0d; macro row stale and corrected by the buffer %0d, by an entry already written back %0d",
               bypass_checks, bypass_faults, bypass_stale_macro, bypass_clean_saves);
      if (windows_checked) begin
        $display("CHECKED idle windows over 10 cycles with no notice in the last 32: %0d, every gate closed at their end; every gate closed by %0d cycles after the last stimulus",
                 gate_windows, gate_close_latest);
      end
    end
    if (max_latency > 0) begin
      $display("FIGURE pred_latency_cycles %0d", max_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------
  initial begin
    real    period_ns;
    realtime high_time;
    realtime low_time;

    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_time = $rtoi(period_ns * 500.0) / 1000.0;
    low_time  = period_ns - high_time;
    mesh_clk  = 1'b0;
    forever begin
      #(low_time);
      mesh_clk = 1'b1;
      #(high_time);
      mesh_clk = 1'b0;
    end
  end

  always @(posedge mesh_clk) begin
    cycle++;
    if (!mesh_rst_n) begin
      reset_edges++;
    end
    track_stimulus();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // Stimulus edge: a request or notice valid, an AHB-Lite address phase, or
  // the end of a data-phase cycle; the idle window is the run of edges between
  function automatic void track_stimulus();
    bit address;
    bit data;
    int length;

    address = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
    data    = ahb_pending;
    if (ahb_pending && ahb_hreadyout === 1'b1) begin
      ahb_pending = 1'b0;
    end
    if (address) begin
      ahb_pending = 1'b1;
    end
    if (ntc_valid === 1'b1) begin
      last_ntc_edge = cycle;
    end
    if (!(req_valid === 1'b1 || ntc_valid === 1'b1 || address || data)) begin
      return;
    end
    length = int'(cycle - last_stim_edge - 1);
    if (windows_on && length > 0) begin
      windows_seen[(length < WINDOW_BINS) ? length : WINDOW_BINS - 1]++;
      if (length > window_longest) begin
        window_longest = length;
      end
    end
    last_stim_edge = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  function automatic logic [39:0] line_at(int bank, logic [31:0] h);
    return {h, 2'(bank), HOME};
  endfunction

  function automatic logic [12:0] index_of(int bank, logic [10:0] entry);
    return {entry, 2'(bank)};
  endfunction

  // A line whose sampler key no fill has touched
  function automatic logic [39:0] quiet_line(int bank);
    logic [39:0] addr;
    logic [24:0] key;
    logic [63:0] sure;
    logic [63:0] maybe;
    logic [63:0] mask;
    bit          clear;

    for (int attempt = 0; attempt < 64; attempt++) begin
      addr  = line_at(bank, $urandom());
      key   = sampler_key(addr);
      mask  = key_mask(key);
      clear = 1'b1;
      for (int g = 0; g < 2; g++) begin
        model.sampler_bits(bank, g, int'(key[6:0]), cycle, sure, maybe);
        if ((maybe & mask) == mask) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        return addr;
      end
    end
    return addr;
  endfunction

  // --------------------------------------------------------------------------
  // Generators
  // --------------------------------------------------------------------------
  function automatic logic [10:0] free_entry();
    logic [10:0] entry;

    entry = 11'($urandom());
    if (entry >= 11'd12 && entry <= 11'd15) begin
      entry = entry + 11'd4;
    end
    return entry;
  endfunction

  function automatic request_t generate_request();
    int b;

    if (req_mode == MODE_ONE_BANK) begin
      b = one_bank_target;
    end else begin
      b      = req_rr;
      req_rr = (req_rr + 1) % BANKS;
    end
    return request_for_bank(b, req_mode == MODE_SPREAD);
  endfunction

  function automatic request_t request_for_bank(int b, bit reuse);
    request_t r;
    int       kind;
    int       old;

    r.at         = 0;
    r.want_exact = 1'b0;
    kind         = int'($urandom() % 10);
    old          = 0;
    foreach (history[b][i]) begin
      if (cycle - history[b][i].t > SETTLE_CYCLES) begin
        old++;
      end
    end

    if (reuse && kind < 4 && old > 0) begin
      r.addr = history[b][$urandom() % old].addr;
      r.pc   = pc_for(r.addr, hot[b][HOT / 2 + $urandom() % (HOT / 2)], 4'($urandom()));
    end else if (kind < 8) begin
      r.addr = line_at(b, $urandom());
      r.pc   = pc_for(r.addr, hot[b][$urandom() % (HOT / 2)], 4'($urandom()));
    end else begin
      r.addr = line_at(b, $urandom());
      r.pc   = 16'($urandom());
    end
    return r;
  endfunction

  function automatic notice_in_t generate_notice();
    int b;

    b      = ntc_rr;
    ntc_rr = (ntc_rr + 1) % BANKS;
    return notice_for_bank(b);
  endfunction

  function automatic notice_in_t notice_for_bank(int b);
    notice_in_t n;
    int         kind;
    filled_t    f;
    history_t   h;

    n.at       = 0;
    n.forced   = 1'b0;
    n.overflow = 1'b0;
    kind       = int'($urandom() % 16);

    if (filled[b].size() >= 16 && kind < 8) begin
      f       = filled[b].pop_front();
      n.evict = 1'b1;
      n.addr  = f.addr;
      n.pc    = 16'($urandom());
      n.idx   = index_of(b, f.entry);
    end else if (kind == 8) begin
      n.evict = 1'b1;
      n.addr  = line_at(b, $urandom());
      n.pc    = 16'($urandom());
      n.idx   = index_of(b, free_entry());
    end else begin
      f.entry = free_entry();
      f.addr  = line_at(b, $urandom());
      n.evict = 1'b0;
      n.addr  = f.addr;
      n.pc    = pc_for(f.addr, hot[b][$urandom() % HOT], 4'($urandom()));
      n.idx   = index_of(b, f.entry);
      filled[b].push_back(f);
      h.addr = f.addr;
      h.t    = cycle + 1;
      history[b].push_back(h);
      if (history[b].size() > 256) begin
        void'(history[b].pop_front());
      end
    end
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Bench state after a reset
  // --------------------------------------------------------------------------
  function automatic void restart_bench();
    model.reset();
    preds.delete();
    offer_valid      = 1'b0;
    credits          = 0;
    pulses           = 0;
    accepted_ntc     = 0;
    sends            = 0;
    ntc_sent_at.delete();
    last_pulse       = cycle;
    wait_since       = cycle;
    waiting_q        = 1'b0;
    final_credits    = NTC_CREDITS;
    done_q           = 1'b0;
    wipe_armed       = 1'b0;
    dbg_sel_shadow   = '0;
    for (int b = 0; b < BANKS; b++) begin
      filled[b].delete();
      history[b].delete();
      for (int c = 0; c < 4; c++) begin
        code_seen[b][c] = 0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle process: outputs are sampled and inputs driven at the falling edge
  // --------------------------------------------------------------------------
  always @(negedge mesh_clk) begin
    if (reset_left > 0) begin
      if (mesh_rst_n) begin
        assert_edges = reset_edges;
      end
      mesh_rst_n = 1'b0;
      reset_left--;
      restart_bench();
      if (reset_left == 0) begin
        release_cycle = cycle + 1;
      end
    end else begin
      mesh_rst_n = 1'b1;
    end

    if (reset_edges > 0) begin
      if (!mesh_rst_n && reset_edges > assert_edges) begin
        check_reset_outputs();
      end else if (mesh_rst_n) begin
        monitor_outputs();
      end
    end

    drive_notice();
    drive_request();
    evaluate_requests();
    if (window_on) begin
      window_cycles++;
    end
  end

  function automatic void check_reset_outputs();
    reset_checks++;
    if (req_ready !== 1'b0 || pred_valid !== 1'b0 || ntc_credit !== 1'b0) begin
      fail($sformatf("in reset: req_ready %b pred_valid %b ntc_credit %b", req_ready, pred_valid, ntc_credit));
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("in reset: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (tst_mbist_done !== 1'b0) begin
      fail("in reset: tst_mbist_done high");
    end
  endfunction

  // Credit delay of one notice, from its acceptance edge to its pulse
  function automatic void check_credit_delay(longint delay);
    if (!delay_check_on) begin
      return;
    end
    if (delay_checks == 0 || delay < delay_min) begin
      delay_min = delay;
    end
    if (delay > delay_max) begin
      delay_max = delay;
    end
    delay_checks++;
    if (delay != CREDIT_DELAY) begin
      fail($sformatf("credit returned %0d cycles after its notice, expected %0d with bank credit free", delay,
                     CREDIT_DELAY));
    end
  endfunction

  function automatic void monitor_outputs();
    outstanding_t p;
    longint       latency;
    bit           waiting;

    // Predictions in acceptance order
    if (pred_valid === 1'b1) begin
      if (preds.size() == 0) begin
        fail($sformatf("prediction tag %0d code %0d with no request outstanding", pred_tag, pred_code));
      end else begin
        if (!preds[0].evaluated) begin
          preds[0].look      = model.request(preds[0].accept, preds[0].req.addr, preds[0].req.pc);
          preds[0].evaluated = 1'b1;
        end
        p       = preds.pop_front();
        latency = cycle - p.accept;
        if (latency > max_latency) begin
          max_latency = int'(latency);
        end
        if (latency != PRED_LATENCY) begin
          fail($sformatf("prediction tag %0d after %0d cycles, expected %0d", p.tag, latency, PRED_LATENCY));
        end
        if (pred_tag !== p.tag) begin
          fail($sformatf("prediction tag %0d, expected %0d", pred_tag, p.tag));
        end
        if (!p.look.codes[pred_code]) begin
          fail($sformatf("bank %0d sig 0x%03h code %0d, counter %0d..%0d allows codes %b (accepted cycle %0d)",
                         p.look.bank, p.look.sig, pred_code, p.look.lo, p.look.hi, p.look.codes, p.accept));
        end
        if (p.req.want_exact) begin
          exact_wanted++;
          if (!p.look.exact) begin
            fail($sformatf("bank %0d sig 0x%03h: directed lookup not exact (%0d..%0d)", p.look.bank, p.look.sig,
                           p.look.lo, p.look.hi));
          end
        end
        model.count_code(p.look.bank, pred_code, cycle);
        code_seen[p.look.bank][pred_code]++;
        pred_checks++;
      end
    end else if (pred_valid !== 1'b0) begin
      fail("pred_valid unknown");
    end
    if (preds.size() > 0 && cycle - preds[0].accept > PRED_LATENCY) begin
      fail($sformatf("no prediction for tag %0d accepted at cycle %0d", preds[0].tag, preds[0].accept));
      void'(preds.pop_front());
    end

    // Credits
    if (ntc_credit === 1'b1) begin
      pulses++;
      credits++;
      if (pulses > NTC_CREDITS && ntc_sent_at.size() > 0) begin
        check_credit_delay(cycle - ntc_sent_at.pop_front());
      end
      if (credit_forbidden) begin
        fail("credit pulse while notices must be held");
      end
      if (credit_check_on && credits > NTC_CREDITS) begin
        fail($sformatf("sender holds %0d credits", credits));
      end
      if (returns() > accepted_ntc) begin
        fail($sformatf("%0d credits returned for %0d notices", returns(), accepted_ntc));
      end
      if (pulses > 1 && pulses <= NTC_CREDITS && cycle != last_pulse + 1) begin
        fail($sformatf("initial credit %0d not in the cycle after the previous one", pulses));
      end
      last_pulse = cycle;
    end else if (ntc_credit !== 1'b0) begin
      fail("ntc_credit unknown");
    end
    waiting = pulses >= NTC_CREDITS && accepted_ntc > returns();
    if (waiting && !waiting_q) begin
      wait_since = cycle;
    end
    waiting_q = waiting;
    if (waiting && gap_check_on) begin
      longint gap;

      gap = cycle - ((last_pulse > wait_since) ? last_pulse : wait_since);
      if (gap > gap_max) begin
        gap_max = gap;
      end
      if (gap == CREDIT_GAP_LIMIT + 1) begin
        fail($sformatf("no credit pulse for %0d cycles while notices wait", gap));
      end
    end

    // Request port
    if (req_ready_forbidden && req_ready !== 1'b0) begin
      fail("req_ready high during memory test");
    end
    if (cycle - release_cycle < INIT_CYCLES && req_ready !== 1'b0) begin
      fail($sformatf("req_ready high %0d cycles after reset", cycle - release_cycle));
    end

    // Memory test completion
    if (tst_mbist_done === 1'b1 && !done_q) begin
      done_cycle      = cycle;
      returns_at_done = returns();
    end
    done_q = tst_mbist_done === 1'b1;
    if (wipe_armed && req_ready === 1'b1) begin
      model.memory_test(int'(returns_at_done), cycle);
      wipe_armed = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  function automatic void send_notice(notice_in_t n);
    ntc_valid = 1'b1;
    ntc_evict = n.evict;
    ntc_addr  = n.addr;
    ntc_pc    = n.pc;
    ntc_idx   = n.idx;
    credits--;
    sends++;
    if (window_on) begin
      window_ntcs++;
    end
    if (n.overflow) begin
      model.overflow();
    end else begin
      void'(model.notice(cycle + 1, n.evict, n.addr, n.pc, n.idx));
      accepted_ntc++;
      ntc_sent_at.push_back(cycle + 1);
    end
  endfunction

  function automatic void drive_notice();
    ntc_valid = 1'b0;
    if (reset_left > 0 || reset_edges == 0) begin
      return;
    end
    if (ntc_queue.size() > 0) begin
      if (ntc_queue[0].at <= cycle + 1 && (credits > 0 || ntc_queue[0].forced)) begin
        send_notice(ntc_queue.pop_front());
      end
    end else if (ntc_mode != MODE_OFF && credits > 0) begin
      send_notice(generate_notice());
    end
  endfunction

  function automatic void drive_request();
    outstanding_t p;

    req_valid = 1'b0;
    if (!offer_valid) begin
      if (req_queue.size() > 0 && req_queue[0].at <= cycle + 1) begin
        offer        = req_queue[0];
        offer_valid  = 1'b1;
        offer_queued = 1'b1;
      end else if (req_queue.size() == 0 && req_mode != MODE_OFF) begin
        offer        = generate_request();
        offer_valid  = 1'b1;
        offer_queued = 1'b0;
      end
    end
    if (!offer_valid) begin
      return;
    end

    req_valid = 1'b1;
    req_addr  = offer.addr;
    req_pc    = offer.pc;
    req_tag   = tag_next;
    if (req_ready === 1'b1 && reset_left == 0 && mesh_rst_n) begin
      p.accept    = cycle + 1;
      p.tag       = tag_next;
      p.req       = offer;
      p.evaluated = 1'b0;
      preds.push_back(p);
      tag_next++;
      offer_valid = 1'b0;
      if (offer_queued) begin
        void'(req_queue.pop_front());
      end
      if (window_on) begin
        window_reqs++;
      end
    end
  endfunction

  // Notices up to the next edge are in the model before a request is judged
  function automatic void evaluate_requests();
    foreach (preds[i]) begin
      if (!preds[i].evaluated && preds[i].accept + ORDER_SLACK <= cycle + 1) begin
        preds[i].look      = model.request(preds[i].accept, preds[i].req.addr, preds[i].req.pc);
        preds[i].evaluated = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Directed stimulus
  // --------------------------------------------------------------------------
  function automatic void queue_request(logic [39:0] addr, logic [15:0] pc, longint at, bit want_exact);
    request_t r;

    r.addr       = addr;
    r.pc         = pc;
    r.at         = at;
    r.want_exact = want_exact;
    req_queue.push_back(r);
  endfunction

  // Lookup of a counter from a line no fill has touched
  function automatic void queue_lookup(int bank, logic [11:0] sig, bit want_exact);
    logic [39:0] addr;

    addr = quiet_line(bank);
    queue_request(addr, pc_for(addr, sig, 4'($urandom())), 0, want_exact);
  endfunction

  function automatic void queue_notice(bit evict, logic [39:0] addr, logic [15:0] pc, logic [12:0] idx, longint at);
    notice_in_t n;

    n.evict    = evict;
    n.addr     = addr;
    n.pc       = pc;
    n.idx      = idx;
    n.at       = at;
    n.forced   = 1'b0;
    n.overflow = 1'b0;
    ntc_queue.push_back(n);
  endfunction

  function automatic void queue_fill(int bank, logic [10:0] entry, logic [39:0] addr, logic [11:0] sig, longint at);
    queue_notice(1'b0, addr, pc_for(addr, sig, 4'h0), index_of(bank, entry), at);
  endfunction

  function automatic void queue_evict(int bank, logic [10:0] entry, longint at);
    queue_notice(1'b1, line_at(bank, 32'h00FF_0000 + 32'(entry)), 16'h0000, index_of(bank, entry), at);
  endfunction

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int n);
    repeat (n) @(negedge mesh_clk);
  endtask

  task automatic wait_drained();
    int guard;

    guard = 0;
    while (req_queue.size() > 0 || ntc_queue.size() > 0 || offer_valid || preds.size() > 0) begin
      @(negedge mesh_clk);
      guard++;
      if (guard == 5000) begin
        fail($sformatf("stimulus not drained: %0d requests, %0d notices queued, %0d predictions outstanding",
                       req_queue.size(), ntc_queue.size(), preds.size()));
      end
    end
    wait_cycles(16);
  endtask

  task automatic settle();
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic stop_traffic();
    req_mode = MODE_OFF;
    ntc_mode = MODE_OFF;
    wait_drained();
  endtask

  task automatic apply_reset(int length);
    reset_left = length;
    @(posedge mesh_rst_n);
  endtask

  task automatic wait_ready();
    int guard;

    guard = 0;
    while (!(pulses >= NTC_CREDITS && req_ready === 1'b1)) begin
      @(negedge mesh_clk);
      guard++;
      if (guard == READY_LIMIT) begin
        fail($sformatf("no initial credits and req_ready within %0d cycles (credits %0d)", READY_LIMIT, pulses));
        finish_bench();
      end
    end
  endtask

  task automatic start_run(int reset_length);
    apply_reset(reset_length);
    wait_ready();
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  task automatic ahb_address(bit write, logic [11:0] addr, logic [2:0] size);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Transfer class of a word read
  function automatic int read_class(logic [11:0] addr);
    if (addr == REG_DBG_DATA_LO) begin
      return CLASS_DEBUG;
    end
    if (addr[11:8] == 4'h1 && addr[5:2] <= 4'(EV_DROPPED_DECS)) begin
      return CLASS_EVENT;
    end
    return CLASS_LOCAL;
  endfunction

  // Data phase: hreadyout and hresp sampled in each cycle before the edge.
  // Any number of OKAY wait states; an ERROR is hresp high in the last wait
  // state and in the cycle that ends the transfer.
  task automatic ahb_data(logic [31:0] wdata, longint resets, output logic [31:0] rdata, output int waits,
                          output bit error_wait, output bit error_end, output bit aborted);
    bit resp_before;

    ahb_in_data = 1'b1;
    ahb_hwdata  = wdata;
    waits       = 0;
    error_wait  = 1'b0;
    error_end   = 1'b0;
    aborted     = 1'b0;
    resp_before = 1'b0;
    rdata       = '0;
    forever begin
      if (reset_edges != resets) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata     = ahb_hrdata;
        error_end = ahb_hresp === 1'b1;
        break;
      end
      if (ahb_hreadyout !== 1'b0 || ahb_hresp === 1'bx || ahb_hresp === 1'bz) begin
        fail($sformatf("AHB data phase: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (resp_before) begin
        fail("AHB ERROR response: hresp high in two wait states");
      end
      if (ahb_hresp === 1'b1) begin
        error_wait  = 1'b1;
        resp_before = 1'b1;
      end
      waits++;
      if (waits > AHB_LIMIT) begin
        fail("AHB data phase never ends");
        aborted = 1'b1;
        break;
      end
      @(negedge mesh_clk);
    end
    if (!aborted && error_end != resp_before) begin
      fail($sformatf("AHB response: hresp %b in the last wait state, %b at the end", resp_before, error_end));
    end
    ahb_in_data = 1'b0;
    ahb_transfers++;
  endtask

  // Bookkeeping of a finished transfer: counts, wait states by class, DBG_SEL copy
  function automatic void account_transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata,
                                           int waits, bit error_end, bit aborted);
    int lead;

    if (aborted) begin
      return;
    end
    if (error_end) begin
      error_count++;
      lead = (!write && size == 3'b010 && addr == REG_DBG_DATA_LO) ? DEBUG_ERROR_WAITS : MAP_ERROR_WAITS;
      if (waits != lead + 1) begin
        fail($sformatf("ERROR response to 0x%03h after %0d wait states, expected %0d then the two-cycle ERROR", addr,
                       waits - 1, lead));
      end
    end else if (write) begin
      write_count++;
      if (waits != WRITE_WAITS) begin
        fail($sformatf("write of 0x%03h took %0d wait states, expected %0d", addr, waits, WRITE_WAITS));
      end
      if (addr == REG_DBG_SEL) begin
        dbg_sel_shadow = wdata & 32'h0000_FF1F;
      end
    end else begin
      check_read_waits(addr, waits);
    end
  endfunction

  // Wait states of an OKAY read against those of its class
  function automatic void check_read_waits(logic [11:0] addr, int waits);
    int class_id;
    int low;
    int high;

    class_id = read_class(addr);
    case (class_id)
      CLASS_LOCAL: begin
        low  = LOCAL_READ_WAITS;
        high = LOCAL_READ_WAITS;
      end
      CLASS_EVENT: begin
        low  = EVENT_READ_WAITS;
        high = EVENT_READ_WAITS;
      end
      default: begin
        low  = (tst_mbist_mode === 1'b1) ? DEBUG_TEST_WAITS_MIN : DEBUG_READ_WAITS_MIN;
        high = AHB_LIMIT;
      end
    endcase
    read_count[class_id]++;
    if (waits < read_waits_min[class_id]) begin
      read_waits_min[class_id] = waits;
    end
    if (waits > read_waits_max[class_id]) begin
      read_waits_max[class_id] = waits;
    end
    if (waits < low || waits > high) begin
      fail($sformatf("read of 0x%03h took %0d wait states, expected %0d..%0d", addr, waits, low, high));
    end
  endfunction

  // One process drives the bus: a transfer is handed to it and waited for
  bit          xfer_go;
  bit          xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic [2:0]  xfer_size;
  logic [31:0] xfer_rdata;
  int          xfer_waits;
  bit          xfer_error_wait;
  bit          xfer_error_end;
  bit          xfer_aborted;

  initial begin : bus_master
    longint resets;

    xfer_go = 1'b0;
    forever begin
      wait (xfer_go);
      @(negedge mesh_clk);
      resets = reset_edges;
      ahb_address(xfer_write, xfer_addr, xfer_size);
      @(negedge mesh_clk);
      ahb_idle();
      ahb_data(xfer_wdata, resets, xfer_rdata, xfer_waits, xfer_error_wait, xfer_error_end, xfer_aborted);
      account_transfer(xfer_write, xfer_addr, xfer_size, xfer_wdata, xfer_waits, xfer_error_end, xfer_aborted);
      xfer_go = 1'b0;
    end
  end

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output int waits, output bit error_wait,
                              output bit error_end, output bit aborted);
    xfer_write = write;
    xfer_addr  = addr;
    xfer_wdata = wdata;
    xfer_size  = size;
    xfer_go    = 1'b1;
    wait (!xfer_go);
    rdata      = xfer_rdata;
    waits      = xfer_waits;
    error_wait = xfer_error_wait;
    error_end  = xfer_error_end;
    aborted    = xfer_aborted;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output int waits);
    bit error_wait;
    bit error_end;
    bit aborted;

    ahb_transfer(1'b0, addr, 32'd0, 3'b010, data, waits, error_wait, error_end, aborted);
    if (aborted || error_wait || error_end) begin
      fail($sformatf("read of 0x%03h: response error %b%b, aborted %b", addr, error_wait, error_end, aborted));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int          waits;
    bit          error_wait;
    bit          error_end;
    bit          aborted;

    ahb_transfer(1'b1, addr, data, 3'b010, unused, waits, error_wait, error_end, aborted);
    if (aborted || error_wait || error_end) begin
      fail($sformatf("write of 0x%03h: response error %b%b, aborted %b", addr, error_wait, error_end, aborted));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    int          waits;

    reg_read(addr, data, waits);
    register_checks++;
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
    end
  endtask

  task automatic write_ctrl(logic [31:0] value);
    reg_write(REG_CTRL, value);
    model.write_ctrl(value);
  endtask

  task automatic read_event(int b, int k, output logic [31:0] value, output int waits);
    reg_read(12'h100 + 12'(b * 64 + k * 4), value, waits);
  endtask

  task automatic debug_read(int b, int m, int row, output logic [63:0] value, output int waits);
    logic [31:0] low;
    logic [31:0] high;
    int          high_waits;

    reg_write(REG_DBG_SEL, {16'd0, 8'(row), 3'd0, 3'(m), 2'(b)});
    reg_read(REG_DBG_DATA_LO, low, waits);
    reg_read(REG_DBG_DATA_HI, high, high_waits);
    value = {high, low};
  endtask

  // --------------------------------------------------------------------------
  // Comparisons against the model
  // --------------------------------------------------------------------------
  task automatic check_events(int b);
    logic [31:0] value;
    int          waits;
    string       why;

    for (int k = 0; k <= EV_DROPPED_DECS; k++) begin
      read_event(b, k, value, waits);
      event_checks++;
      if (!model.event_ok(b, k, longint'(value), cycle, why)) begin
        fail(why);
      end
    end
  endtask

  task automatic checkpoint(int b);
    logic [31:0] hits;
    logic [31:0] drops;
    int          waits;
    string       why;

    read_event(b, EV_SAMPLER_HITS, hits, waits);
    read_event(b, EV_DROPPED_DECS, drops, waits);
    event_checks += 2;
    $display("INFO checkpoint bank %0d: sampler hits %0d (model certain %0d, uncertain %0d), dropped %0d", b,
             hits - model.hits_base[b], model.hits_certain[b], model.hits_uncertain[b], drops - model.drops_base[b]);
    if (!model.checkpoint(b, longint'(hits), longint'(drops), cycle, why)) begin
      fail(why);
    end
  endtask

  task automatic checkpoint_all();
    for (int b = 0; b < BANKS; b++) begin
      checkpoint(b);
    end
  endtask

  task automatic check_counter_row(int b, int row);
    logic [63:0] value;
    int          waits;
    string       why;

    debug_read(b, 0, row, value, waits);
    row_checks++;
    if (!model.check_counter_row(b, row, value, cycle, why)) begin
      fail(why);
    end
  endtask

  task automatic check_signature_row(int b, int macro, int row);
    logic [63:0] value;
    int          waits;
    string       why;

    debug_read(b, 1 + macro, row, value, waits);
    row_checks++;
    if (!model.check_signature_row(b, macro, row, value, cycle, why)) begin
      fail(why);
    end
  endtask

  task automatic check_sampler_row(int b, int row);
    logic [63:0] value;
    int          waits;
    string       why;

    for (int g = 0; g < 2; g++) begin
      debug_read(b, 3 + g, row, value, waits);
      row_checks++;
      if (!model.check_sampler_row(b, g, row, value, cycle, why)) begin
        fail(why);
      end
    end
  endtask

  // End of run: every notice applied, credits back, counters and rows as the model has them
  task automatic final_checks(int rows_per_bank);
    int          taken;
    logic [31:0] value;
    int          waits;

    stop_traffic();
    wait_cycles(SETTLE_CYCLES);
    if (credits != final_credits) begin
      fail($sformatf("sender holds %0d credits at the end, expected %0d", credits, final_credits));
    end
    if (returns() != accepted_ntc) begin
      fail($sformatf("%0d credits returned for %0d notices: notices lost", returns(), accepted_ntc));
    end
    for (int b = 0; b < BANKS; b++) begin
      checkpoint(b);
      check_events(b);
    end
    for (int b = 0; b < BANKS; b++) begin
      taken = 0;
      for (int r = 0; r < 256 && taken < rows_per_bank; r++) begin
        if (model.touched_ctr[b][r]) begin
          check_counter_row(b, r);
          taken++;
        end
      end
      taken = 0;
      for (int r = 0; r < 512 && taken < rows_per_bank; r++) begin
        if (model.touched_sig[b][r]) begin
          check_signature_row(b, r / 256, r % 256);
          taken++;
        end
      end
      taken = 0;
      for (int r = 0; r < KEY_ROWS && taken < rows_per_bank / 2; r++) begin
        if (model.touched_blm[b][r]) begin
          check_sampler_row(b, r);
          taken++;
        end
      end
    end
    reg_expect(REG_ERR, {30'd0, model.err_overflow, model.err_mismatch}, 32'h3, "ERR");
    reg_expect(REG_ERR_COUNT, {16'(model.count_overflow), 16'(model.count_mismatch)}, 32'hFFFF_FFFF, "ERR_COUNT");
    for (int b = 0; b < BANKS; b++) begin
      read_event(b, 9, value, waits);
      $display("INFO bank %0d codes dead %0d live %0d none %0d, credit withheld cycles %0d", b, code_seen[b][2],
               code_seen[b][1], code_seen[b][0], value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Write-buffer pressure: hits and misses to one bank, mostly back to back,
  // while evicts train counters in the hit rows and in rows of their own
  // --------------------------------------------------------------------------
  // Drops leave each decremented counter only bounded, but together they must
  // fall by exactly the hits not dropped; each trained counter is exact.
  localparam int PRESS_ROWS     = 12;
  localparam int PRESS_HITS     = 6;     // per decremented counter, below 8: none reaches 0
  localparam int PRESS_EVICTS   = 6;     // per trained counter, 8 + 6 stays below 15
  localparam int PRESS_REQUESTS = 300;
  localparam int PRESS_EPISODES = 6;

  // Per episode: percent of requests that hit, percent followed by a gap,
  // longest gap (cycles), cycles between evicts
  localparam int PRESS_HIT_PCT [PRESS_EPISODES] = '{40, 20, 40, 20, 40, 20};
  localparam int PRESS_GAP_PCT [PRESS_EPISODES] = '{40, 40, 80, 80, 40, 40};
  localparam int PRESS_GAP_MAX [PRESS_EPISODES] = '{8,  5,  5,  5,  5,  3};
  localparam int PRESS_SPACING [PRESS_EPISODES] = '{2,  4,  2,  2,  4,  4};

  // Episodes from PRESS_EPISODES on put the counters four to a row, three
  // rows in all, and take them in random order: hits then meet rows whose
  // write-back has just been issued
  function automatic bit press_shared(int episode);
    return episode >= PRESS_EPISODES;
  endfunction

  function automatic logic [11:0] press_dec_sig(int episode, int j);
    if (press_shared(episode)) begin
      return {8'(32 * episode + 16 + j / 4), 4'(j % 4)};
    end
    return {8'(32 * episode + 16 + j), 4'h3};
  endfunction

  // Even rows are shared with a decremented counter
  function automatic logic [11:0] press_inc_sig(int episode, int j);
    if (press_shared(episode)) begin
      return {8'(32 * episode + 16 + j / 4), 4'(8 + j % 4)};
    end
    return (j % 2 == 0) ? {8'(32 * episode + 16 + j), 4'hC} : {8'(32 * episode + 28 + j / 2), 4'h5};
  endfunction

  function automatic int press_start(int b, logic [11:0] sig);
    int lo;
    int hi;

    model.counter_range(b * SIGNATURES + int'(sig), cycle, lo, hi);
    if (lo != hi) begin
      fail($sformatf("pressure: bank %0d counter 0x%03h not settled (%0d..%0d)", b, sig, lo, hi));
    end
    return lo;
  endfunction

  task automatic pressure_value(int b, logic [11:0] sig, output int value);
    logic [63:0] row;
    int          waits;
    string       why;

    debug_read(b, 0, int'(sig[11:4]), row, waits);
    row_checks++;
    if (!model.check_counter_row(b, int'(sig[11:4]), row, cycle, why)) begin
      fail(why);
    end
    value = int'(row[4 * int'(sig[3:0]) +: 4]);
  endtask

  task automatic pressure_episode(int b, int episode);
    logic [39:0] hit_line;
    logic [39:0] miss_line;
    logic [31:0] hits_before;
    logic [31:0] drops_before;
    logic [31:0] hits_after;
    logic [31:0] drops_after;
    int          waits;
    int          dec_start[PRESS_ROWS];
    int          inc_start[PRESS_ROWS];
    int          sent[PRESS_ROWS];
    int          hits;
    int          next;
    int          value;
    int          fallen;
    int          applied;
    longint      t;

    settle();
    for (int j = 0; j < PRESS_ROWS; j++) begin
      dec_start[j] = press_start(b, press_dec_sig(episode, j));
      inc_start[j] = press_start(b, press_inc_sig(episode, j));
      sent[j]      = 0;
    end

    // A line that hits in the sampler, lanes to evict
    hit_line = quiet_line(b);
    queue_fill(b, 11'(1900 + episode), hit_line, 12'hFF0, 0);
    for (int j = 0; j < PRESS_ROWS; j++) begin
      for (int k = 0; k < PRESS_EVICTS; k++) begin
        queue_fill(b, 11'(1600 + j * PRESS_EVICTS + k), line_at(b, 32'h0005_0000 + 32'(j * 16 + k)),
                   press_inc_sig(episode, j), 0);
      end
    end
    settle();
    miss_line = quiet_line(b);     // chosen once the fills are in the model
    read_event(b, EV_SAMPLER_HITS, hits_before, waits);
    read_event(b, EV_DROPPED_DECS, drops_before, waits);

    // Requests, hits taking the rows in turn
    hits = 0;
    next = 0;
    t    = cycle + 8;
    for (int r = 0; r < PRESS_REQUESTS; r++) begin
      if (press_shared(episode)) begin
        next = int'($urandom() % PRESS_ROWS);
      end
      if ($urandom() % 100 < PRESS_HIT_PCT[episode % PRESS_EPISODES] && sent[next] < PRESS_HITS) begin
        queue_request(hit_line, pc_for(hit_line, press_dec_sig(episode, next), 4'($urandom())), t, 1'b0);
        sent[next]++;
        hits++;
        next = (next + 1) % PRESS_ROWS;
      end else begin
        queue_request(miss_line, pc_for(miss_line, 12'hFF1, 4'($urandom())), t, 1'b0);
      end
      t += ($urandom() % 100 < PRESS_GAP_PCT[episode % PRESS_EPISODES]) ?
           1 + $urandom() % PRESS_GAP_MAX[episode % PRESS_EPISODES] : 1;
    end

    // Evicts over the same window
    t = cycle + 8;
    for (int k = 0; k < PRESS_EVICTS; k++) begin
      for (int j = 0; j < PRESS_ROWS; j++) begin
        queue_evict(b, 11'(1600 + j * PRESS_EVICTS + k), t);
        t += PRESS_SPACING[episode % PRESS_EPISODES];
      end
    end
    settle();
    checkpoint_all();

    read_event(b, EV_SAMPLER_HITS, hits_after, waits);
    read_event(b, EV_DROPPED_DECS, drops_after, waits);
    event_checks += 4;
    if (hits_after - hits_before != 32'(hits)) begin
      fail($sformatf("pressure: bank %0d sampler hits %0d, expected %0d", b, hits_after - hits_before, hits));
    end
    applied = int'(hits_after - hits_before) - int'(drops_after - drops_before);

    fallen = 0;
    for (int j = 0; j < PRESS_ROWS; j++) begin
      pressure_value(b, press_dec_sig(episode, j), value);
      fallen += dec_start[j] - value;
      if (value > dec_start[j] || value < dec_start[j] - sent[j]) begin
        fail($sformatf("pressure: bank %0d counter 0x%03h at %0d, expected %0d..%0d", b,
                       press_dec_sig(episode, j), value, dec_start[j] - sent[j], dec_start[j]));
      end
      pressure_value(b, press_inc_sig(episode, j), value);
      if (value != inc_start[j] + PRESS_EVICTS) begin
        fail($sformatf("pressure: bank %0d counter 0x%03h at %0d after %0d evicts, expected %0d", b,
                       press_inc_sig(episode, j), value, PRESS_EVICTS, inc_start[j] + PRESS_EVICTS));
      end
    end
    $display("INFO pressure bank %0d episode %0d: %0d hits, %0d dropped, counters fell by %0d in all", b, episode,
             hits, drops_after - drops_before, fallen);
    press_episodes++;
    press_hits  += hits;
    press_drops += drops_after - drops_before;
    if (fallen != applied) begin
      fail($sformatf("pressure: bank %0d counters fell by %0d in all, %0d decrements not dropped", b, fallen,
                     applied));
    end
  endtask

  task automatic pressure_phase(int b, int episodes);
    for (int e = 0; e < episodes; e++) begin
      pressure_episode(b, e);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload: one request and one notice a cycle, spread over banks
  // --------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] value;
    int          waits;
    longint      drops;
    longint      start_cycle;

    watchdog_cycles = 40000;
    start_cycle     = cycle;
    start_run(8);
    write_ctrl(32'h0000_03C1);
    req_mode = MODE_SPREAD;
    ntc_mode = MODE_SPREAD;
    wait_cycles(500);
    window_on = 1'b1;
    wait_cycles(16000);
    window_on = 1'b0;
    wait_cycles(500);
    final_checks(12);

    reg_expect(REG_GUARD_COUNT, 32'd0, 32'hFFFF_FFFF, "GUARD_COUNT under spread traffic");
    drops = 0;
    for (int b = 0; b < BANKS; b++) begin
      read_event(b, EV_DROPPED_DECS, value, waits);
      drops += value;
    end
    $display("INFO dropped decrements %0d", drops);
    $display("INFO window %0d cycles: %0d requests, %0d notices", window_cycles, window_reqs, window_ntcs);
    $display("FIGURE req_per_kcycle %0d", window_reqs * 1000 / window_cycles);
    $display("FIGURE ntc_per_kcycle %0d", window_ntcs * 1000 / window_cycles);
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  // --------------------------------------------------------------------------
  // One bank takes every request; notices go to all banks
  // --------------------------------------------------------------------------
  // Counter and sampler macros, which requests read
  localparam int GUARDED_MACROS[3] = '{0, 3, 4};
  localparam int GUARD_SWITCH_CYCLES = 40;   // request stream moved to the next bank

  // Debug reads of the macros that requests read, under a request every cycle
  task automatic guarded_debug_reads(int b);
    logic [63:0] row;
    int          waits;
    int          free_waits;

    debug_read(b, 1, 9, row, free_waits);
    foreach (GUARDED_MACROS[i]) begin
      debug_read(b, GUARDED_MACROS[i], 9, row, waits);
      guarded_reads++;
      $display("INFO debug read of bank %0d macro %0d under requests alone: %0d wait states (signature macro %0d)", b,
               GUARDED_MACROS[i], waits, free_waits);
      if (waits > free_waits + STARVE_CYCLES + GUARD_PATH_CYCLES || waits < free_waits + STARVE_CYCLES) begin
        fail($sformatf("debug read of bank %0d macro %0d under requests alone waited %0d cycles, expected %0d..%0d", b,
                       GUARDED_MACROS[i], waits, free_waits + STARVE_CYCLES,
                       free_waits + STARVE_CYCLES + GUARD_PATH_CYCLES));
      end
    end
  endtask

  task automatic test_one_bank();
    logic [63:0] row;
    logic [31:0] value;
    int          waits;

    watchdog_cycles = 60000;
    start_run(8);
    write_ctrl(32'h0000_03C1);
    pressure_phase(0, PRESS_EPISODES);
    for (int b = 0; b < 3; b++) begin
      if (b > 0) begin
        pressure_episode(b, 4);
      end
      pressure_episode(b, PRESS_EPISODES + b % 2);
    end
    gap_check_on = 1'b1;
    req_mode     = MODE_ONE_BANK;
    ntc_mode     = MODE_SPREAD;
    wait_cycles(1500);

    debug_read(0, 0, 5, row, waits);
    $display("INFO debug read of bank 0 under the request stream: %0d wait states", waits);
    if (waits > DEBUG_WAIT_LIMIT) begin
      fail($sformatf("debug read of bank 0 waited %0d cycles", waits));
    end
    read_event(0, EV_EVICTS, value, waits);
    if (waits > DEBUG_WAIT_LIMIT) begin
      fail($sformatf("event read of bank 0 waited %0d cycles", waits));
    end
    wait_cycles(3000);
    gap_check_on = 1'b0;

    // With notices stopped only the starvation guard frees a counter or
    // sampler macro cycle; such a read takes what a signature read takes,
    // plus the guard's 16 cycles and its path to the bank. Each bank in turn.
    ntc_mode = MODE_OFF;
    wait_cycles(SETTLE_CYCLES);
    for (int b = 0; b < BANKS; b++) begin
      one_bank_target = b;
      wait_cycles(GUARD_SWITCH_CYCLES);
      guarded_debug_reads(b);
    end
    one_bank_target = 0;
    final_checks(12);

    reg_read(REG_GUARD_COUNT, value, waits);
    $display("INFO guard events %0d, largest credit gap %0d cycles", value, gap_max);
    if (value == 0) begin
      fail("GUARD_COUNT 0 although one bank took a request every cycle");
    end
  endtask

  // --------------------------------------------------------------------------
  // Updates to lanes and counters of one row, back to back
  // --------------------------------------------------------------------------
  task automatic test_same_row();
    logic [39:0] line_p;
    logic [39:0] line_q;
    longint      t;

    watchdog_cycles = 30000;
    start_run(8);
    write_ctrl(32'h0000_0791);

    // Fills to entries 8 and 9 (sig0 row 2, lanes 0 and 1), then evicts
    queue_fill(0, 11'd8, line_at(0, 32'h0000_1008), 12'h0A1, 0);
    queue_fill(0, 11'd9, line_at(0, 32'h0000_1009), 12'h0B2, 0);
    settle();
    check_signature_row(0, 0, 2);
    queue_lookup(0, 12'h0A1, 1'b1);
    queue_lookup(0, 12'h0B2, 1'b1);
    wait_drained();
    queue_evict(0, 11'd8, 0);
    queue_evict(0, 11'd9, 0);
    settle();
    queue_lookup(0, 12'h0A1, 1'b1);
    queue_lookup(0, 12'h0B2, 1'b1);
    wait_drained();
    check_signature_row(0, 0, 2);
    check_counter_row(0, 12'h0A1 >> 4);
    check_counter_row(0, 12'h0B2 >> 4);

    // All four lanes of sig1 row 3 (entries 1036..1039), evicts in reverse order
    for (int e = 1036; e < 1040; e++) begin
      queue_fill(0, 11'(e), line_at(0, 32'h0000_2000 + 32'(e)), 12'h200 + 12'(e % 4), 0);
    end
    for (int e = 1039; e >= 1036; e--) begin
      queue_evict(0, 11'(e), 0);
    end
    settle();
    check_signature_row(0, 1, 3);
    check_counter_row(0, 12'h20);

    // Increment of 0x123 while sampler hits decrement 0x125 (counter row 0x12)
    line_p = line_at(0, 32'h0000_3123);
    line_q = quiet_line(0);
    queue_fill(0, 11'd21, line_q, 12'h7FE, 0);
    for (int round = 0; round < 3; round++) begin
      queue_fill(0, 11'd20, line_p, 12'h123, 0);
      settle();
      t = cycle + 4;
      queue_evict(0, 11'd20, t);
      for (int i = 0; i < 6; i++) begin
        queue_request(line_q, pc_for(line_q, 12'h125, 4'h0), t + round * 2 + i, 1'b0);
      end
      settle();
      checkpoint_all();
      queue_lookup(0, 12'h123, 1'b1);
      queue_lookup(0, 12'h125, 1'b1);
      wait_drained();
      check_counter_row(0, 12'h12);
    end

    // Increments of 0x120 and 0x121 back to back
    queue_fill(0, 11'd40, line_at(0, 32'h0000_4040), 12'h120, 0);
    queue_fill(0, 11'd41, line_at(0, 32'h0000_4041), 12'h121, 0);
    settle();
    queue_evict(0, 11'd40, 0);
    queue_evict(0, 11'd41, 0);
    settle();
    queue_lookup(0, 12'h120, 1'b1);
    queue_lookup(0, 12'h121, 1'b1);
    wait_drained();
    check_counter_row(0, 12'h12);

    // Fill then evict of one entry back to back
    queue_fill(0, 11'd30, line_at(0, 32'h0000_5030), 12'h456, 0);
    queue_evict(0, 11'd30, 0);
    settle();
    queue_lookup(0, 12'h456, 1'b1);
    wait_drained();
    check_counter_row(0, 12'h45);
    check_signature_row(0, 0, 7);
    final_checks(16);
  endtask

  // --------------------------------------------------------------------------
  // Write-buffer entry held until its write lands (in-operation flag)
  // --------------------------------------------------------------------------
  // The counter engine frees a clean entry only once its write has landed
  // (plan, section 5). A request read takes the counter macro in every cycle
  // that has one, so under a request every cycle a picked write-back waits
  // with its entry marked in operation. Each episode puts row R, with an
  // increment of counter {R, 5} merged in, in slot s, lets the port go only
  // for the s-1 write-backs before it (one bank-0 gap each, a request to
  // bank 1), then picks slot s and holds its write with requests to bank 0.
  // s+1 sampler hits to new rows then take slots 0..s-1 and the next free
  // one (slot s+1; at s = 7 none, and the decrement is dropped). An engine
  // that frees slot s before the write lands hands it to the last hit, and a
  // lookup of counter {R, 5} then reads the macro's old row.
  //
  // Cycles at the bank, from the port cycle P of a request (its read on the
  // macro; edges as in plan, section 3): the macro samples at edge P+1, rd_q
  // at P+2, the lookup compares against the buffer in cycle P+2 and the
  // decrement allocates in cycle P+3. The episode closes with one gap cycle W:
  // the held write fires in W and lands at edge W+1. A lookup with P <= W-1
  // reads the row of before the write, so only the entry still holding row R
  // in cycle P+2 <= W+1 corrects it; with P >= W+1 the macro has the row.
  // The lookups sweep P from W-4 to W+4: the model's value (9, dead) is
  // expected at every offset, the stale one (8, live) would show at W-4..W-1.
  //
  // The increment needs the port too: its evict waits in the increment queue
  // until the starvation guard lowers req_ready for two cycles. In the first
  // the write-back of slot 0 fires and the increment reserves the lowest free
  // slot, s (0 in operation, 1..s-1 dirty); in the second its read fires.
  //
  // Counters start at 8 and the increment makes 9: with DEAD_THR 9 and
  // LIVE_THR 8 one step decides dead against live. The increment is older
  // than the model's visibility bound at every lookup, so each is exact.
  localparam int          INOP_WB_DEPTH = 8;              // counter engine write buffer
  localparam int          INOP_AHEAD    = 3;              // requests queued ahead of the port
  localparam int          INOP_SPACE    = 3;              // bank-0 requests after each gap
  localparam int          INOP_SWEEP    = 4;              // lookups each side of the closing gap
  localparam int          INOP_GUARD_LIMIT = 200;
  localparam logic [31:0] INOP_CTRL     = 32'h0000_0891;  // dead at 9 and over, live at 8 and under
  localparam logic [11:0] INOP_FILLER   = 12'hFF1;        // counter of the bank-0 misses

  logic [39:0] inop_hit_line;
  logic [39:0] inop_miss_line;
  logic [39:0] inop_gap_line;
  longint      inop_lookups;
  longint      inop_errors_before;
  bit          inop_guard_seen;

  // Rows 0x10 + 16*s on: X (s rows), R, Y (s+1 rows); none is in the buffer
  function automatic logic [7:0] inop_row(int s, int j);
    return 8'(16 + 16 * s + j);
  endfunction

  // One request in the stream, queued once fewer than INOP_AHEAD wait
  task automatic inop_put(logic [39:0] addr, logic [11:0] sig, bit want_exact);
    while (req_queue.size() >= INOP_AHEAD) begin
      @(negedge mesh_clk);
      if (req_ready === 1'b0) begin
        inop_guard_seen = 1'b1;
      end
    end
    queue_request(addr, pc_for(addr, sig, 4'($urandom())), 0, want_exact);
  endtask

  task automatic inop_miss(int n);
    repeat (n) inop_put(inop_miss_line, INOP_FILLER, 1'b0);
  endtask

  // A cycle without a bank-0 request: a miss in bank 1
  task automatic inop_gap();
    inop_put(inop_gap_line, INOP_FILLER, 1'b0);
  endtask

  task automatic inop_episode(int s);
    logic [7:0]  r;
    logic [11:0] ctr;
    logic [10:0] entry;
    longint      evict_t;
    longint      guard_at;
    int          waited;

    r     = inop_row(s, s);
    ctr   = {r, 4'h5};
    entry = 11'(1700 + s);
    queue_fill(0, entry, line_at(0, 32'h0006_1000 + 32'(s)), ctr, 0);
    settle();
    checkpoint_all();
    inop_errors_before = errors;

    // X hits take slots 0..s-1; slot 0's write-back is picked and held
    inop_miss(4);
    for (int j = 0; j < s; j++) begin
      inop_put(inop_hit_line, {inop_row(s, j), 4'h3}, 1'b0);
    end
    inop_miss(2);

    // The evict's increment waits for the guard, then reserves slot s
    queue_evict(0, entry, 0);
    inop_guard_seen = 1'b0;
    waited          = 0;
    while (!inop_guard_seen && waited < INOP_GUARD_LIMIT) begin
      inop_miss(1);
      waited++;
    end
    if (!inop_guard_seen) begin
      fail($sformatf("inop slot %0d: no starvation guard within %0d requests of the evict", s, INOP_GUARD_LIMIT));
    end
    guard_at = cycle;
    if (ntc_queue.size() != 0) begin
      fail($sformatf("inop slot %0d: evict not sent by the guard", s));
    end
    evict_t = model.notices[model.notices.size() - 1].t;
    inop_miss(8);

    // Write-backs of slots 1..s-1, one gap each; the last gap picks slot s
    for (int k = 1; k < s; k++) begin
      inop_gap();
      inop_miss(INOP_SPACE);
    end
    inop_miss(4);

    // Y hits: slots 0..s-1, then a new row that must not take slot s
    for (int j = 0; j <= s; j++) begin
      inop_put(inop_hit_line, {inop_row(s, s + 1 + j), 4'h3}, 1'b0);
    end

    // Requests hold the write until the increment is visible in the model
    while (cycle < evict_t + VISIBLE_CYCLES + 16) begin
      inop_miss(1);
    end

    // Lookups of the counter each side of the closing gap W
    inop_guard_seen = 1'b0;
    for (int k = -INOP_SWEEP; k <= INOP_SWEEP; k++) begin
      if (k == 0) begin
        inop_gap();
      end else begin
        inop_put(inop_miss_line, ctr, 1'b1);
        inop_lookups++;
      end
    end
    wait_drained();
    if (inop_guard_seen) begin
      fail($sformatf("inop slot %0d: req_ready fell during the lookups, offsets not as planned", s));
    end
    settle();
    checkpoint_all();
    check_counter_row(0, int'(r));
    $display("INFO inop slot %0d: rows 0x%02h..0x%02h, counter 0x%03h looked up at W-%0d..W+%0d (guard at cycle %0d, evict at %0d), %0s",
             s, inop_row(s, 0), inop_row(s, 2 * s + 1), ctr, INOP_SWEEP, INOP_SWEEP, guard_at, evict_t,
             (errors == inop_errors_before) ? "as the model" : "MISMATCH");
  endtask

  task automatic test_inop_window();
    watchdog_cycles = cycle + 40000;
    inop_lookups    = 0;
    start_run(8);
    write_ctrl(INOP_CTRL);
    inop_hit_line = quiet_line(0);
    queue_fill(0, 11'd1690, inop_hit_line, 12'hFF0, 0);
    settle();
    inop_miss_line = quiet_line(0);   // chosen once the fill is in the model
    inop_gap_line  = quiet_line(1);
    for (int s = 1; s < INOP_WB_DEPTH; s++) begin
      inop_episode(s);
    end
    final_checks(16);
    $display("CHECKED write-buffer slots held until their writes land: slots 1..%0d, %0d exact lookups at W-%0d..W+%0d",
             INOP_WB_DEPTH - 1, inop_lookups, INOP_SWEEP, INOP_SWEEP);
  endtask

  // --------------------------------------------------------------------------
  // Register file, AHB-Lite responses, notice errors
  // --------------------------------------------------------------------------
  // Write, then a read whose address phase is the write's data phase
  task automatic pipelined_write_read(logic [11:0] write_addr, logic [31:0] wdata, logic [11:0] read_addr,
                                      output logic [31:0] rdata);
    longint resets;
    int     write_waits;
    int     waits;
    bit     error_wait;
    bit     error_end;
    bit     aborted;

    wait (!xfer_go);
    @(negedge mesh_clk);
    resets = reset_edges;
    ahb_address(1'b1, write_addr, 3'b010);
    @(negedge mesh_clk);
    ahb_address(1'b0, read_addr, 3'b010);
    ahb_hwdata  = wdata;
    write_waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      write_waits++;
      @(negedge mesh_clk);
    end
    account_transfer(1'b1, write_addr, 3'b010, wdata, write_waits, ahb_hresp === 1'b1, 1'b0);
    ahb_transfers++;
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("pipelined write of 0x%03h: ERROR", write_addr));
    end
    @(negedge mesh_clk);
    ahb_idle();
    ahb_data(wdata, resets, rdata, waits, error_wait, error_end, aborted);
    account_transfer(1'b0, read_addr, 3'b010, 32'd0, waits, error_end, aborted);
    if (aborted || error_wait || error_end) begin
      fail($sformatf("pipelined read of 0x%03h: response error %b%b, aborted %b", read_addr, error_wait, error_end,
                     aborted));
    end
  endtask

  // DBG_SEL written and DBG_DATA_LO read in overlapping phases; the row is a signature row
  task automatic pipelined_debug_row(int b, int macro, int row);
    logic [31:0] low;
    logic [31:0] high;
    int          waits;
    string       why;

    pipelined_write_read(REG_DBG_SEL, {16'd0, 8'(row), 3'd0, 3'(1 + macro), 2'(b)}, REG_DBG_DATA_LO, low);
    reg_read(REG_DBG_DATA_HI, high, waits);
    row_checks++;
    if (!model.check_signature_row(b, macro, row, {high, low}, cycle, why)) begin
      fail({"pipelined debug read: ", why});
    end
  endtask

  // ERROR: the two-cycle response, after at most ERROR_LEAD_WAITS_MAX OKAY wait states
  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] data;
    int          waits;
    bit          error_wait;
    bit          error_end;
    bit          aborted;

    ahb_transfer(write, addr, 32'hFFFF_FFFF, size, data, waits, error_wait, error_end, aborted);
    register_checks++;
    if (aborted || !error_wait || !error_end) begin
      fail($sformatf("%s: expected a two-cycle ERROR, saw %0d wait states, hresp %b then %b", what, waits, error_wait,
                     error_end));
    end
  endtask

  // A read of the stated class; reg_read holds it to the class's wait states
  task automatic expect_waits(logic [11:0] addr, int class_id, string name);
    logic [31:0] data;
    int          waits;

    if (read_class(addr) != class_id) begin
      fail($sformatf("%s: transfer class of 0x%03h", name, addr));
    end
    reg_read(addr, data, waits);
    register_checks++;
  endtask

  task automatic test_protocol();
    logic [31:0] data;
    logic [31:0] data_before;
    int          waits;
    bit          error_wait;
    bit          error_end;
    bit          aborted;
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    longint      resets;

    watchdog_cycles = 30000;
    start_run(8);

    // Reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CTRL, 32'h0000_03C0, 32'h0000_0FF1, "CTRL reset");
    reg_expect(REG_GEN_SIZE, 32'h0000_0400, 32'h0000_FFFF, "GEN_SIZE reset");
    reg_expect(REG_STATUS, 32'h0000_0011, 32'h0000_001F, "STATUS after initialisation");
    reg_expect(REG_ERR, 32'd0, 32'h3, "ERR reset");
    reg_expect(REG_ERR_COUNT, 32'd0, 32'hFFFF_FFFF, "ERR_COUNT reset");
    reg_expect(REG_MBIST_FAIL, 32'd0, 32'h000F_FFFF, "MBIST_FAIL reset");
    reg_expect(REG_MBIST_CYCLES, 32'd0, 32'hFFFF_FFFF, "MBIST_CYCLES reset");
    reg_expect(REG_DBG_SEL, 32'd0, 32'h0000_FF1F, "DBG_SEL reset");
    reg_expect(REG_GUARD_COUNT, 32'd0, 32'hFFFF_FFFF, "GUARD_COUNT reset");
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < EVENTS; k++) begin
        reg_expect(12'h100 + 12'(b * 64 + k * 4), 32'd0, 32'hFFFF_FFFF, $sformatf("EVENT bank %0d k %0d reset", b, k));
      end
    end

    // Wait states of each transfer class
    expect_waits(REG_ID, CLASS_LOCAL, "ID");
    expect_waits(REG_CTRL, CLASS_LOCAL, "CTRL");
    expect_waits(REG_STATUS, CLASS_LOCAL, "STATUS");
    expect_waits(REG_ERR_COUNT, CLASS_LOCAL, "ERR_COUNT");
    expect_waits(REG_DBG_DATA_HI, CLASS_LOCAL, "DBG_DATA_HI");
    expect_waits(REG_GUARD_COUNT, CLASS_LOCAL, "GUARD_COUNT");
    for (int b = 0; b < BANKS; b++) begin
      expect_waits(12'h100 + 12'(b * 64 + EV_FILLS * 4), CLASS_EVENT, $sformatf("EVENT bank %0d FILLS", b));
    end
    reg_write(REG_DBG_SEL, 32'h0000_0300);
    expect_waits(REG_DBG_DATA_LO, CLASS_DEBUG, "DBG_DATA_LO");
    for (int b = 0; b < BANKS; b++) begin
      expect_waits(12'h100 + 12'(b * 64 + 9 * 4), CLASS_LOCAL, $sformatf("EVENT bank %0d CREDIT_WITHHELD_CYCLES", b));
    end

    // A debug read of a reserved macro number: one wait state, then ERROR
    for (int m = 5; m < 8; m++) begin
      reg_write(REG_DBG_SEL, {16'd0, 8'd3, 3'd0, 3'(m), 2'd1});
      expect_error(1'b0, REG_DBG_DATA_LO, 3'b010, $sformatf("debug read of reserved macro %0d", m));
    end

    // Read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_0FF1, 32'h0000_0FF1, "CTRL fields");
    write_ctrl(32'h0000_03C0);
    reg_write(REG_GEN_SIZE, 32'h0001_2345);
    reg_expect(REG_GEN_SIZE, 32'h0000_2345, 32'h0000_FFFF, "GEN_SIZE field");
    reg_write(REG_GEN_SIZE, 32'h0000_0400);
    reg_write(REG_DBG_SEL, 32'h0000_7F0E);
    reg_expect(REG_DBG_SEL, 32'h0000_7F0E, 32'h0000_FF1F, "DBG_SEL fields");

    // Writes to read-only registers are ignored
    read_only = {REG_ID, REG_STATUS, REG_ERR_COUNT, REG_MBIST_FAIL, REG_MBIST_CYCLES, REG_DBG_DATA_HI, REG_GUARD_COUNT,
                 12'h100 + 12'(64 + EV_FILLS * 4)};
    foreach (read_only[i]) begin
      reg_read(read_only[i], data_before, waits);
      reg_write(read_only[i], ~data_before);
      reg_expect(read_only[i], data_before, 32'hFFFF_FFFF, $sformatf("read-only 0x%03h after a write", read_only[i]));
    end

    // ERROR on other sizes and unmapped addresses
    expect_error(1'b1, REG_CTRL, 3'b000, "byte write of CTRL");
    expect_error(1'b0, REG_CTRL, 3'b001, "halfword read of CTRL");
    expect_error(1'b1, REG_GEN_SIZE, 3'b011, "doubleword write of GEN_SIZE");
    reg_expect(REG_CTRL, 32'h0000_03C0, 32'h0000_0FF1, "CTRL after refused writes");
    reg_expect(REG_GEN_SIZE, 32'h0000_0400, 32'h0000_FFFF, "GEN_SIZE after a refused write");
    unmapped = {12'h02C, 12'h034, 12'h0FC, 12'h128, 12'h13C, 12'h1E8, 12'h200, 12'hFFC, 12'h006, 12'h101, 12'h00B};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'b010, $sformatf("read of unmapped 0x%03h", unmapped[i]));
      expect_error(1'b1, unmapped[i], 3'b010, $sformatf("write of unmapped 0x%03h", unmapped[i]));
    end

    // Pipelined transfers: the read's address phase overlaps the write's data phase
    pipelined_write_read(REG_CTRL, 32'h0000_0791, REG_ID, data);
    register_checks++;
    if (data !== ID_VALUE) begin
      fail($sformatf("pipelined read of ID after a write: 0x%08h", data));
    end
    model.write_ctrl(32'h0000_0791);
    reg_expect(REG_CTRL, 32'h0000_0791, 32'h0000_0FF1, "CTRL written in a pipelined transfer");
    pipelined_write_read(REG_CTRL, 32'h0000_0C31, REG_CTRL, data);
    register_checks++;
    if ((data & 32'h0000_0FF1) !== 32'h0000_0C31) begin
      fail($sformatf("pipelined read of CTRL after its write: 0x%08h, expected 0x00000c31", data));
    end
    write_ctrl(32'h0000_0791);
    pipelined_write_read(REG_DBG_SEL, 32'h0000_0C05, REG_DBG_SEL, data);
    register_checks++;
    if ((data & 32'h0000_FF1F) !== 32'h0000_0C05) begin
      fail($sformatf("pipelined read of DBG_SEL after its write: 0x%08h, expected 0x00000c05", data));
    end

    // Index mismatch: dropped, counted, flagged, credit returned
    queue_notice(1'b0, line_at(2, 32'h0000_0050), 16'h1234, index_of(1, 11'd50), 0);
    settle();
    reg_expect(REG_ERR, 32'h1, 32'h3, "ERR after an index mismatch");
    reg_expect(REG_ERR_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "ERR_COUNT after an index mismatch");
    check_signature_row(1, 0, 12);
    check_signature_row(2, 0, 12);
    pipelined_debug_row(1, 0, 12);
    check_events(1);
    check_events(2);

    // Debug data high word: entry 1030 is lane 2 of sig1 row 1
    queue_fill(0, 11'd1030, line_at(0, 32'h0000_6030), 12'hABC, 0);
    settle();
    check_signature_row(0, 1, 1);

    // RW1C
    reg_write(REG_ERR, 32'h0000_0002);
    reg_expect(REG_ERR, 32'h1, 32'h3, "ERR after writing 1 to OVERFLOW only");
    reg_write(REG_ERR, 32'h0000_0001);
    model.clear_errors(32'h1);
    reg_expect(REG_ERR, 32'h0, 32'h3, "ERR after writing 1 to MISMATCH");
    reg_expect(REG_ERR_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "ERR_COUNT kept after clearing ERR");
    final_checks(4);

    // Nine notices without credit while the banks initialise: the ninth overflows
    apply_reset(8);
    credit_check_on = 1'b0;
    wait_cycles(20);
    for (int i = 0; i < 9; i++) begin
      notice_in_t n;

      n.evict    = 1'b0;
      n.addr     = line_at(3, 32'h0000_7000 + 32'(i));
      n.pc       = 16'h0000;
      n.idx      = index_of(3, 11'(100 + i));
      n.at       = 0;
      n.forced   = 1'b1;
      n.overflow = i == 8;
      ntc_queue.push_back(n);
    end
    wait_cycles(READY_LIMIT);
    if (pulses != 16) begin
      fail($sformatf("%0d credit pulses after 9 notices sent during initialisation, expected 8 + 8", pulses));
    end
    final_credits   = 7;
    credit_check_on = 1'b1;
    reg_expect(REG_ERR, 32'h2, 32'h3, "ERR after an overflow");
    reg_expect(REG_ERR_COUNT, 32'h0001_0000, 32'hFFFF_FFFF, "ERR_COUNT after an overflow");
    reg_write(REG_ERR, 32'h0000_0003);
    model.clear_errors(32'h3);
    reg_expect(REG_ERR, 32'h0, 32'h3, "ERR cleared");
    final_checks(4);
  endtask

  // --------------------------------------------------------------------------
  // Generation swap at GEN_SIZE 8
  // --------------------------------------------------------------------------
  localparam int GEN_FILLS = 8;

  logic [11:0] probe_sig;

  function automatic logic [39:0] fill_line(int i);
    return line_at(2, 32'h0002_0000 + 32'(i) * 32'h0000_0111);
  endfunction

  function automatic logic [39:0] line_in_row(int row);
    logic [39:0] addr;
    logic [24:0] key;

    for (int h = 1; h < 100000; h++) begin
      addr = line_at(2, 32'h0003_0000 + 32'(h));
      key  = sampler_key(addr);
      if (int'(key[6:0]) == row) begin
        return addr;
      end
    end
    return addr;
  endfunction

  task automatic gen_fill(int i, longint at);
    queue_fill(2, 11'(100 + i), fill_line(i), 12'h300 + 12'(i), at);
  endtask

  // Each probe decrements a counter of its own, so each outcome shows later
  task automatic probe_line(logic [39:0] addr, longint at);
    queue_request(addr, pc_for(addr, probe_sig, 4'h0), at, 1'b0);
    probe_sig++;
  endtask

  task automatic gen_probe(int i, longint at);
    probe_line(fill_line(i), at);
  endtask

  task automatic test_gen_swap();
    longint      t;
    logic [39:0] first_row;
    logic [39:0] last_row;
    logic [39:0] late;
    logic [63:0] value;
    int          waits;
    bit          seen;

    watchdog_cycles = 40000;
    start_run(8);
    write_ctrl(32'h0000_0791);
    reg_write(REG_GEN_SIZE, 32'(GEN_FILLS));
    model.write_gen_size(32'(GEN_FILLS));
    probe_sig = 12'h800;
    first_row = line_in_row(0);
    last_row  = line_in_row(KEY_ROWS - 1);

    // Seven fills into generation 0, no swap yet
    for (int i = 1; i <= 5; i++) begin
      gen_fill(i, cycle + 2 * i);
    end
    queue_fill(2, 11'd150, first_row, 12'h3F0, 0);
    queue_fill(2, 11'd151, last_row, 12'h3F1, 0);
    settle();
    gen_probe(1, 0);
    gen_probe(2, 0);
    gen_probe(3, 0);
    gen_probe(40, 0);
    settle();
    checkpoint(2);

    // Eighth fill starts the clear of the empty generation 1
    t = cycle + 2;
    gen_fill(6, t);
    gen_probe(1, t + 10);
    gen_probe(1, t + 60);
    gen_probe(6, t + 150);
    gen_probe(1, t + 300);
    settle();
    wait_cycles(200);
    checkpoint(2);

    // Eight fills into generation 1; the eighth clears generation 0
    for (int i = 7; i <= 13; i++) begin
      gen_fill(i, cycle + 2 * i);
    end
    settle();
    gen_probe(1, 0);
    gen_probe(7, 0);
    wait_drained();
    gen_fill(14, 0);
    wait_drained();

    // Poll both end rows of generation 0 until one has lost its bits; the
    // other end is then probed while the clear still runs
    seen = 1'b0;
    late = last_row;
    for (int poll = 0; poll < 40 && !seen; poll++) begin
      debug_read(2, 3, 0, value, waits);
      if ((value & key_mask(sampler_key(first_row))) != key_mask(sampler_key(first_row))) begin
        seen = 1'b1;
        late = last_row;
      end else begin
        debug_read(2, 3, KEY_ROWS - 1, value, waits);
        if ((value & key_mask(sampler_key(last_row))) != key_mask(sampler_key(last_row))) begin
          seen = 1'b1;
          late = first_row;
        end
      end
    end
    if (!seen) begin
      fail("clear of generation 0 not seen in 40 debug reads");
    end
    model.observe_clearing(2);
    probe_line(late, 0);
    probe_line(late, 0);
    gen_probe(1, 0);
    t = cycle;
    for (int d = 20; d <= 620; d += 60) begin
      gen_probe(1, t + d);
    end
    settle();
    wait_cycles(200);
    gen_probe(1, 0);
    gen_probe(7, 0);
    gen_probe(14, 0);
    settle();
    checkpoint(2);
    check_sampler_row(2, int'(sampler_key(fill_line(1)) & 25'h7F));
    check_sampler_row(2, int'(sampler_key(fill_line(7)) & 25'h7F));

    // Eight fills into generation 0; the eighth clears generation 1
    for (int i = 15; i <= 22; i++) begin
      gen_fill(i, cycle + 2 * i);
    end
    settle();
    wait_cycles(200);
    gen_probe(7, 0);
    gen_probe(15, 0);
    gen_probe(1, 0);
    settle();
    checkpoint(2);

    // Every probe counter read back: 8 for a miss, 7 for a hit
    for (logic [11:0] s = 12'h800; s < probe_sig; s++) begin
      queue_lookup(2, s, 1'b0);
    end
    wait_drained();
    for (int r = 12'h80; r <= int'(probe_sig >> 4); r++) begin
      check_counter_row(2, r);
    end
    final_checks(16);
  endtask

  // --------------------------------------------------------------------------
  // Memory test raised in mid-traffic
  // --------------------------------------------------------------------------
  task automatic wait_mbist_done();
    int guard;

    guard = 0;
    while (!done_q) begin
      @(negedge mesh_clk);
      guard++;
      if (guard == MBIST_LIMIT) begin
        fail($sformatf("tst_mbist_done not raised within %0d cycles", MBIST_LIMIT));
        finish_bench();
      end
    end
  endtask

  // The last March element reads every row of the 256-row macros over the
  // checkerboard, and the mask test leaves the 128-row macros at 64'hAAAA..;
  // until the pin falls, a debug read returns that last row read
  localparam logic [63:0] MARCH_LAST_ROW = 64'h5555_5555_5555_5555;
  localparam logic [63:0] MASK_LAST_ROW  = 64'hAAAA_AAAA_AAAA_AAAA;

  task automatic check_test_rows();
    logic [63:0] value;
    logic [63:0] expected;
    int          waits;

    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 5; m++) begin
        debug_read(b, m, m < 3 ? 255 : 127, value, waits);
        expected = m < 3 ? MARCH_LAST_ROW : MASK_LAST_ROW;
        row_checks++;
        if (value !== expected) begin
          fail($sformatf("bank %0d macro %0d after the memory test read 0x%016h, expected 0x%016h", b, m, value,
                         expected));
        end
      end
    end
  endtask

  // The test's length in MBIST_CYCLES against the plan's 5,200 to 6,000
  // cycles: a March element or mask pass run twice or skipped falls outside
  task automatic check_test_length();
    logic [31:0] value;
    int          waits;

    reg_read(REG_MBIST_CYCLES, value, waits);
    register_checks++;
    if (value < MBIST_PLAN_MIN || value > MBIST_PLAN_MAX) begin
      fail($sformatf("MBIST_CYCLES %0d outside the planned %0d..%0d", value, MBIST_PLAN_MIN, MBIST_PLAN_MAX));
    end
  endtask

  // Pin raised in mid-traffic; returns once requests are accepted again
  task automatic memory_test_in_traffic(logic [19:0] expected_fail);
    longint held;
    longint pin_cycle;
    bit     pass_expected;

    pass_expected  = expected_fail == 0;
    tst_mbist_mode = 1'b1;
    pin_cycle      = cycle;
    wait_cycles(16);
    req_ready_forbidden = 1'b1;
    credit_forbidden    = 1'b1;
    wait_mbist_done();
    held = accepted_ntc - returns_at_done;
    $display("INFO memory test done after %0d cycles, %0d notices held", done_cycle - pin_cycle, held);
    if (tst_mbist_pass !== pass_expected) begin
      fail($sformatf("tst_mbist_pass %b, expected %b", tst_mbist_pass, pass_expected));
    end
    reg_expect(REG_MBIST_FAIL, {12'd0, expected_fail}, 32'h000F_FFFF, "MBIST_FAIL");
    reg_expect(REG_STATUS, {27'd0, 1'b1, pass_expected, 3'b100}, 32'h0000_001E, "STATUS after the memory test");
    check_test_length();
    check_test_rows();

    wipe_armed     = 1'b1;
    tst_mbist_mode = 1'b0;
    wait_cycles(8);
    credit_forbidden    = 1'b0;
    req_ready_forbidden = 1'b0;
    if (tst_mbist_done !== 1'b0) begin
      fail("tst_mbist_done still high 8 cycles after the pin fell");
    end
    while (wipe_armed) begin
      @(negedge mesh_clk);
      if (cycle - done_cycle > READY_LIMIT + MBIST_LIMIT) begin
        fail("req_ready never rose after the memory test");
        finish_bench();
      end
    end
  endtask

  // Write-buffer pressure first: a bank that keeps a slot reserved never
  // reports idle, and the memory test never starts
  task automatic test_mbist_traffic();
    watchdog_cycles = 40000;
    start_run(8);
    write_ctrl(32'h0000_03C1);
    pressure_phase(3, 2);
    req_mode = MODE_SPREAD;
    ntc_mode = MODE_SPREAD;
    wait_cycles(1500);
    memory_test_in_traffic(20'd0);
    wait_cycles(1500);
    final_checks(12);
  endtask

  // --------------------------------------------------------------------------
  // Memory test with the pin held high through reset
  // --------------------------------------------------------------------------
  // While the pin stays high no notice is dispatched: eight notices sent with
  // no credit fill the ingress queue and every later one overflows, until the
  // overflow half of ERR_COUNT has saturated at 16'hFFFF
  localparam int OVERFLOW_FLOOD = 65535 + 64;

  task automatic overflow_flood();
    notice_in_t n;

    for (int i = 0; i < NTC_CREDITS + OVERFLOW_FLOOD; i++) begin
      n.evict    = 1'b0;
      n.addr     = line_at(2, 32'h0000_7200 + 32'(i % 64));
      n.pc       = 16'h0000;
      n.idx      = index_of(2, 11'(160 + i % 64));
      n.at       = 0;
      n.forced   = 1'b1;
      n.overflow = i >= NTC_CREDITS;
      ntc_queue.push_back(n);
      @(negedge mesh_clk);
    end
    wait_drained();
    credits += OVERFLOW_FLOOD;
    reg_expect(REG_ERR, {30'd0, model.err_overflow, model.err_mismatch}, 32'h3, "ERR after the overflows");
    reg_expect(REG_ERR_COUNT, 32'hFFFF_0000, 32'hFFFF_FFFF, "ERR_COUNT overflows saturated");
    $display("CHECKED %0d notices over a full ingress queue while the pin stays high: ERR_COUNT overflows at 0xffff",
             OVERFLOW_FLOOD);
  endtask

  task automatic test_mbist_boot(logic [19:0] expected_fail);
    logic [31:0] cycles_register;
    logic [31:0] value;
    int          waits;
    longint      mbist_cycles;
    bit          pass_expected;

    watchdog_cycles = (expected_fail == 0) ? 40000 + OVERFLOW_FLOOD : 40000;
    pass_expected   = expected_fail == 0;
    tst_mbist_mode  = 1'b1;
    credit_forbidden    = 1'b1;
    req_ready_forbidden = 1'b1;
    apply_reset(8);
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_001F, "STATUS while the memory test runs");
    wait_mbist_done();
    mbist_cycles = done_cycle - release_cycle;
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (tst_mbist_pass !== pass_expected) begin
      fail($sformatf("tst_mbist_pass %b, expected %b", tst_mbist_pass, pass_expected));
    end
    reg_expect(REG_MBIST_FAIL, {12'd0, expected_fail}, 32'h000F_FFFF, "MBIST_FAIL");
    reg_expect(REG_STATUS, {28'd0, pass_expected, 3'b100}, 32'h0000_001F, "STATUS after the memory test");
    reg_read(REG_MBIST_CYCLES, cycles_register, waits);
    $display("INFO MBIST_CYCLES %0d, pin-to-done %0d cycles", cycles_register, mbist_cycles);
    if (cycles_register == 0 || cycles_register > mbist_cycles) begin
      fail($sformatf("MBIST_CYCLES %0d outside 1..%0d", cycles_register, mbist_cycles));
    end
    check_test_length();

    // The level stays high: the test does not run again
    wait_cycles(400);
    if (tst_mbist_done !== 1'b1) begin
      fail("tst_mbist_done fell while the pin is high");
    end
    reg_expect(REG_MBIST_CYCLES, cycles_register, 32'hFFFF_FFFF, "MBIST_CYCLES unchanged while the pin stays high");
    reg_expect(REG_STATUS, {28'd0, pass_expected, 3'b100}, 32'h0000_001F, "STATUS unchanged while the pin stays high");
    check_test_rows();
    if (expected_fail == 0) begin
      overflow_flood();
    end

    wipe_armed     = 1'b1;
    tst_mbist_mode = 1'b0;
    wait_cycles(8);
    credit_forbidden    = 1'b0;
    req_ready_forbidden = 1'b0;
    if (tst_mbist_done !== 1'b0) begin
      fail("tst_mbist_done still high 8 cycles after the pin fell");
    end
    wait_ready();
    reg_expect(REG_STATUS, 32'h0000_0011, 32'h0000_0017, "STATUS after initialisation");
    write_ctrl(32'h0000_03C1);
    req_mode = MODE_SPREAD;
    ntc_mode = MODE_SPREAD;
    wait_cycles(1000);

    // A second test starts from the state the first one left
    memory_test_in_traffic(expected_fail);
    wait_cycles(1000);
    final_checks(expected_fail == 0 ? 8 : 0);
  endtask

  // MBIST_FAIL bits of +mbist_stuck=u_bankN.INSTANCE, or of u_bank.INSTANCE
  // for the instance in every bank (as the macro models match it)
  function automatic logic [19:0] stuck_fail_bits();
    string       target;
    string       macros[5];
    logic [19:0] bits;
    int          dot;
    int          m;

    macros = '{"u_ctr_ram", "u_sig_ram0", "u_sig_ram1", "u_blm_ram0", "u_blm_ram1"};
    bits   = '0;
    if (!$value$plusargs("mbist_stuck=%s", target)) begin
      fail("mbist_stuck needs +mbist_stuck=u_bankN.INSTANCE");
      return bits;
    end
    dot = -1;
    for (int i = 0; i < target.len(); i++) begin
      if (target[i] == ".") begin
        dot = i;
      end
    end
    m = -1;
    foreach (macros[i]) begin
      if (dot > 0 && target.substr(dot + 1, target.len() - 1) == macros[i]) begin
        m = i;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (m >= 0 && (target.substr(0, dot - 1) == "u_bank" || target.substr(0, dot - 1) == $sformatf("u_bank%0d", b)))
      begin
        bits[5 * b + m] = 1'b1;
      end
    end
    if (bits == 0) begin
      fail($sformatf("+mbist_stuck=%s names no macro", target));
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Minimum-length resets in mid-traffic
  // --------------------------------------------------------------------------
  task automatic first_access_after_reset(bit write, logic [31:0] wdata, logic [31:0] expected);
    logic [31:0] data;
    int          waits;
    bit          error_wait;
    bit          error_end;
    bit          aborted;

    @(posedge mesh_rst_n);
    ahb_address(write, write ? REG_CTRL : REG_ID, 3'b010);
    @(negedge mesh_clk);
    ahb_idle();
    ahb_data(wdata, reset_edges, data, waits, error_wait, error_end, aborted);
    account_transfer(write, write ? REG_CTRL : REG_ID, 3'b010, wdata, waits, error_end, aborted);
    register_checks++;
    if (aborted || error_wait || error_end || (!write && data !== expected)) begin
      fail($sformatf("access in the first cycle after reset: 0x%08h, %0d wait states, hresp %b", data, waits,
                     error_end));
    end
  endtask

  task automatic test_resets();
    int          waits;

    watchdog_cycles = 40000;
    start_run(4);
    write_ctrl(32'h0000_03C1);
    req_mode = MODE_SPREAD;
    ntc_mode = MODE_SPREAD;

    // 1: mid-traffic, with a debug read waiting on a bank
    wait_cycles(800);
    reg_write(REG_DBG_SEL, 32'h0000_0902);
    fork
      begin
        logic [31:0] data;
        bit          error_wait;
        bit          error_end;
        bit          aborted;

        ahb_transfer(1'b0, REG_DBG_DATA_LO, 32'd0, 3'b010, data, waits, error_wait, error_end, aborted);
        if (!aborted) begin
          fail("debug read was meant to be cut by the reset");
        end
      end
      begin
        while (!ahb_in_data) begin
          @(negedge mesh_clk);
        end
        reset_left = 4;
      end
    join
    first_access_after_reset(1'b0, 32'd0, ID_VALUE);
    wait_ready();
    write_ctrl(32'h0000_03C1);
    wait_cycles(600);

    // 2: during initialisation, with a write in the first cycle after it
    reset_left = 4;
    @(posedge mesh_rst_n);
    wait_cycles(100);
    reset_left = 4;
    first_access_after_reset(1'b1, 32'h0000_03C1, 32'd0);
    model.write_ctrl(32'h0000_03C1);
    reg_expect(REG_CTRL, 32'h0000_03C1, 32'h0000_0FF1, "CTRL written in the first cycle after reset");
    wait_ready();
    wait_cycles(400);

    // 3: while the initial credits are pulsed
    reset_left = 4;
    @(posedge mesh_rst_n);
    while (pulses < 3) begin
      @(negedge mesh_clk);
    end
    reset_left = 4;
    first_access_after_reset(1'b0, 32'd0, ID_VALUE);
    wait_ready();
    write_ctrl(32'h0000_03C1);
    wait_cycles(700);

    // 4: mid-traffic with full queues
    reset_left = 4;
    first_access_after_reset(1'b0, 32'd0, ID_VALUE);
    wait_ready();
    write_ctrl(32'h0000_03C1);
    wait_cycles(1000);
    final_checks(6);
  endtask

  // --------------------------------------------------------------------------
  // Bursts with idle windows between them: wake-ups on every phase of a
  // closing bank root gate, and bursts to one bank while the others sleep
  // --------------------------------------------------------------------------
  localparam int BURST_SPREAD   = 0;     // requests and notices to every bank
  localparam int BURST_ONE      = 1;     // requests and notices to one bank
  localparam int BURST_SINGLE   = 2;     // one request or one notice
  localparam int BURST_REGISTER = 3;     // local read, event read, write
  localparam int BURST_DEBUG    = 4;     // debug row read, requests to the next bank
  localparam int BURST_KINDS    = 5;
  localparam int SWEEP_GAPS     = 16;    // every kind and bank after every gap of 1 to 16 cycles
  localparam int RANDOM_BURSTS  = 40;
  localparam int GAP_MAX        = 40;
  localparam int BURST_LONGEST  = 16;
  localparam int SHORT_WINDOWS  = 20;    // least count of windows of 1, 2 and 3 cycles
  localparam int FINAL_WINDOW   = 64;
  localparam int GATE_WINDOWS_MIN = 20;  // idle windows judged by the probe for closed gates

  longint burst_end;
  longint bursts_run[BURST_KINDS];
  longint burst_requests;
  longint burst_notices;
  int     single_flip;

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge mesh_clk);
    end
  endtask

  // First stimulus edge after an idle window of gap cycles
  function automatic longint burst_start(int gap);
    longint start;

    start = burst_end + gap + 1;
    return (start < cycle + 3) ? cycle + 3 : start;
  endfunction

  function automatic void burst_request(int b, longint at);
    request_t r;

    r    = request_for_bank(b, 1'b1);
    r.at = at;
    req_queue.push_back(r);
    burst_requests++;
  endfunction

  function automatic void burst_notice(int b, longint at);
    notice_in_t n;

    n    = notice_for_bank(b);
    n.at = at;
    ntc_queue.push_back(n);
    burst_notices++;
  endfunction

  // Requests and notices from edge start on; a request on the last edge
  function automatic void queue_burst(int kind, int bank, longint start, int length, int req_pct, int ntc_pct);
    int budget;
    int b;

    budget = credits - ntc_queue.size();
    for (int i = 0; i < length; i++) begin
      b = (kind == BURST_SPREAD) ? int'($urandom() % BANKS) : bank;
      if (i == length - 1 || $urandom() % 100 < req_pct) begin
        burst_request(b, start + i);
      end
      b = (kind == BURST_SPREAD) ? int'($urandom() % BANKS) : bank;
      if (i < length - 1 && budget > 0 && $urandom() % 100 < ntc_pct) begin
        burst_notice(b, start + i);
        budget--;
      end
    end
    burst_end = start + length - 1;
  endfunction

  task automatic check_local_register(int pick);
    case (pick)
      0:       reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in a burst");
      1:       reg_expect(REG_CTRL, model.ctrl_word(), 32'h0000_0FF1, "CTRL in a burst");
      2:       reg_expect(REG_GEN_SIZE, 32'(model.gen_size), 32'h0000_FFFF, "GEN_SIZE in a burst");
      3:       reg_expect(REG_STATUS, 32'h0000_0011, 32'h0000_001F, "STATUS in a burst");
      4:       reg_expect(REG_ERR_COUNT, {16'(model.count_overflow), 16'(model.count_mismatch)}, 32'hFFFF_FFFF,
                          "ERR_COUNT in a burst");
      5:       reg_expect(REG_DBG_SEL, dbg_sel_shadow, 32'h0000_FF1F, "DBG_SEL in a burst");
      default: reg_expect(12'h100 + 12'(pick % BANKS * 64 + 9 * 4), 32'd0, 32'hFFFF_FFFF,
                          "CREDIT_WITHHELD_CYCLES in a burst");
    endcase
  endtask

  task automatic check_event(int b, int k);
    logic [31:0] value;
    int          waits;
    string       why;

    read_event(b, k, value, waits);
    event_checks++;
    if (!model.event_ok(b, k, longint'(value), cycle, why)) begin
      fail(why);
    end
  endtask

  task automatic check_debug_row(int b, int m);
    int row;

    case (m)
      0:       check_counter_row(b, int'($urandom() % 256));
      1, 2:    check_signature_row(b, m - 1, int'($urandom() % 256));
      default: check_sampler_row(b, int'($urandom() % KEY_ROWS));
    endcase
  endtask

  task automatic run_burst(int kind, int bank, int gap);
    longint start;
    int     length;

    start = burst_start(gap);
    bursts_run[kind]++;
    case (kind)
      BURST_SPREAD: begin
        queue_burst(kind, bank, start, 1 + int'($urandom() % BURST_LONGEST), 80, 40);
      end
      BURST_ONE: begin
        queue_burst(kind, bank, start, 1 + int'($urandom() % BURST_LONGEST), 60, 40);
      end
      BURST_SINGLE: begin
        single_flip++;
        if (single_flip % 2 == 0 && credits - ntc_queue.size() > 0) begin
          burst_notice(bank, start);
          burst_end = start;
        end else begin
          burst_request(bank, start);
          burst_end = start;
        end
      end
      BURST_REGISTER: begin
        wait_until(start - 2);
        check_local_register(int'($urandom() % 8));
        check_event(bank, int'($urandom() % (EV_DROPPED_DECS + 1)));
        if ($urandom() % 2 == 0) begin
          write_ctrl(model.ctrl_word());
        end else begin
          reg_write(REG_DBG_SEL, {16'd0, 8'($urandom()), 3'd0, 3'($urandom() % 5), 2'($urandom())});
        end
        burst_end = cycle + 1;
      end
      default: begin
        length = 2 + int'($urandom() % BURST_LONGEST);
        queue_burst(BURST_ONE, (bank + 1) % BANKS, start, length, 50, 0);
        wait_until(start - 2);
        check_debug_row(bank, int'($urandom() % 5));
        burst_end = (cycle + 1 > start + length - 1) ? cycle + 1 : start + length - 1;
      end
    endcase
    wait_until(burst_end - 3);
  endtask

  task automatic test_idle_bursts();
    longint short_windows;

    watchdog_cycles = 30000;
    start_run(8);
    write_ctrl(32'h0000_03C1);
    burst_requests = 0;
    burst_notices  = 0;
    single_flip    = 0;
    foreach (bursts_run[i]) begin
      bursts_run[i] = 0;
    end

    // Fills to wake the sampler and counters, then the sweep and random bursts
    wait_cycles(4);
    burst_end      = cycle + 1;
    windows_on     = 1'b1;
    delay_check_on = 1'b1;
    for (int gap = 1; gap <= SWEEP_GAPS; gap++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int kind = 0; kind < BURST_KINDS; kind++) begin
          run_burst(kind, b, gap);
        end
      end
    end
    for (int i = 0; i < RANDOM_BURSTS; i++) begin
      run_burst(int'($urandom() % BURST_KINDS), int'($urandom() % BANKS), 1 + int'($urandom() % GAP_MAX));
    end
    wait_until(burst_end + FINAL_WINDOW);
    run_burst(BURST_SINGLE, 0, 1);
    wait_until(burst_end + 2);
    windows_on      = 1'b0;
    delay_check_on  = 1'b0;
    windows_checked = 1'b1;
    if (probe_attached && gate_windows < GATE_WINDOWS_MIN) begin
      fail($sformatf("only %0d idle windows judged for closed gates, at least %0d wanted", gate_windows,
                     GATE_WINDOWS_MIN));
    end

    $display("CHECKED idle bursts: spread %0d, one bank %0d, single %0d, register %0d, debug %0d; %0d requests, %0d notices",
             bursts_run[BURST_SPREAD], bursts_run[BURST_ONE], bursts_run[BURST_SINGLE], bursts_run[BURST_REGISTER],
             bursts_run[BURST_DEBUG], burst_requests, burst_notices);
    short_windows = 0;
    for (int g = 4; g <= 10; g++) begin
      short_windows += windows_seen[g];
    end
    $display("CHECKED idle windows: 1 cycle %0d, 2 cycles %0d, 3 cycles %0d, 4 to 10 cycles %0d, over 10 cycles %0d, longest %0d",
             windows_seen[1], windows_seen[2], windows_seen[3], short_windows, long_windows(), window_longest);
    $display("CHECKED credit delays %0d, each %0d cycles (%0d..%0d)", delay_checks, CREDIT_DELAY, delay_min, delay_max);
    for (int g = 1; g <= 3; g++) begin
      if (windows_seen[g] < SHORT_WINDOWS) begin
        fail($sformatf("only %0d idle windows of %0d cycles, at least %0d wanted", windows_seen[g], g, SHORT_WINDOWS));
      end
    end
    final_checks(12);
    for (int b = 0; b < BANKS; b++) begin
      reg_expect(12'h100 + 12'(b * 64 + 9 * 4), 32'd0, 32'hFFFF_FFFF, "CREDIT_WITHHELD_CYCLES after the bursts");
    end
  endtask

  function automatic longint long_windows();
    longint count;

    count = 0;
    for (int g = 11; g < WINDOW_BINS; g++) begin
      count += windows_seen[g];
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Counter carry: every bank event counter preset below bit 30, bit 31 and
  // the wrap, then counted over; ERR_COUNT halves preset below saturation.
  // The presets go through the RTL probe, which the sign-off runs lack.
  // --------------------------------------------------------------------------
  localparam int CARRY_PHASES    = 3;
  localparam int TARGET_MISMATCH = 4;
  localparam int TARGET_OVERFLOW = 5;

  longint carry_crossings;
  longint carry_kept;

  task automatic deposit(int target, int k, logic [31:0] value);
    int guard;

    if (!probe_attached) begin
      fail("counter_carry presets counters through tb/lenham_dbp_probe.sv, which this build lacks");
      finish_bench();
    end
    deposit_target = target;
    deposit_k      = k;
    deposit_value  = value;
    deposit_go     = 1'b1;
    guard          = 0;
    while (deposit_go) begin
      @(negedge mesh_clk);
      guard++;
      if (guard == 4) begin
        fail("deposit not taken by the probe");
        finish_bench();
      end
    end
  endtask

  // Requests of one code in every bank: counters at 8 against the thresholds
  task automatic carry_lookups(logic [31:0] ctrl, logic [11:0] sig);
    write_ctrl(ctrl);
    wait_cycles(10);
    for (int b = 0; b < BANKS; b++) begin
      queue_lookup(b, sig + 12'(b), 1'b1);
      queue_lookup(b, sig + 12'(b) + 12'h010, 1'b1);
    end
    wait_drained();
  endtask

  task automatic carry_phase(int phase);
    longint      boundary;
    logic [31:0] preset[BANKS][EVENTS];
    logic [39:0] hit_line[BANKS];
    logic [31:0] value;
    int          waits;
    string       why;

    boundary = 64'd1 << (30 + phase);

    // Sampler lines that will hit, visible before the presets
    for (int b = 0; b < BANKS; b++) begin
      hit_line[b] = quiet_line(b);
      queue_fill(b, 11'(600 + phase), hit_line[b], 12'h7F0, 0);
    end
    settle();
    checkpoint_all();
    for (int b = 0; b < BANKS; b++) begin
      check_events(b);
      for (int k = 0; k <= EV_DROPPED_DECS; k++) begin
        preset[b][k] = 32'(boundary - ((k == EV_DROPPED_DECS) ? 1 : 2));
        deposit(b, k, preset[b][k]);
        if (!model.deposit_event(b, k, preset[b][k], cycle, why)) begin
          fail(why);
        end
      end
    end

    // Fills, evicts of two of them, evicts of two empty entries, sampler hits
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        queue_fill(b, 11'(400 + phase * 16 + i), line_at(b, 32'h0007_0000 + 32'(phase * 256 + i)), 12'h500 + 12'(i), 0);
      end
      queue_evict(b, 11'(400 + phase * 16), 0);
      queue_evict(b, 11'(400 + phase * 16 + 1), 0);
      queue_evict(b, 11'(1500 + phase * 8), 0);
      queue_evict(b, 11'(1500 + phase * 8 + 1), 0);
      for (int i = 0; i < 2; i++) begin
        queue_request(hit_line[b], pc_for(hit_line[b], 12'hA00 + 12'(phase * 16 + b * 2 + i), 4'h0), 0, 1'b0);
      end
    end
    wait_drained();

    // Dead, live and no-prediction codes
    carry_lookups(32'h0000_0381, 12'hB00 + 12'(phase * 64));
    carry_lookups(32'h0000_08F1, 12'hB20 + 12'(phase * 64));
    carry_lookups(32'h0000_03F1, 12'hB40 + 12'(phase * 64));
    write_ctrl(32'h0000_03C1);

    // Every counter read back against the model; the crossings counted
    settle();
    checkpoint_all();
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k <= EV_DROPPED_DECS; k++) begin
        read_event(b, k, value, waits);
        event_checks++;
        if (!model.event_ok(b, k, longint'(value), cycle, why)) begin
          fail(why);
        end
        if (32'(value - preset[b][k]) >= 32'(boundary - preset[b][k])) begin
          carry_crossings++;
        end else if (k == EV_DROPPED_DECS) begin
          carry_kept++;
        end else begin
          fail($sformatf("bank %0d event %0d did not cross 0x%09h: 0x%08h", b, k, boundary, value));
        end
      end
    end
    $display("INFO %s: every bank, counters 0 to %0d read 0x%08h and up",
             (phase < 2) ? $sformatf("carry into bit %0d", 30 + phase) : "wrap", EV_DROPPED_DECS - 1, 32'(boundary));
  endtask

  task automatic test_counter_carry();
    watchdog_cycles = 40000;
    carry_crossings = 0;
    carry_kept      = 0;
    start_run(8);
    write_ctrl(32'h0000_03C1);
    for (int phase = 0; phase < CARRY_PHASES; phase++) begin
      carry_phase(phase);
    end

    // ERR_COUNT mismatches saturate at 16'hFFFF
    deposit(TARGET_MISMATCH, 0, 32'h0000_FFFD);
    model.deposit_err_counts(65533, model.count_overflow);
    for (int i = 0; i < 3; i++) begin
      queue_notice(1'b0, line_at(2, 32'h0000_0060 + 32'(i)), 16'h1234, index_of(1, 11'(60 + i)), 0);
    end
    settle();
    reg_expect(REG_ERR_COUNT, {16'(model.count_overflow), 16'hFFFF}, 32'hFFFF_FFFF, "ERR_COUNT mismatches saturated");
    final_checks(4);

    // ERR_COUNT overflows saturate: eleven notices without credit while the banks initialise
    apply_reset(8);
    credit_check_on = 1'b0;
    wait_cycles(20);
    deposit(TARGET_OVERFLOW, 0, 32'h0000_FFFE);
    model.deposit_err_counts(0, 65534);
    for (int i = 0; i < 11; i++) begin
      notice_in_t n;

      n.evict    = 1'b0;
      n.addr     = line_at(3, 32'h0000_7100 + 32'(i));
      n.pc       = 16'h0000;
      n.idx      = index_of(3, 11'(140 + i));
      n.at       = 0;
      n.forced   = 1'b1;
      n.overflow = i >= NTC_CREDITS;
      ntc_queue.push_back(n);
    end
    wait_cycles(READY_LIMIT);
    if (pulses != 2 * NTC_CREDITS) begin
      fail($sformatf("%0d credit pulses after 11 notices sent during initialisation, expected 8 + 8", pulses));
    end
    final_credits   = 2 * NTC_CREDITS - 11;
    credit_check_on = 1'b1;
    reg_expect(REG_ERR_COUNT, 32'hFFFF_0000, 32'hFFFF_FFFF, "ERR_COUNT overflows saturated");
    final_checks(4);
    $display("CHECKED counter carry: %0d crossings of bit 30, bit 31 and the wrap, %0d dropped-decrement counters short of theirs; ERR_COUNT halves saturated",
             carry_crossings, carry_kept);
  endtask

  // --------------------------------------------------------------------------
  // Enable, thresholds and saturation
  // --------------------------------------------------------------------------
  task automatic train_up(logic [11:0] sig, int count, int first_entry);
    for (int i = 0; i < count; i++) begin
      queue_fill(1, 11'(first_entry + i), line_at(1, 32'h0001_0000 + 32'(first_entry + i)), sig, 0);
      queue_evict(1, 11'(first_entry + i), 0);
    end
  endtask

  task automatic train_down(logic [11:0] sig, logic [39:0] hit_line, int count);
    for (int i = 0; i < count; i++) begin
      queue_request(hit_line, pc_for(hit_line, sig, 4'h0), cycle + 4 * i, 1'b0);
    end
  endtask

  task automatic lookup_all(logic [31:0] ctrl);
    write_ctrl(ctrl);
    for (int s = 12'h0F0; s <= 12'h0F4; s++) begin
      queue_lookup(1, 12'(s), 1'b1);
    end
    wait_drained();
  endtask

  task automatic test_thresholds();
    logic [39:0] hit_line;
    logic [31:0] settings[$];

    watchdog_cycles = 30000;
    start_run(8);

    hit_line = quiet_line(1);
    queue_fill(1, 11'd900, hit_line, 12'h7FF, 0);
    train_up(12'h0F0, 12, 100);
    train_up(12'h0F4, 4, 200);
    settle();
    train_down(12'h0F1, hit_line, 10);
    wait_drained();
    train_down(12'h0F3, hit_line, 5);
    for (int s = 12'h0F0; s <= 12'h0F4; s++) begin
      queue_lookup(1, 12'(s), 1'b0);
    end
    settle();
    checkpoint_all();

    settings = {32'h0000_03C0, 32'h0000_03C1, 32'h0000_0881, 32'h0000_0C31, 32'h0000_0001, 32'h0000_0FF1,
                32'h0000_00F1, 32'h0000_0F01, 32'h0000_02D1};
    foreach (settings[i]) begin
      lookup_all(settings[i]);
    end
    check_counter_row(1, 12'h0F);

    // Saturation: more increments at 15 and more decrements at 0
    train_up(12'h0F0, 2, 300);
    train_down(12'h0F1, hit_line, 3);
    settle();
    checkpoint_all();
    lookup_all(32'h0000_00F1);
    check_counter_row(1, 12'h0F);
    final_checks(8);
  endtask

  // --------------------------------------------------------------------------
  // DR-14: registers written, then reset, then read back over AHB-Lite
  // --------------------------------------------------------------------------
  // CTRL, GEN_SIZE and DBG_SEL are written away from their reset values, a
  // minimum-length reset follows, and all three must read their reset values.
  // Predictions after the reset must follow the model, which restarts from
  // the reset values: ENABLE 0 gives code 0 where the written CTRL (counter 8
  // at DEAD_THR 8) gave code 2, and with GEN_SIZE at 1,024 eight fills stay in
  // one generation where a GEN_SIZE of 4 kept through reset would swap twice
  // and clear the first four.
  localparam logic [31:0] CTRL_RESET     = 32'h0000_03C0;
  localparam logic [31:0] GEN_SIZE_RESET = 32'd1024;
  localparam logic [31:0] DR14_CTRL      = 32'h0000_0781;
  localparam logic [31:0] DR14_GEN_SIZE  = 32'd4;
  localparam logic [31:0] DR14_DBG_SEL   = 32'h0000_7F0E;   // bank 2, macro 3, row 0x7F

  task automatic test_reg_reset();
    logic [31:0] low;
    logic [31:0] high;
    int          waits;
    string       why;

    watchdog_cycles = cycle + 20000;
    start_run(4);
    write_ctrl(DR14_CTRL);
    reg_write(REG_GEN_SIZE, DR14_GEN_SIZE);
    model.write_gen_size(DR14_GEN_SIZE);
    reg_write(REG_DBG_SEL, DR14_DBG_SEL);
    reg_expect(REG_CTRL, DR14_CTRL, 32'hFFFF_FFFF, "CTRL as written");
    reg_expect(REG_GEN_SIZE, DR14_GEN_SIZE, 32'hFFFF_FFFF, "GEN_SIZE as written");
    reg_expect(REG_DBG_SEL, DR14_DBG_SEL, 32'hFFFF_FFFF, "DBG_SEL as written");
    wait_cycles(8);
    for (int b = 0; b < BANKS; b++) begin
      queue_lookup(b, 12'h0A0 + 12'(b), 1'b1);     // counter 8 at DEAD_THR 8: code 2
    end
    wait_drained();

    apply_reset(4);
    wait_ready();
    reg_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a reset that follows a write");
    reg_expect(REG_GEN_SIZE, GEN_SIZE_RESET, 32'hFFFF_FFFF, "GEN_SIZE after a reset that follows a write");
    reg_expect(REG_DBG_SEL, 32'd0, 32'hFFFF_FFFF, "DBG_SEL after a reset that follows a write");

    // DBG_SEL at 0 selects row 0 of bank 0's counter macro: initialised to 8s
    reg_read(REG_DBG_DATA_LO, low, waits);
    reg_read(REG_DBG_DATA_HI, high, waits);
    row_checks++;
    if (!model.check_counter_row(0, 0, {high, low}, cycle, why)) begin
      fail({"debug read with DBG_SEL at its reset value: ", why});
    end

    // Predictions with ENABLE at its reset value 0
    for (int b = 0; b < BANKS; b++) begin
      queue_lookup(b, 12'h0A0 + 12'(b), 1'b1);
    end
    wait_drained();

    // Eight fills with GEN_SIZE at its reset value: every one still answers
    probe_sig = 12'h800;
    for (int i = 1; i <= 8; i++) begin
      gen_fill(i, cycle + 2 * i);
    end
    settle();
    for (int i = 1; i <= 8; i++) begin
      gen_probe(i, 0);
    end
    settle();
    checkpoint(2);
    for (logic [11:0] s = 12'h800; s < probe_sig; s++) begin
      queue_lookup(2, s, 1'b1);
    end
    wait_drained();
    check_counter_row(2, 12'h80);
    $display("CHECKED DR-14: CTRL, GEN_SIZE and DBG_SEL written, reset, read back at 0x%08h, %0d, 0x%08h",
             CTRL_RESET, GEN_SIZE_RESET, 32'd0);
    final_checks(8);
  endtask

  // --------------------------------------------------------------------------
  // DR-20: directed sampler test at GEN_SIZE 4
  // --------------------------------------------------------------------------
  // The fourth fill of a generation swaps the generations; 200 idle cycles
  // follow, in which bank 2's root gate may close (the own build's probe
  // judges every cycle of them). The first three fills of each generation go
  // in 600 cycles before the fourth, so that the model knows their bits. The
  // requests after the idle cycles then have answers that the swap decides:
  // after the first swap the older generation still hits; after the second
  // its clear must have emptied its rows (128 rows at one a cycle, plan
  // section 5), which a debug read shows, and its lines miss.
  localparam int DR20_GEN_SIZE = 4;
  localparam int DR20_IDLE     = 200;

  task automatic gen_idle_window();
    longint start;

    wait_drained();
    start = last_stim_edge;
    wait_cycles(DR20_IDLE);
    if (last_stim_edge != start) begin
      fail("stimulus inside the idle window of the sampler test");
    end
  endtask

  task automatic test_gen_sampler();
    logic [39:0] fresh;
    logic [63:0] value;
    logic [63:0] mask;
    int          waits;
    int          row;

    watchdog_cycles = cycle + 30000;
    start_run(4);
    write_ctrl(32'h0000_0791);
    reg_write(REG_GEN_SIZE, 32'(DR20_GEN_SIZE));
    model.write_gen_size(32'(DR20_GEN_SIZE));
    probe_sig = 12'h800;
    wait_cycles(8);

    // Generation 0: three fills, then the fourth, which clears the empty
    // generation 1 and swaps
    for (int i = 1; i < DR20_GEN_SIZE; i++) begin
      gen_fill(i, cycle + 2 * i);
    end
    settle();
    gen_fill(DR20_GEN_SIZE, 0);
    gen_idle_window();
    fresh = quiet_line(2);
    for (int i = 1; i <= DR20_GEN_SIZE; i++) begin
      gen_probe(i, 0);                              // older generation, not cleared: 1 to 3 hit
    end
    probe_line(fresh, 0);                           // miss
    settle();
    checkpoint(2);

    // Generation 1: three fills, then the fourth, which clears generation 0
    // and swaps
    for (int i = DR20_GEN_SIZE + 1; i < 2 * DR20_GEN_SIZE; i++) begin
      gen_fill(i, cycle + 2 * i);
    end
    settle();
    gen_fill(2 * DR20_GEN_SIZE, 0);
    gen_idle_window();
    row  = int'(sampler_key(fill_line(1)) & 25'h7F);
    mask = key_mask(sampler_key(fill_line(1)));
    debug_read(2, 3, row, value, waits);
    row_checks++;
    if ((value & mask) == mask) begin
      fail($sformatf("generation 0 row %0d still holds the first fill %0d cycles after the swap", row, DR20_IDLE));
    end
    model.observe_clearing(2);
    for (int i = 1; i <= 2 * DR20_GEN_SIZE; i++) begin
      gen_probe(i, 0);                              // 1 to 4 cleared: miss; 5 to 7 current: hit
    end
    probe_line(fresh, 0);
    settle();
    checkpoint(2);
    check_sampler_row(2, row);
    check_sampler_row(2, int'(sampler_key(fill_line(DR20_GEN_SIZE + 1)) & 25'h7F));

    // Every probe counter read back: 8 for a miss, 7 for a hit
    for (logic [11:0] s = 12'h800; s < probe_sig; s++) begin
      queue_lookup(2, s, 1'b0);
    end
    wait_drained();
    check_counter_row(2, 12'h80);
    $display("CHECKED DR-20: GEN_SIZE %0d, %0d fills, %0d idle cycles after each swap, %0d probes against the model",
             DR20_GEN_SIZE, 2 * DR20_GEN_SIZE, DR20_IDLE, int'(probe_sig - 12'h800));
    final_checks(8);
  endtask

  // --------------------------------------------------------------------------
  // Minimum-length reset at every stage of a request to bank 1
  // --------------------------------------------------------------------------
  // A request to bank 1 is accepted and a reset of PIPE_RESET_CYCLES (the
  // interface minimum of 4 unless +pipe_reset_cycles says otherwise) starts
  // 0 to 9 cycles later: at the spine, in each bank stage and at the output.
  // No prediction may leave for it after the reset, and the first request
  // after the reset gets exactly one prediction, from the reset values.
  task automatic test_pipe_reset();
    int     length;
    longint accept;

    watchdog_cycles = cycle + 40000;
    if (!$value$plusargs("pipe_reset_cycles=%d", length)) begin
      length = 4;
    end
    start_run(4);
    for (int d = 0; d <= PRED_LATENCY + 2; d++) begin
      write_ctrl(32'h0000_0781);
      wait_cycles(8);
      queue_lookup(1, 12'h0C0 + 12'(d), 1'b1);
      while (req_queue.size() > 0 || offer_valid) begin
        @(negedge mesh_clk);
      end
      accept = (preds.size() > 0) ? preds[preds.size() - 1].accept : cycle;
      while (cycle < accept + d) begin
        @(negedge mesh_clk);
      end
      reset_left = length;
      @(posedge mesh_rst_n);
      wait_ready();
      queue_lookup(1, 12'h0C0 + 12'(d), 1'b1);
      queue_lookup(1, 12'h0D0 + 12'(d), 1'b1);
      wait_drained();
      wait_cycles(16);
    end
    $display("CHECKED resets of %0d cycles at %0d stages of a request to bank 1", length, PRED_LATENCY + 3);
    final_checks(4);
  endtask

  // --------------------------------------------------------------------------
  // Memory-test drain on a bank's last signature write
  // --------------------------------------------------------------------------
  // The top waits for every bank's bist_idle before it starts the engines. A
  // test entered with the banks idle gives the reference length; a test
  // entered while bank 1 works through a run of fills ends its drain with the
  // last fill's signature write, and must take DRAIN_EXTRA cycles more: a
  // bank that reported idle with that write pending would start the test a
  // cycle early.
  localparam int DRAIN_FILLS  = 8;
  localparam int DRAIN_OFFSET = 0;
  localparam int DRAIN_EXTRA  = 6;        // measured on the RTL of release 1.1, offset 0

  task automatic test_drain_sig();
    longint start;
    longint idle_length;
    longint busy_length;
    int     offset;
    int     extra;

    watchdog_cycles = cycle + 60000;
    if (!$value$plusargs("drain_offset=%d", offset)) begin
      offset = DRAIN_OFFSET;
    end
    if (!$value$plusargs("drain_extra=%d", extra)) begin
      extra = DRAIN_EXTRA;
    end
    start_run(4);
    write_ctrl(32'h0000_03C1);
    wait_cycles(32);
    start = cycle;
    memory_test_in_traffic(20'd0);
    idle_length = done_cycle - start;
    wait_cycles(32);

    for (int i = 0; i < DRAIN_FILLS; i++) begin
      queue_fill(1, 11'(200 + i), line_at(1, 32'h0001_1000 + 32'(i)), 12'h500 + 12'(i), cycle + 2);
    end
    while (ntc_queue.size() > 0) begin
      @(negedge mesh_clk);
    end
    wait_cycles(offset);
    start = cycle;
    memory_test_in_traffic(20'd0);
    busy_length = done_cycle - start;
    $display("INFO drain: pin to done %0d cycles from idle banks, %0d with bank 1 filling (offset %0d), extra %0d",
             idle_length, busy_length, offset, busy_length - idle_length);
    if (busy_length - idle_length != extra) begin
      fail($sformatf("memory test entered with bank 1 filling took %0d cycles more than from idle banks, expected %0d",
                     busy_length - idle_length, extra));
    end
    final_checks(4);
  endtask

  // --------------------------------------------------------------------------
  // Further tests of one run: +then=NAME[,NAME...] after the test of +test
  // --------------------------------------------------------------------------
  task automatic run_then_tests();
    string list;
    string name;
    int    start;

    if (!$value$plusargs("then=%s", list)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        $display("RUN %s (then)", name);
        case (name)
          "reg_reset":   test_reg_reset();
          "gen_sampler": test_gen_sampler();
          "pipe_reset":  test_pipe_reset();
          "drain_sig":   test_drain_sig();
          "inop_window": test_inop_window();
          default:       fail($sformatf("unknown test %s in +then", name));
        endcase
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int seed;

    model               = new();
    cycle               = 0;
    watchdog_cycles     = 40000;
    errors              = 0;
    reset_left          = 0;
    reset_edges         = 0;
    assert_edges        = 0;
    release_cycle       = 0;
    req_mode            = MODE_OFF;
    ntc_mode            = MODE_OFF;
    offer_valid         = 1'b0;
    offer_queued        = 1'b0;
    tag_next            = '0;
    req_rr              = 0;
    one_bank_target     = 0;
    ntc_rr              = 0;
    max_latency         = 0;
    pred_checks         = 0;
    exact_wanted        = 0;
    gap_max             = 0;
    credit_check_on     = 1'b1;
    delay_check_on      = 1'b0;
    delay_checks        = 0;
    delay_min           = 0;
    delay_max           = 0;
    gap_check_on        = 1'b0;
    credit_forbidden    = 1'b0;
    window_on           = 1'b0;
    window_cycles       = 0;
    window_reqs         = 0;
    window_ntcs         = 0;
    req_ready_forbidden = 1'b0;
    done_cycle          = 0;
    returns_at_done     = 0;
    ahb_transfers       = 0;
    ahb_in_data         = 1'b0;
    ahb_pending         = 1'b0;
    last_stim_edge      = 0;
    last_ntc_edge       = 0;
    windows_on          = 1'b0;
    window_longest      = 0;
    foreach (windows_seen[i]) begin
      windows_seen[i] = 0;
    end
    write_count         = 0;
    dbg_sel_shadow      = '0;
    error_count         = 0;
    for (int c = 0; c < CLASSES; c++) begin
      read_count[c]     = 0;
      read_waits_min[c] = AHB_LIMIT;
      read_waits_max[c] = 0;
    end
    event_checks        = 0;
    row_checks          = 0;
    register_checks     = 0;
    reset_checks        = 0;
    press_episodes      = 0;
    press_hits          = 0;
    press_drops         = 0;
    guarded_reads       = 0;
    restart_bench();

    mesh_rst_n     = 1'b0;
    req_valid      = 1'b0;
    req_addr       = '0;
    req_pc         = '0;
    req_tag        = '0;
    ntc_valid      = 1'b0;
    ntc_evict      = 1'b0;
    ntc_addr       = '0;
    ntc_pc         = '0;
    ntc_idx        = '0;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = 2'b00;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = 3'b010;
    ahb_hwdata     = '0;
    tst_scan_mode  = 1'b0;
    tst_scan_en    = 1'b0;
    tst_mbist_mode = 1'b0;
    tst_scan_in    = '0;

    seed = 1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < HOT; i++) begin
        hot[b][i] = 12'($urandom());
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("RUN %s", test_name);
    case (test_name)
      "workload":      test_workload();
      "one_bank":      test_one_bank();
      "same_row":      test_same_row();
      "inop_window":   test_inop_window();
      "protocol":      test_protocol();
      "gen_swap":      test_gen_swap();
      "mbist_traffic": test_mbist_traffic();
      "mbist_boot":    test_mbist_boot(20'd0);
      "mbist_stuck":   test_mbist_boot(stuck_fail_bits());
      "resets":        test_resets();
      "thresholds":    test_thresholds();
      "idle_bursts":   test_idle_bursts();
      "counter_carry": test_counter_carry();
      "reg_reset":     test_reg_reset();
      "gen_sampler":   test_gen_sampler();
      "pipe_reset":    test_pipe_reset();
      "drain_sig":     test_drain_sig();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    run_then_tests();
    finish_bench();
  end

endmodule
