// ----------------------------------------------------------------------------
// dbp_model_pkg.sv  Reference model of the dead-block predictor
// ----------------------------------------------------------------------------
package dbp_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and bounds
  // --------------------------------------------------------------------------
  localparam int     BANKS          = 4;
  localparam int     SIGNATURES     = 4096;
  localparam int     ENTRIES        = 2048;
  localparam int     KEY_ROWS       = 128;
  localparam int     EVENTS         = 10;
  localparam longint VISIBLE_CYCLES = 512;
  localparam longint CLEAR_CYCLES   = 128;
  localparam longint SWAP_MARGIN    = 32;
  localparam longint ORDER_SLACK    = 3;

  // Event counter numbers
  localparam int EV_REQUESTS       = 0;
  localparam int EV_DEAD           = 1;
  localparam int EV_LIVE           = 2;
  localparam int EV_NOPRED         = 3;
  localparam int EV_SAMPLER_HITS   = 4;
  localparam int EV_FILLS          = 5;
  localparam int EV_EVICTS         = 6;
  localparam int EV_INVALID_EVICTS = 7;
  localparam int EV_DROPPED_DECS   = 8;

  // Probe outcomes
  localparam int PROBE_MISS      = 0;
  localparam int PROBE_UNCERTAIN = 1;
  localparam int PROBE_HIT       = 2;

  // --------------------------------------------------------------------------
  // Hashes
  // --------------------------------------------------------------------------
  function automatic logic [11:0] fold_signature(logic [39:0] addr, logic [15:0] pc);
    logic [31:0] h;

    h = addr[39:8];
    return pc[11:0] ^ {8'h00, pc[15:12]} ^ h[11:0] ^ h[23:12] ^ {4'h0, h[31:24]};
  endfunction

  function automatic logic [24:0] sampler_key(logic [39:0] addr);
    logic [31:0] h;
    logic [6:0]  row;
    logic [5:0]  pos0;
    logic [5:0]  pos1;
    logic [5:0]  pos2;

    h    = addr[39:8];
    row  = h[6:0] ^ h[13:7] ^ h[20:14] ^ h[27:21] ^ {3'b000, h[31:28]};
    pos0 = h[5:0] ^ h[16:11] ^ h[27:22];
    pos1 = h[10:5] ^ h[21:16] ^ {2'b00, h[31:28]};
    pos2 = h[15:10] ^ h[26:21] ^ {h[0], h[31:27]};
    return {pos2, pos1, pos0, row};
  endfunction

  function automatic logic [63:0] key_mask(logic [24:0] key);
    logic [63:0] mask;

    mask              = '0;
    mask[key[12:7]]   = 1'b1;
    mask[key[18:13]]  = 1'b1;
    mask[key[24:19]]  = 1'b1;
    return mask;
  endfunction

  function automatic logic [1:0] prediction_code(int value, bit enable, int dead_thr, int live_thr);
    if (!enable) begin
      return 2'd0;
    end
    if (value >= dead_thr) begin
      return 2'd2;
    end
    if (value <= live_thr) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // PC that folds with addr to the wanted signature; pc[15:12] is free
  function automatic logic [15:0] pc_for(logic [39:0] addr, logic [11:0] sig, logic [3:0] high);
    logic [11:0] address_part;

    address_part = fold_signature(addr, 16'h0000);
    return {high, sig ^ address_part ^ {8'h00, high}};
  endfunction

  function automatic int clamp15(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 15) begin
      return 15;
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  typedef struct {
    longint t;
    bit     up;
    bit     optional;
    bit     droppable;
    bit     maybe_hit;
  } counter_op_t;

  typedef struct {
    longint      t;
    logic [24:0] key;
    bit          ambiguous;
    int          window;
  } fill_t;

  typedef struct {
    longint      t;
    bit          evict;
    logic [39:0] addr;
    logic [15:0] pc;
    logic [12:0] idx;
    bit          mismatch;
    bit          invalid;
  } notice_t;

  typedef struct {
    longint t;
    int     bank;
    int     k;
  } event_t;

  typedef struct {
    int          bank;
    logic [11:0] sig;
    logic [24:0] key;
    int          lo;
    int          hi;
    bit [3:0]    codes;
    bit          exact;
    int          probe;
  } lookup_t;

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class dbp_model;

    // Registers
    bit          enable;
    int          dead_thr;
    int          live_thr;
    int          gen_size;
    bit          err_mismatch;
    bit          err_overflow;
    int          count_mismatch;
    int          count_overflow;

    // Counters: an exact or ranged base and the updates not yet folded in
    int          ctr_lo [BANKS*SIGNATURES];
    int          ctr_hi [BANKS*SIGNATURES];
    counter_op_t ctr_ops[BANKS*SIGNATURES][$];

    // Signature store
    bit          lane_valid[BANKS*ENTRIES];
    logic [11:0] lane_sig  [BANKS*ENTRIES];
    longint      lane_time [BANKS*ENTRIES];

    // Sampler: settled bits per generation and fills still in flight
    logic [63:0] settled  [BANKS][2][KEY_ROWS];
    fill_t       in_flight[BANKS][2][$];
    int          current  [BANKS];
    int          count_lo [BANKS];
    int          count_hi [BANKS];
    int          counted  [BANKS];
    bit          window_open[BANKS];
    bit          window_set [BANKS];
    longint      window_t   [BANKS];
    int          window_id  [BANKS];
    int          ambiguous  [BANKS];
    bit          lost       [BANKS];

    // Event counters: settled low bound, high bound, increments in flight
    longint      ev_lo[BANKS][EVENTS];
    longint      ev_hi[BANKS][EVENTS];
    event_t      ev_pending[$];

    // Decrements awaiting a checkpoint
    int          hits_certain  [BANKS];
    int          hits_uncertain[BANKS];
    longint      hits_base     [BANKS];
    longint      drops_base    [BANKS];
    int          dec_counters  [BANKS][$];

    // Notices in arrival order
    notice_t     notices[$];

    // Rows touched, for the end-of-run comparison
    bit          touched_ctr[BANKS][256];
    bit          touched_sig[BANKS][512];
    bit          touched_blm[BANKS][KEY_ROWS];

    // Statistics
    int          checks_exact;
    int          checks_trained;
    int          checks_range;
    int          lanes_skipped;

    function new();
      checks_exact   = 0;
      checks_trained = 0;
      checks_range   = 0;
      lanes_skipped  = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset and initialisation
    // ------------------------------------------------------------------------
    function void reset();
      enable         = 1'b0;
      dead_thr       = 12;
      live_thr       = 3;
      gen_size       = 1024;
      err_mismatch   = 1'b0;
      err_overflow   = 1'b0;
      count_mismatch = 0;
      count_overflow = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < EVENTS; k++) begin
          ev_lo[b][k] = 0;
          ev_hi[b][k] = 0;
        end
        hits_certain[b]   = 0;
        hits_uncertain[b] = 0;
        hits_base[b]      = 0;
        drops_base[b]     = 0;
        for (int r = 0; r < 256; r++) begin
          touched_ctr[b][r] = 1'b0;
        end
        for (int r = 0; r < 512; r++) begin
          touched_sig[b][r] = 1'b0;
        end
        for (int r = 0; r < KEY_ROWS; r++) begin
          touched_blm[b][r] = 1'b0;
        end
      end
      ev_pending.delete();
      notices.delete();
      init_tables();
    endfunction

    function void init_tables();
      for (int i = 0; i < BANKS*SIGNATURES; i++) begin
        ctr_lo[i] = 8;
        ctr_hi[i] = 8;
        ctr_ops[i].delete();
      end
      for (int i = 0; i < BANKS*ENTRIES; i++) begin
        lane_valid[i] = 1'b0;
        lane_sig[i]   = '0;
        lane_time[i]  = -VISIBLE_CYCLES;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int g = 0; g < 2; g++) begin
          for (int r = 0; r < KEY_ROWS; r++) begin
            settled[b][g][r] = '0;
          end
          in_flight[b][g].delete();
        end
        current[b]     = 0;
        count_lo[b]    = 0;
        count_hi[b]    = 0;
        counted[b]     = 0;
        window_open[b] = 1'b0;
        window_set[b]  = 1'b0;
        window_t[b]    = 0;
        window_id[b]   = 0;
        ambiguous[b]   = 0;
        lost[b]        = 1'b0;
        dec_counters[b].delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    function void write_ctrl(logic [31:0] data);
      enable   = data[0];
      dead_thr = int'(data[7:4]);
      live_thr = int'(data[11:8]);
    endfunction

    function logic [31:0] ctrl_word();
      return {20'd0, 4'(live_thr), 4'(dead_thr), 3'd0, enable};
    endfunction

    // A new size with fills already counted leaves the swap point unknown
    function void write_gen_size(logic [31:0] data);
      gen_size = int'(data[15:0]);
      for (int b = 0; b < BANKS; b++) begin
        if (window_open[b] || (gen_size != 0 && count_hi[b] + counted[b] >= gen_size)) begin
          lost[b] = 1'b1;
        end
      end
    endfunction

    function void clear_errors(logic [31:0] data);
      if (data[0]) begin
        err_mismatch = 1'b0;
      end
      if (data[1]) begin
        err_overflow = 1'b0;
      end
    endfunction

    function void overflow();
      err_overflow = 1'b1;
      if (count_overflow < 65535) begin
        count_overflow++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    function void add_event(int b, int k, longint t);
      event_t e;

      e.t    = t;
      e.bank = b;
      e.k    = k;
      ev_hi[b][k]++;
      ev_pending.push_back(e);
      while (ev_pending.size() > 0 && t - ev_pending[0].t >= VISIBLE_CYCLES) begin
        ev_lo[ev_pending[0].bank][ev_pending[0].k]++;
        void'(ev_pending.pop_front());
      end
    endfunction

    function void settle_events(longint now);
      for (int i = ev_pending.size() - 1; i >= 0; i--) begin
        if (now - ev_pending[i].t >= VISIBLE_CYCLES) begin
          ev_lo[ev_pending[i].bank][ev_pending[i].k]++;
          ev_pending.delete(i);
        end
      end
    endfunction

    function void count_code(int b, logic [1:0] code, longint t);
      case (code)
        2'd2:    add_event(b, EV_DEAD, t);
        2'd1:    add_event(b, EV_LIVE, t);
        default: add_event(b, EV_NOPRED, t);
      endcase
    endfunction

    // The counters are 32 bits wide and wrap: compared modulo 2**32
    function bit event_ok(int b, int k, longint value, longint now, output string why);
      logic [31:0] above;

      settle_events(now);
      above = 32'(value - ev_lo[b][k]);
      why   = $sformatf("bank %0d event %0d read 0x%08h, expected 0x%08h..0x%08h", b, k, 32'(value), 32'(ev_lo[b][k]),
                        32'(ev_hi[b][k]));
      return longint'(above) <= ev_hi[b][k] - ev_lo[b][k];
    endfunction

    // A value written into a quiet counter; the checkpoint bases move with it
    function bit deposit_event(int b, int k, logic [31:0] value, longint now, output string why);
      settle_events(now);
      why = "";
      if (ev_lo[b][k] != ev_hi[b][k]) begin
        why = $sformatf("bank %0d event %0d not settled before a deposit", b, k);
        return 1'b0;
      end
      if (k == EV_SAMPLER_HITS) begin
        hits_base[b] = longint'(32'(longint'(value) - (ev_lo[b][k] - hits_base[b])));
      end
      if (k == EV_DROPPED_DECS) begin
        drops_base[b] = longint'(32'(longint'(value) - (ev_lo[b][k] - drops_base[b])));
      end
      ev_lo[b][k] = longint'(value);
      ev_hi[b][k] = longint'(value);
      return 1'b1;
    endfunction

    // Values written into the saturating ERR_COUNT halves
    function void deposit_err_counts(int mismatches, int overflows);
      count_mismatch = mismatches;
      count_overflow = overflows;
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    function bit counter_quiet(int id, longint now);
      foreach (ctr_ops[id][i]) begin
        if (now - ctr_ops[id][i].t < VISIBLE_CYCLES) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Settled updates must have applied; others may or may not have, in any order
    function void counter_range(int id, longint now, output int lo, output int hi);
      int inc_sure;
      int dec_sure;
      int inc_maybe;
      int dec_maybe;
      bit all_sure;

      inc_sure  = 0;
      dec_sure  = 0;
      inc_maybe = 0;
      dec_maybe = 0;
      all_sure  = 1'b1;
      foreach (ctr_ops[id][i]) begin
        if (now - ctr_ops[id][i].t >= VISIBLE_CYCLES && !ctr_ops[id][i].optional) begin
          if (ctr_ops[id][i].up) begin
            inc_sure++;
          end else begin
            dec_sure++;
          end
        end else begin
          all_sure = 1'b0;
          if (ctr_ops[id][i].up) begin
            inc_maybe++;
          end else begin
            dec_maybe++;
          end
        end
      end
      lo = clamp15(clamp15(ctr_lo[id] + inc_sure) - dec_sure - dec_maybe);
      hi = clamp15(clamp15(ctr_hi[id] - dec_sure) + inc_sure + inc_maybe);
      if (all_sure && ctr_ops[id].size() > 0) begin
        ctr_lo[id] = lo;
        ctr_hi[id] = hi;
        ctr_ops[id].delete();
      end
    endfunction

    function void add_counter_op(int id, longint t, bit up, bit optional, bit maybe_hit);
      counter_op_t op;

      op.t         = t;
      op.up        = up;
      op.optional  = optional;
      op.droppable = !up;
      op.maybe_hit = maybe_hit;
      ctr_ops[id].push_back(op);
      touched_ctr[id / SIGNATURES][(id % SIGNATURES) / 16] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Sampler
    // ------------------------------------------------------------------------
    function void sampler_close_window(int b, longint now);
      int older;

      if (!(window_open[b] && window_set[b] && !lost[b])) begin
        return;
      end
      if (now < window_t[b] + VISIBLE_CYCLES + CLEAR_CYCLES + SWAP_MARGIN) begin
        return;
      end
      older = 1 - current[b];
      for (int r = 0; r < KEY_ROWS; r++) begin
        settled[b][older][r] = '0;
      end
      for (int i = in_flight[b][older].size() - 1; i >= 0; i--) begin
        if (!(in_flight[b][older][i].ambiguous && in_flight[b][older][i].window == window_id[b])) begin
          in_flight[b][older].delete(i);
        end
      end
      current[b]     = older;
      count_lo[b]    = 0;
      count_hi[b]    = ambiguous[b];
      counted[b]     = 0;
      window_open[b] = 1'b0;
      window_set[b]  = 1'b0;
      window_id[b]++;
    endfunction

    // A debug read saw the older generation lose bits: its clear has begun, so
    // none of its earlier bits can answer a later probe
    function void observe_clearing(int b);
      int older;

      if (!window_open[b] || lost[b]) begin
        return;
      end
      older = 1 - current[b];
      for (int r = 0; r < KEY_ROWS; r++) begin
        settled[b][older][r] = '0;
      end
      for (int i = in_flight[b][older].size() - 1; i >= 0; i--) begin
        if (!(in_flight[b][older][i].ambiguous && in_flight[b][older][i].window == window_id[b])) begin
          in_flight[b][older].delete(i);
        end
      end
    endfunction

    function void sampler_settle(int b, longint now);
      sampler_close_window(b, now);
      for (int g = 0; g < 2; g++) begin
        for (int i = in_flight[b][g].size() - 1; i >= 0; i--) begin
          if (!in_flight[b][g][i].ambiguous && now - in_flight[b][g][i].t >= VISIBLE_CYCLES) begin
            settled[b][g][in_flight[b][g][i].key[6:0]] |= key_mask(in_flight[b][g][i].key);
            in_flight[b][g].delete(i);
          end
        end
      end
    endfunction

    // A fill after the first possible trigger may land before or after the swap
    function void sampler_fill(int b, logic [24:0] key, longint t);
      fill_t fill;

      sampler_close_window(b, t);
      touched_blm[b][key[6:0]] = 1'b1;
      fill.t         = t;
      fill.key       = key;
      fill.ambiguous = 1'b0;
      fill.window    = window_id[b];

      if (lost[b] || window_open[b]) begin
        fill.ambiguous = 1'b1;
        in_flight[b][0].push_back(fill);
        in_flight[b][1].push_back(fill);
        if (window_open[b] && !window_set[b]) begin
          counted[b]++;
          if (count_lo[b] + counted[b] >= gen_size) begin
            window_set[b] = 1'b1;
            window_t[b]   = t;
          end
        end
        ambiguous[b]++;
        if (window_open[b] && ambiguous[b] >= gen_size) begin
          lost[b] = 1'b1;
        end
        return;
      end

      in_flight[b][current[b]].push_back(fill);
      if (gen_size == 0) begin
        return;
      end
      counted[b]++;
      if (count_hi[b] + counted[b] >= gen_size) begin
        window_open[b] = 1'b1;
        ambiguous[b]   = 0;
        if (count_hi[b] + counted[b] > gen_size) begin
          lost[b] = 1'b1;
        end
        if (count_lo[b] + counted[b] >= gen_size) begin
          window_set[b] = 1'b1;
          window_t[b]   = t;
        end
      end
    endfunction

    function void sampler_bits(int b, int g, int row, longint now, output logic [63:0] sure, output logic [63:0] maybe);
      sure  = settled[b][g][row];
      maybe = sure;
      foreach (in_flight[b][g][i]) begin
        if (in_flight[b][g][i].key[6:0] == row) begin
          maybe |= key_mask(in_flight[b][g][i].key);
        end
      end
    endfunction

    // The current generation is always probed; the older one only outside a swap window
    function bit generation_trusted(int b, int g);
      return !lost[b] && (g == current[b] || !window_open[b]);
    endfunction

    function int sampler_probe(int b, logic [24:0] key, longint now);
      logic [63:0] mask;
      logic [63:0] sure;
      logic [63:0] maybe;
      bit          certain;
      bit          possible;

      sampler_settle(b, now);
      mask     = key_mask(key);
      certain  = 1'b0;
      possible = 1'b0;
      for (int g = 0; g < 2; g++) begin
        sampler_bits(b, g, int'(key[6:0]), now, sure, maybe);
        if (generation_trusted(b, g) && (sure & mask) == mask) begin
          certain = 1'b1;
        end
        if ((maybe & mask) == mask) begin
          possible = 1'b1;
        end
      end
      if (certain) begin
        return PROBE_HIT;
      end
      if (possible) begin
        return PROBE_UNCERTAIN;
      end
      return PROBE_MISS;
    endfunction

    // ------------------------------------------------------------------------
    // Notices
    // ------------------------------------------------------------------------
    function void apply_notice(int i);
      notice_t     n;
      int          b;
      int          id;
      int          counter;
      logic [10:0] entry;

      n          = notices[i];
      b          = int'(n.addr[7:6]);
      n.mismatch = n.idx[1:0] != n.addr[7:6];
      n.invalid  = 1'b0;
      if (n.mismatch) begin
        err_mismatch = 1'b1;
        if (count_mismatch < 65535) begin
          count_mismatch++;
        end
        notices[i] = n;
        return;
      end

      entry = n.idx[12:2];
      id    = b * ENTRIES + int'(entry);
      touched_sig[b][int'(entry[10:2])] = 1'b1;
      if (!n.evict) begin
        lane_valid[id] = 1'b1;
        lane_sig[id]   = fold_signature(n.addr, n.pc);
        lane_time[id]  = n.t;
        sampler_fill(b, sampler_key(n.addr), n.t);
        add_event(b, EV_FILLS, n.t);
      end else begin
        add_event(b, EV_EVICTS, n.t);
        if (lane_valid[id]) begin
          counter = b * SIGNATURES + int'(lane_sig[id]);
          add_counter_op(counter, n.t, 1'b1, 1'b0, 1'b0);
          lane_valid[id] = 1'b0;
          lane_time[id]  = n.t;
        end else begin
          n.invalid = 1'b1;
          add_event(b, EV_INVALID_EVICTS, n.t);
        end
      end
      notices[i] = n;
    endfunction

    // Returns 1 for an index mismatch (dropped in the spine)
    function bit notice(longint t, bit evict, logic [39:0] addr, logic [15:0] pc, logic [12:0] idx);
      notice_t n;

      n.t        = t;
      n.evict    = evict;
      n.addr     = addr;
      n.pc       = pc;
      n.idx      = idx;
      n.mismatch = 1'b0;
      n.invalid  = 1'b0;
      notices.push_back(n);
      apply_notice(notices.size() - 1);
      return notices[notices.size() - 1].mismatch;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    function lookup_t request(longint t, logic [39:0] addr, logic [15:0] pc);
      lookup_t look;
      int      id;

      look.bank  = int'(addr[7:6]);
      look.sig   = fold_signature(addr, pc);
      look.key   = sampler_key(addr);
      id         = look.bank * SIGNATURES + int'(look.sig);
      counter_range(id, t, look.lo, look.hi);
      look.codes = '0;
      for (int v = look.lo; v <= look.hi; v++) begin
        look.codes[prediction_code(v, enable, dead_thr, live_thr)] = 1'b1;
      end
      look.exact = look.lo == look.hi;
      if (look.exact) begin
        checks_exact++;
        if (look.lo != 8) begin
          checks_trained++;
        end
      end else begin
        checks_range++;
      end

      look.probe = sampler_probe(look.bank, look.key, t);
      add_event(look.bank, EV_REQUESTS, t);
      if (look.probe == PROBE_HIT) begin
        hits_certain[look.bank]++;
        add_event(look.bank, EV_SAMPLER_HITS, t);
      end
      if (look.probe == PROBE_UNCERTAIN) begin
        hits_uncertain[look.bank]++;
        ev_hi[look.bank][EV_SAMPLER_HITS]++;
      end
      if (look.probe != PROBE_MISS) begin
        ev_hi[look.bank][EV_DROPPED_DECS]++;
        add_counter_op(id, t, 1'b0, 1'b1, look.probe == PROBE_UNCERTAIN);
        dec_counters[look.bank].push_back(id);
      end
      return look;
    endfunction

    // ------------------------------------------------------------------------
    // Checkpoint: the sampler-hit and dropped-decrement counts of a quiet bank
    // decide the decrements issued since the last checkpoint
    // ------------------------------------------------------------------------
    function bit checkpoint(int b, longint hits_read, longint drops_read, longint now, output string why);
      longint hit_delta;
      longint drop_delta;
      bit     no_maybe_hit;
      bit     all_maybe_hit;
      bit     no_drop;
      bit     all_drop;
      bit     seen[int];

      hit_delta  = longint'(32'(hits_read - hits_base[b]));
      drop_delta = longint'(32'(drops_read - drops_base[b]));
      why        = "";
      foreach (dec_counters[b][j]) begin
        foreach (ctr_ops[dec_counters[b][j]][i]) begin
          if (ctr_ops[dec_counters[b][j]][i].droppable && now - ctr_ops[dec_counters[b][j]][i].t < VISIBLE_CYCLES) begin
            why = $sformatf("bank %0d checkpoint taken within %0d cycles of a request", b, VISIBLE_CYCLES);
            return 1'b0;
          end
        end
      end
      if (hit_delta < hits_certain[b] || hit_delta > hits_certain[b] + hits_uncertain[b]) begin
        why = $sformatf("bank %0d sampler hits %0d, expected %0d..%0d", b, hit_delta, hits_certain[b],
                        hits_certain[b] + hits_uncertain[b]);
        return 1'b0;
      end
      if (drop_delta < 0 || drop_delta > hit_delta) begin
        why = $sformatf("bank %0d dropped decrements %0d with %0d hits", b, drop_delta, hit_delta);
        return 1'b0;
      end

      no_maybe_hit  = hit_delta == hits_certain[b];
      all_maybe_hit = hit_delta == hits_certain[b] + hits_uncertain[b];
      no_drop       = drop_delta == 0;
      all_drop      = drop_delta == hit_delta;
      foreach (dec_counters[b][j]) begin
        int id;

        id = dec_counters[b][j];
        if (seen.exists(id)) begin
          continue;
        end
        seen[id] = 1'b1;
        for (int i = ctr_ops[id].size() - 1; i >= 0; i--) begin
          counter_op_t op;

          op = ctr_ops[id][i];
          if (!op.droppable) begin
            continue;
          end
          if (all_drop || (op.maybe_hit && no_maybe_hit)) begin
            ctr_ops[id].delete(i);
            continue;
          end
          if (op.maybe_hit && all_maybe_hit) begin
            op.maybe_hit = 1'b0;
          end
          if (!op.maybe_hit && no_drop) begin
            op.optional = 1'b0;
          end
          op.droppable  = 1'b0;
          ctr_ops[id][i] = op;
        end
      end

      dec_counters[b].delete();
      hits_certain[b]   = 0;
      hits_uncertain[b] = 0;
      hits_base[b]      = hits_read;
      drops_base[b]     = drops_read;
      settle_events(now);
      ev_lo[b][EV_SAMPLER_HITS] = hits_read;
      ev_hi[b][EV_SAMPLER_HITS] = hits_read;
      ev_lo[b][EV_DROPPED_DECS] = drops_read;
      ev_hi[b][EV_DROPPED_DECS] = drops_read;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Debug rows: compare and, where every update has settled, take the
    // value read as the new exact state
    // ------------------------------------------------------------------------
    function bit check_counter_row(int b, int row, logic [63:0] value, longint now, output string why);
      bit ok;

      ok  = 1'b1;
      why = "";
      for (int n = 0; n < 16; n++) begin
        int id;
        int lo;
        int hi;
        int v;

        id = b * SIGNATURES + row * 16 + n;
        v  = int'(value[4*n +: 4]);
        counter_range(id, now, lo, hi);
        if (v < lo || v > hi) begin
          why = $sformatf("bank %0d counter 0x%03h read %0d, expected %0d..%0d", b, row * 16 + n, v, lo, hi);
          ok  = 1'b0;
        end else if (counter_quiet(id, now)) begin
          ctr_lo[id] = v;
          ctr_hi[id] = v;
          ctr_ops[id].delete();
        end
      end
      return ok;
    endfunction

    function bit check_signature_row(int b, int macro, int row, logic [63:0] value, longint now, output string why);
      bit ok;

      ok  = 1'b1;
      why = "";
      for (int lane = 0; lane < 4; lane++) begin
        int          id;
        logic [15:0] expected;

        id = b * ENTRIES + macro * 1024 + row * 4 + lane;
        if (now - lane_time[id] < VISIBLE_CYCLES) begin
          lanes_skipped++;
          continue;
        end
        expected = {lane_valid[id], 3'b000, lane_sig[id]};
        if (value[16*lane +: 16] != expected) begin
          why = $sformatf("bank %0d sig%0d row %0d lane %0d read 0x%04h, expected 0x%04h", b, macro, row, lane,
                          value[16*lane +: 16], expected);
          ok  = 1'b0;
        end
      end
      return ok;
    endfunction

    function bit check_sampler_row(int b, int g, int row, logic [63:0] value, longint now, output string why);
      logic [63:0] sure;
      logic [63:0] maybe;
      bit          clearing;

      sampler_settle(b, now);
      sampler_bits(b, g, row, now, sure, maybe);
      clearing = lost[b] || (window_open[b] && g != current[b]);
      why      = $sformatf("bank %0d generation %0d row %0d read 0x%016h, expected at least 0x%016h, at most 0x%016h",
                           b, g, row, value, clearing ? 64'd0 : sure, maybe);
      if ((value & ~maybe) != 0) begin
        return 1'b0;
      end
      if (!clearing && (sure & ~value) != 0) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Memory test: tables are re-initialised; notices still held in the
    // ingress queue (from number held_from on) apply afterwards
    // ------------------------------------------------------------------------
    function void memory_test(int held_from, longint now);
      settle_events(now + VISIBLE_CYCLES);
      for (int i = held_from; i < notices.size(); i++) begin
        int b;

        b = int'(notices[i].addr[7:6]);
        if (notices[i].mismatch) begin
          count_mismatch--;
          continue;
        end
        if (!notices[i].evict) begin
          ev_lo[b][EV_FILLS]--;
          ev_hi[b][EV_FILLS]--;
        end else begin
          ev_lo[b][EV_EVICTS]--;
          ev_hi[b][EV_EVICTS]--;
          if (notices[i].invalid) begin
            ev_lo[b][EV_INVALID_EVICTS]--;
            ev_hi[b][EV_INVALID_EVICTS]--;
          end
        end
      end
      init_tables();
      for (int i = held_from; i < notices.size(); i++) begin
        notices[i].t = now;
        apply_notice(i);
      end
    endfunction

  endclass

endpackage
