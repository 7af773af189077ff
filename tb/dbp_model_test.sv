// ----------------------------------------------------------------------------
// dbp_model_test.sv  Self-test of the reference model
// ----------------------------------------------------------------------------
module dbp_model_test;

  import dbp_model_pkg::*;

  int checks;
  int failures;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("MODEL CHECK FAILED: %s", what);
    end
  endfunction

  function automatic logic [39:0] line_at(int bank, logic [31:0] h);
    return {h, 2'(bank), 6'd5};
  endfunction

  // --------------------------------------------------------------------------
  // Brute force over every order and subset of counter updates
  // --------------------------------------------------------------------------
  int reach_lo;
  int reach_hi;

  function automatic void walk(int value, int ups[$], int sure[$]);
    int n;
    int tuples;

    n      = ups.size();
    tuples = 1;
    for (int i = 0; i < n; i++) begin
      tuples *= n;
    end
    for (int code = 0; code < tuples; code++) begin
      int order[$];
      bit seen[int];

      bit permutation;
      int rest;

      order.delete();
      seen.delete();
      rest        = code;
      permutation = 1'b1;
      for (int i = 0; i < n; i++) begin
        order.push_back(rest % n);
        if (seen.exists(rest % n)) begin
          permutation = 1'b0;
        end
        seen[rest % n] = 1'b1;
        rest = rest / n;
      end
      if (!permutation) begin
        continue;
      end
      for (int subset = 0; subset < (1 << n); subset++) begin
        int v;

        v = value;
        foreach (order[j]) begin
          if (sure[order[j]] || subset[order[j]]) begin
            v = clamp15(v + (ups[order[j]] ? 1 : -1));
          end
        end
        reach_lo = (v < reach_lo) ? v : reach_lo;
        reach_hi = (v > reach_hi) ? v : reach_hi;
      end
    end
  endfunction

  initial begin
    dbp_model    model;
    dbp_model    trial_model;
    lookup_t     look;
    string       why;
    logic [39:0] addr;
    logic [15:0] pc;
    logic [39:0] fill_addr;
    int          lo;
    int          hi;

    checks   = 0;
    failures = 0;

    // ------------------------------------------------------------------------
    // Fold and key, worked by hand
    // ------------------------------------------------------------------------
    check(fold_signature(40'h00_0000_0145, 16'h0000) == 12'h001, "fold of 0x0000000145, pc 0x0000");
    check(sampler_key(40'h00_0000_0145) == {6'd32, 6'd0, 6'd1, 7'd1}, "key of 0x0000000145");
    check(key_mask(sampler_key(40'h00_0000_0145)) == 64'h0000_0001_0000_0003, "mask of 0x0000000145");

    check(fold_signature(40'hFF_FFFF_FF05, 16'hFFFF) == 12'hF0F, "fold of 0xFFFFFFFF05, pc 0xFFFF");
    check(sampler_key(40'hFF_FFFF_FF05) == {6'd63, 6'd15, 6'd63, 7'd15}, "key of 0xFFFFFFFF05");
    check(key_mask(sampler_key(40'hFF_FFFF_FF05)) == 64'h8000_0000_0000_8000, "mask of 0xFFFFFFFF05 (two bits)");

    check(fold_signature(40'h12_3456_78C5, 16'hABCD) == 12'hEE8, "fold of 0x12345678C5, pc 0xABCD");
    check(sampler_key(40'h12_3456_78C5) == {6'd6, 6'd6, 6'd58, 7'd21}, "key of 0x12345678C5");
    check(key_mask(sampler_key(40'h12_3456_78C5)) == 64'h0400_0000_0000_0040, "mask of 0x12345678C5 (two bits)");

    addr = 40'h12_3456_78C5;
    check(fold_signature(addr, pc_for(addr, 12'h123, 4'h9)) == 12'h123, "pc_for gives the wanted signature");

    // ------------------------------------------------------------------------
    // Thresholds
    // ------------------------------------------------------------------------
    check(prediction_code(12, 1, 12, 3) == 2'd2, "12 at dead 12 is dead");
    check(prediction_code(11, 1, 12, 3) == 2'd0, "11 at dead 12, live 3 is no prediction");
    check(prediction_code(3, 1, 12, 3) == 2'd1, "3 at live 3 is live");
    check(prediction_code(4, 1, 12, 3) == 2'd0, "4 at live 3 is no prediction");
    check(prediction_code(8, 1, 8, 8) == 2'd2, "dead wins when DEAD_THR equals LIVE_THR");
    check(prediction_code(5, 1, 3, 12) == 2'd2, "dead wins when DEAD_THR is below LIVE_THR");
    check(prediction_code(2, 1, 3, 12) == 2'd1, "live below DEAD_THR when DEAD_THR is below LIVE_THR");
    check(prediction_code(0, 1, 0, 15) == 2'd2, "DEAD_THR 0 makes every value dead");
    check(prediction_code(14, 1, 15, 15) == 2'd1, "LIVE_THR 15 makes 14 live");
    check(prediction_code(15, 1, 15, 0) == 2'd2, "15 at dead 15");
    check(prediction_code(0, 1, 15, 0) == 2'd1, "0 at live 0");
    check(prediction_code(15, 0, 12, 3) == 2'd0, "ENABLE 0 answers no prediction");

    // ------------------------------------------------------------------------
    // Counter saturation at 15 through evicts
    // ------------------------------------------------------------------------
    model = new();
    model.enable = 1'b1;
    addr = line_at(2, 32'h0000_0100);
    pc   = pc_for(addr, 12'h345, 4'h0);
    for (int i = 0; i < 10; i++) begin
      void'(model.notice(2 * i, 1'b0, addr, pc, {11'(40 + i), 2'd2}));
      void'(model.notice(2 * i + 1, 1'b1, addr, pc, {11'(40 + i), 2'd2}));
    end
    look = model.request(100, line_at(2, 32'h0000_0200), pc_for(line_at(2, 32'h0000_0200), 12'h345, 4'h0));
    check(!look.exact && look.lo == 8 && look.hi == 15, "counter 0x345 is 8..15 while ten increments are in flight");
    look = model.request(600, line_at(2, 32'h0000_0200), pc_for(line_at(2, 32'h0000_0200), 12'h345, 4'h0));
    check(look.exact && look.lo == 15 && look.codes == 4'b0100, "counter 0x345 saturates at 15 and answers dead");
    check(model.ev_hi[2][EV_FILLS] == 10 && model.ev_hi[2][EV_EVICTS] == 10, "ten fills and ten evicts counted");
    void'(model.notice(700, 1'b1, addr, pc, {11'd40, 2'd2}));
    check(model.ev_hi[2][EV_INVALID_EVICTS] == 1, "evict of an invalid entry is counted");

    // ------------------------------------------------------------------------
    // Counter saturation at 0 through sampler hits
    // ------------------------------------------------------------------------
    fill_addr = line_at(1, 32'h0000_0003);
    void'(model.notice(1000, 1'b0, fill_addr, 16'h0000, {11'd7, 2'd1}));
    look = model.request(1100, fill_addr, pc_for(fill_addr, 12'h0A0, 4'h0));
    check(look.probe == PROBE_UNCERTAIN, "probe of a fill in flight is uncertain");
    check(model.checkpoint(1, 0, 0, 1700, why), $sformatf("checkpoint with the uncertain probe missing: %s", why));
    look = model.request(1700, fill_addr, pc_for(fill_addr, 12'h0A0, 4'h0));
    check(look.exact && look.lo == 8, "an uncertain hit resolved as a miss leaves the counter at 8");
    for (int i = 1; i < 10; i++) begin
      look = model.request(1700 + 4 * i, fill_addr, pc_for(fill_addr, 12'h0A0, 4'h0));
      check(look.probe == PROBE_HIT, $sformatf("probe %0d of a settled fill hits", i));
    end
    check(model.checkpoint(1, 9, 1, 2100, why) == 1'b0, "checkpoint inside the visibility bound is refused");
    check(model.checkpoint(1, 10, 0, 2300, why), $sformatf("checkpoint of ten hits, none dropped: %s", why));
    look = model.request(2300, fill_addr, pc_for(fill_addr, 12'h0A0, 4'h0));
    check(look.exact && look.lo == 0 && look.codes == 4'b0010, "counter 0x0A0 saturates at 0 and answers live");
    check(model.checkpoint(1, 11, 1, 3000, why), $sformatf("checkpoint of one dropped hit: %s", why));
    look = model.request(3000, line_at(1, 32'h0000_0777), pc_for(line_at(1, 32'h0000_0777), 12'h0A0, 4'h0));
    check(look.exact && look.lo == 0, "a dropped decrement at 0 leaves 0");

    // ------------------------------------------------------------------------
    // Range of updates in any order against brute force
    // ------------------------------------------------------------------------
    trial_model = new();
    for (int trial = 0; trial < 200; trial++) begin
      int          start;
      int          ups[$];
      int          sure[$];

      trial_model.ctr_ops[5].delete();
      ups.delete();
      sure.delete();
      start = (trial * 7) % 16;
      trial_model.ctr_lo[5] = start;
      trial_model.ctr_hi[5] = start;
      for (int i = 0; i < 2 + trial % 4; i++) begin
        int up;
        int old;

        up  = (trial >> i) & 1;
        old = ((trial >> (i + 2)) & 1) == 0;
        trial_model.add_counter_op(5, old ? 0 : 900, up[0], 1'b0, 1'b0);
        if (!up) begin
          trial_model.ctr_ops[5][i].droppable = 1'b0;
        end
        ups.push_back(up);
        sure.push_back(old);
      end
      reach_lo = 15;
      reach_hi = 0;
      walk(start, ups, sure);
      trial_model.counter_range(5, 1000, lo, hi);
      check(lo == reach_lo && hi == reach_hi,
            $sformatf("trial %0d from %0d: model %0d..%0d, every order %0d..%0d", trial, start, lo, hi, reach_lo, reach_hi));
    end

    // ------------------------------------------------------------------------
    // Generation swap at GEN_SIZE 2
    // ------------------------------------------------------------------------
    model = new();
    model.write_gen_size(32'd2);
    void'(model.notice(0, 1'b0, line_at(0, 32'd1), 16'h0, {11'd1, 2'd0}));
    void'(model.notice(10, 1'b0, line_at(0, 32'd2), 16'h0, {11'd2, 2'd0}));
    check(model.window_open[0] && model.window_set[0], "second fill at GEN_SIZE 2 starts the clear");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd1)), 20) == PROBE_UNCERTAIN, "fill 1 in flight");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd1)), 600) == PROBE_HIT, "fill 1 settled in generation 0");
    void'(model.notice(100, 1'b0, line_at(0, 32'd3), 16'h0, {11'd3, 2'd0}));
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd3)), 1300) == PROBE_UNCERTAIN,
          "fill during the clear has no known generation");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd1)), 700) == PROBE_HIT, "fill 1 hits in the older generation");
    check(model.current[0] == 1 && model.count_lo[0] == 0 && model.count_hi[0] == 1, "swapped, count 0..1");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd9)), 700) == PROBE_MISS, "unfilled key misses");
    void'(model.notice(1000, 1'b0, line_at(0, 32'd4), 16'h0, {11'd4, 2'd0}));
    check(model.window_open[0] && !model.window_set[0], "fill 4 may be the trigger");
    void'(model.notice(1010, 1'b0, line_at(0, 32'd5), 16'h0, {11'd5, 2'd0}));
    check(model.window_set[0], "fill 5 is the trigger at the latest");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd1)), 1100) == PROBE_UNCERTAIN,
          "older generation ignored while it may be clearing");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd1)), 1700) == PROBE_MISS, "fill 1 cleared after the swap");
    check(model.sampler_probe(0, sampler_key(line_at(0, 32'd4)), 1700) == PROBE_HIT, "fill 4 hits in the older generation");
    check(model.current[0] == 0, "generation 0 current again");

    // ------------------------------------------------------------------------
    // Index mismatch
    // ------------------------------------------------------------------------
    model = new();
    check(model.notice(0, 1'b0, line_at(2, 32'h55), 16'h0, {11'd9, 2'd1}) == 1'b1, "mismatch reported");
    check(model.count_mismatch == 1 && model.err_mismatch, "mismatch counted and flagged");
    check(!model.lane_valid[2 * ENTRIES + 9] && !model.lane_valid[1 * ENTRIES + 9], "mismatch writes no entry");
    check(model.ev_hi[1][EV_FILLS] == 0 && model.ev_hi[2][EV_FILLS] == 0, "mismatch counts no fill");
    check(model.sampler_probe(2, sampler_key(line_at(2, 32'h55)), 1000) == PROBE_MISS, "mismatch sets no sampler bit");

    // ------------------------------------------------------------------------
    // Memory test with one notice held in the ingress queue
    // ------------------------------------------------------------------------
    model = new();
    addr = line_at(3, 32'h77);
    void'(model.notice(0, 1'b0, addr, 16'h0, {11'd20, 2'd3}));
    void'(model.notice(1, 1'b1, addr, 16'h0, {11'd20, 2'd3}));
    model.memory_test(1, 7000);
    check(model.ev_hi[3][EV_INVALID_EVICTS] == 1 && model.ev_lo[3][EV_EVICTS] == 0,
          "held evict applies to the cleared store and is invalid");
    check(model.ev_hi[3][EV_FILLS] == 1, "fill before the memory test stays counted");
    check(model.sampler_probe(3, sampler_key(addr), 8000) == PROBE_MISS, "memory test clears the sampler");

    // ------------------------------------------------------------------------
    // Signature row compare
    // ------------------------------------------------------------------------
    model = new();
    addr = line_at(0, 32'h31);
    void'(model.notice(0, 1'b0, addr, pc_for(addr, 12'h2AB, 4'h0), {11'd9, 2'd0}));
    check(model.check_signature_row(0, 0, 2, 64'h0000_0000_82AB_0000, 600, why), "entry 9 is lane 1 of sig0 row 2");
    check(!model.check_signature_row(0, 0, 2, 64'h0000_0000_02AB_0000, 600, why), "lane without valid bit is refused");

    // ------------------------------------------------------------------------
    // Event counter deposits and the 32-bit wrap
    // ------------------------------------------------------------------------
    model = new();
    check(model.deposit_event(1, EV_FILLS, 32'hFFFF_FFFE, 0, why), "deposit into a quiet counter");
    addr = line_at(1, 32'h41);
    void'(model.notice(10, 1'b0, addr, 16'h0, {11'd30, 2'd1}));
    void'(model.notice(11, 1'b0, addr, 16'h0, {11'd31, 2'd1}));
    void'(model.notice(12, 1'b0, addr, 16'h0, {11'd32, 2'd1}));
    check(model.event_ok(1, EV_FILLS, 64'h0000_0001, 600, why), "three fills over 32'hFFFF_FFFE wrap to 1");
    check(!model.event_ok(1, EV_FILLS, 64'h0000_0000, 600, why), "a wrap that lost a count is refused");
    check(!model.event_ok(1, EV_FILLS, 64'h4000_0001, 600, why), "a stray bit 30 is refused");
    void'(model.notice(700, 1'b0, addr, 16'h0, {11'd33, 2'd1}));
    check(!model.deposit_event(1, EV_FILLS, 32'h0, 701, why), "deposit refused while a count is in flight");
    check(model.deposit_event(1, EV_SAMPLER_HITS, 32'h3FFF_FFFF, 701, why), "deposit into the sampler-hit count");
    check(!model.checkpoint(1, 64'h4000_0000, 64'h0000_0000, 2000, why), "a hit over bit 30 with no request is refused");
    check(model.checkpoint(1, 64'h3FFF_FFFF, 64'h0000_0000, 2000, why), "checkpoint at the deposited count");

    $display("MODEL checks %0d, failed %0d", checks, failures);
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
    end
    $finish;
  end

endmodule
